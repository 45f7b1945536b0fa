# Fillmap edge generator: simulation, synthesis, layout and sign-off
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all test model-test units bench synth equivalence early signoff-quick signoff drc-extra em-check cell-changes pad-table \
  congestion-map \
  layer-check fill-report antenna-strict drc-tm2 clean FORCE

RTL_FILES := $(shell cat rtl/files.f)
TB_FILES := $(shell cat tb/feg_tb.f 2>/dev/null)
BENCH_RUNS := workload probe resets stacks comb levelover unsorted twopage spi offsets bands text shallow overlap
UNITS := feg_lane feg_edge_stepper feg_hash feg_xbar feg_packer feg_ports feg_spi

include flow/outline.mk
include tools/tools.mk
-include tools/pnr.mk
-include tools/views.mk
include tools/equivalence.mk
-include tools/checks.mk
-include tools/power.mk
-include model/murphi/model.mk

all: test

# A stage reruns only when the content of its inputs changes: each stage's hash file is rewritten
# only when the hash differs, so make sees a new date on it only then.
build/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@cat $(STAGE_INPUTS_$*) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# reference model and test cases
model-test:
	python3 model/test_model.py

cases: model/make_cases.py model/feg_model.py rtl/feg_pkg.sv
	python3 model/make_cases.py --out tests/cases

# unit testbenches
build/units/%.f: tb/unit/%.f
	@mkdir -p $(@D)
	@cp $< $@

UNIT_PASS_FILES := $(addprefix build/units/,$(addsuffix .pass,$(UNITS)))
units: $(UNIT_PASS_FILES)

build/units/%.pass: tb/unit/%.f $(RTL_FILES) FORCE
	@mkdir -p $(@D)
	@echo "unit $*"
	$(call simulate,tb/unit/$*.f,$*_tb,,build/units/$*.log)
	@touch $@

# top-level testbench, one log a run
build/bench/bench.f: rtl/files.f tb/feg_tb.f
	@mkdir -p $(@D)
	@cat rtl/files.f tb/feg_tb.f > $@

# A bench run that signoff/pending lists as feg_tb:RUN:crossings_per_cycle is an open miss of the
# sustained rate. It still runs and prints its verdict, and counts as open only when its last BENCH
# line is that rate miss. Any other ending fails, and so does a pass, so that the row comes out
# once the rate is met.
BENCH_OPEN := $(shell sed -n 's/^feg_tb:\([a-z0-9_]*\):crossings_per_cycle[[:space:]].*/\1/p' signoff/pending)
ifneq ($(filter-out $(BENCH_RUNS),$(BENCH_OPEN)),)
  $(error signoff/pending lists bench runs that do not exist: $(filter-out $(BENCH_RUNS),$(BENCH_OPEN)))
endif
BENCH_PASS_FILES := $(addprefix build/bench/,$(addsuffix .pass,$(filter-out $(BENCH_OPEN),$(BENCH_RUNS))))
BENCH_OPEN_FILES := $(addprefix build/bench/,$(addsuffix .open,$(BENCH_OPEN)))
RATE_MISS = ^BENCH FAIL: $(1): [0-9.]+ crossings a cycle in the window, under 2\.0$$

bench: $(BENCH_PASS_FILES) $(BENCH_OPEN_FILES)

build/bench/%.pass: build/bench/bench.f $(RTL_FILES) $(TB_FILES) FORCE
	@echo "bench $*"
	$(call simulate,build/bench/bench.f,feg_tb,+test=$* +period_ns=8.695,build/bench/$*.log)
	@touch $@

build/bench/%.open: build/bench/bench.f $(RTL_FILES) $(TB_FILES) FORCE
	@echo "bench $* (listed open in signoff/pending)"
	@rm -f $@
	@if $(call simulate,build/bench/bench.f,feg_tb,+test=$* +period_ns=8.695,build/bench/$*.log); then \
	  echo "FAIL: bench run $* passes, so its row in signoff/pending must come out"; exit 1; fi
	@grep "^BENCH" build/bench/$*.log | tail -1 | grep -Eq '$(call RATE_MISS,$*)' \
	  || { echo "FAIL: bench run $* ends other than in the rate miss that signoff/pending lists"; exit 1; }
	@echo "OPEN: bench run $* misses two crossings a cycle, listed in signoff/pending"
	@touch $@

test: model-test units bench
	@echo "$(words $(UNIT_PASS_FILES) $(BENCH_PASS_FILES)) passed, 0 failed, $(words $(BENCH_OPEN_FILES)) open: $(or $(BENCH_OPEN),none)"

# synthesis
STAGE_INPUTS_synth := $(RTL_FILES) constraints/feg_func.sdc tools/synth.tcl

synth: build/synth/feg_chip.v

build/synth/feg_chip.v: build/synth/inputs.sha
	$(call synthesize,build/synth)

# the layout stages read the netlist by its full path; on a clean checkout it is built first
$(PNR_DIR)/floorplan.sums: build/synth/feg_chip.v

# sign-off
early: place
	signoff run $(OUTLINE_CONFIG) --early $(OUTLINE_BUILD)/pnr/results/2_place.def --out $(OUTLINE_BUILD)/signoff/early

signoff-quick:
	signoff run signoff/feg_chip.toml --only lock,design,bench --out build/signoff/quick

# grid currents against the technology's DC limits, from a sign-off run's current files
EM_IR ?= $(OUTLINE_BUILD)/signoff/$(OUTLINE_NAME)/ir
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
EM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef

em-check:
	python3 scripts/check_em.py --def $(OUTLINE_BUILD)/pnr/final.def $(addprefix --lef ,$(EM_LEFS)) \
	  --current VDD=$(EM_IR)/VDD.current.csv --current VSS=$(EM_IR)/VSS.current.csv

# cells that each layout stage adds, removes or resizes, over the stage DEFs that exist
STAGE_DEFS := $(addprefix $(OUTLINE_BUILD)/pnr/results/,1_floorplan.def 2_place.def) \
  $(addprefix $(OUTLINE_BUILD)/backend/results/,3_cts.def 5_route.def 5_eco.def)

cell-changes:
	python3 scripts/cell_changes.py $(addprefix --lef ,$(EM_LEFS)) $(wildcard $(STAGE_DEFS))

# congested gcells of a global route by region, with the per-layer table from the route's log;
# for the trial route at placement: CONGESTION_RPT=$(OUTLINE_BUILD)/pnr/reports/congestion.rpt
# CONGESTION_LOG= CONGESTION_DEF=$(OUTLINE_BUILD)/pnr/results/2_place.def
CONGESTION_RPT ?= $(OUTLINE_BUILD)/backend/reports/route_congestion.rpt
CONGESTION_LOG ?= $(OUTLINE_BUILD)/backend/logs/route.log
CONGESTION_DEF ?= $(OUTLINE_BUILD)/backend/results/5_route.def

congestion-map:
	python3 scripts/congestion_map.py $(CONGESTION_RPT) $(if $(CONGESTION_LOG),--log $(CONGESTION_LOG)) \
	  --def $(CONGESTION_DEF) $(addprefix --lef ,$(EM_LEFS))

# pad table of the final layout, written only when the south pads keep the lead order
DEF ?= $(OUTLINE_DIR)/pnr/final.def
PAD_LEFS := $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef

pad-table:
	python3 scripts/check_pads.py $(DEF)
	python3 scripts/pad_table.py $(DEF) $(addprefix --lef ,$(PAD_LEFS)) --output doc/pads$(OUTLINE_SUFFIX).rst \
	  --title "Pads of feg_chip$(if $(OUTLINE_SUFFIX), ($(OUTLINE) outline))"

# Signal and clock wiring on Metal1 to Metal5 only. Pad and bond pad pins and ports above are
# counted, not failed, since the requirements allow them for pad connections.
LAYER_DEF ?= $(OUTLINE_DIR)/pnr/final.def
LAYER_DIR := $(OUTLINE_BUILD)/layercheck

layer-check:
	@mkdir -p $(LAYER_DIR)
	set -o pipefail; python3 scripts/check_layers.py $(LAYER_DEF) --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	  --pad-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef --pad-lef $(PLATFORM_LEF)/bondpad_70x70.lef \
	  | tee $(LAYER_DIR)/layers.txt

# Fill inside the SRAM, pad and bond pad outlines, and the density of each fill layer without and
# with its fill. Fails on fill inside a cell's outline on a layer that the cell draws.
FILL_GDS ?= $(OUTLINE_BUILD)/gds/feg_chip.gds

fill-report:
	python3 scripts/fill_report.py $(FILL_GDS) --top feg_chip --max-inside 0

# The kit's antenna deck, made stricter at run time so that a net counts as protected only by a
# diode on it, and not by a driver that only a higher metal joins. About an hour on the final GDS.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := $(OUTLINE_BUILD)/antenna
ANTENNA_GDS ?= $(OUTLINE_BUILD)/gds/feg_chip.gds

antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/strict.lyrdb
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=feg_chip \
	  -rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb -rd threads=4 > $(ANTENNA_DIR)/strict.log 2>&1
	python3 scripts/count_markers.py $(ANTENNA_DIR)/strict.lyrdb --min-categories 31

# The kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run longer than
# 50 um), which the sign-off command's DRC report does not show, checked with the values of the
# kit's rule table (scripts/check_tm2_wide_space.drc says why the kit's own deck misses it). Seconds
# on the final GDS. Fails on any marker.
KIT_DRC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
TM2_DIR := $(OUTLINE_BUILD)/tm2
TM2_GDS ?= $(OUTLINE_BUILD)/gds/feg_chip.gds

drc-tm2:
	@mkdir -p $(TM2_DIR)
	rm -f $(TM2_DIR)/tm2.lyrdb
	set -o pipefail; klayout -b -r scripts/check_tm2_wide_space.drc -rd input=$(abspath $(TM2_GDS)) -rd topcell=feg_chip \
	  -rd rules=$(KIT_DRC_RULES) -rd report=$(abspath $(TM2_DIR))/tm2.lyrdb 2>&1 | tee $(TM2_DIR)/tm2.log
	python3 scripts/count_markers.py $(TM2_DIR)/tm2.lyrdb --min-categories 1

# Full sign-off from a clean checkout. Every stage reruns only when its inputs' content changed,
# so this builds the chip from synthesis to GDS, with the ECO stage, and writes the hand-off views.
# The project's own checks run on the placed and the final design, then the sign-off command, and
# last the grid check, which reads the command's current files. The command's verdict is the exit
# status.
FINAL_NETLIST := $(OUTLINE_BUILD)/backend/results/6_final.v
SIGNOFF_OUT := $(OUTLINE_BUILD)/signoff/$(OUTLINE_NAME)
# --record writes the run's figures to runs/signoff.csv, under the configuration's name
SIGNOFF_ARGS ?=

# The kit's extra DRC rules take a call of their own after the main one, on the same build, since
# both together would not fit in the machine's memory. --release would leave them out on a chip of
# this size, and --record has nothing to add, so only the core count is passed on.
EXTRA_OUT := $(OUTLINE_BUILD)/signoff/$(OUTLINE_NAME)_extra

drc-extra:
	signoff run $(OUTLINE_EXTRA_CONFIG) --only drc --out $(EXTRA_OUT) $(filter-out --record --release,$(SIGNOFF_ARGS))

signoff: place
	$(MAKE) pnr-checks
	$(MAKE) -f tools/backend.mk finish BACKEND_ECO=1
	$(MAKE) views
	$(MAKE) xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) layer-check
	$(MAKE) fill-report
	$(MAKE) drc-tm2
	$(MAKE) -f tools/backend.mk fill-timing
	signoff run $(OUTLINE_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) em-check EM_IR=$(SIGNOFF_OUT)/ir || status=1; \
	  $(MAKE) drc-extra || status=1; exit $$status

clean:
	rm -rf build/*
