# Quick power estimate: switching activity of the workload on the netlist, and the power of a layout

.PHONY: activity power-estimate

POWER_DIR := build/power
POWER_THREADS ?= 8
POWER_TIMEOUT ?= 45m
POWER_RUN := taskset -c 0-$(shell echo $$(($(POWER_THREADS) - 1)))

# gate-level activity
# On release 1.0's netlist poppy verilate took 44 minutes for the workload and Verilator 10, with
# the same toggle counts on every cell pin, so the run uses Verilator. The cells run on models
# made from their Liberty functions, as Verilator takes none of the kit's primitives, and the
# pads on the kit's models with one-way pad ports.
POWER_MODELS_DIR := $(POWER_DIR)/models
POWER_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_KIT_PADS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
POWER_KIT_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_MODELS := $(POWER_MODELS_DIR)/cells.v $(POWER_MODELS_DIR)/clock_gate.v $(POWER_MODELS_DIR)/pads.v \
  $(POWER_KIT_MODELS)
POWER_SIM := $(POWER_DIR)/sim/Vfeg_tb
POWER_SAIF := $(POWER_DIR)/workload.saif
POWER_LOG := $(POWER_DIR)/workload.log
POWER_PLUSARGS ?= +test=workload +period_ns=8.695

activity: $(POWER_SAIF)

$(POWER_MODELS_DIR)/cells.v: $(POWER_CELL_LIB)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $<; write_verilog -noattr $@.new" \
	  > $(POWER_MODELS_DIR)/cells.log 2>&1 || { tail -5 $(POWER_MODELS_DIR)/cells.log; exit 1; }
	mv $@.new $@

$(addprefix $(POWER_MODELS_DIR)/,clock_gate.v pads.v dump.sv) &: scripts/activity_models.py \
  $(POWER_MODELS_DIR)/cells.v $(POWER_KIT_PADS) build/synth/feg_chip.v
	python3 scripts/activity_models.py --clock-gate $(POWER_MODELS_DIR)/clock_gate.v --dump $(POWER_MODELS_DIR)/dump.sv \
	  --kit-pads $(POWER_KIT_PADS) --pads $(POWER_MODELS_DIR)/pads.v --netlist build/synth/feg_chip.v \
	  $(POWER_MODELS_DIR)/cells.v $(POWER_KIT_MODELS)

$(POWER_SIM): $(POWER_MODELS) $(POWER_MODELS_DIR)/dump.sv build/synth/feg_chip.v $(TB_FILES)
	@mkdir -p $(@D)
	$(POWER_RUN) verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --trace-saif --trace-underscore \
	  --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style --top-module feg_tb --Mdir $(@D) -j $(POWER_THREADS) \
	  $(POWER_MODELS) build/synth/feg_chip.v $(TB_FILES) $(POWER_MODELS_DIR)/dump.sv \
	  > $(POWER_DIR)/sim.log 2>&1 || { tail -20 $(POWER_DIR)/sim.log; exit 1; }

# The run must pass and give the RTL bench's rate, or the netlist did not run the workload.
$(POWER_SAIF): $(POWER_SIM)
	$(MAKE) build/bench/workload.pass
	timeout $(POWER_TIMEOUT) $(POWER_RUN) $(POWER_SIM) $(POWER_PLUSARGS) +saif=$@.part > $(POWER_LOG) 2>&1; status=$$?; \
	  grep -E "^(BENCH|FIGURE crossings_per_cycle )" $(POWER_LOG); \
	  rtl="$$(grep '^FIGURE crossings_per_cycle ' build/bench/workload.log)"; \
	  gate="$$(grep '^FIGURE crossings_per_cycle ' $(POWER_LOG))"; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(POWER_LOG) | tail -1)" != "BENCH PASS" ] \
	    || [ -z "$$rtl" ] || [ "$$rtl" != "$$gate" ]; then \
	    echo "activity: run failed (exit $$status) or its rate differs from the RTL bench ($$rtl)"; rm -f $@.part; exit 1; fi
	mv $@.part $@

# power of a layout
# ESTIMATE_DB names the database, and ESTIMATE_SPEF typical parasitics of a routed one; without
# it, the wires are estimated from placement. laypnr's power gives a register's clock pin about
# half the internal power that openroad and sign-off give it, as openroad adds the Liberty group
# without a condition to the one whose condition holds. On release 1.0's final database with
# sign-off's typical SPEF, this estimate read 112.9 mW with laypnr and 129.2 with openroad, and
# sign-off 129.35, so laypnr only writes the layout as DEF and openroad prices it, unless
# ESTIMATE_TIMER=laypnr. The activity is that of the current synthesis, which must be the
# layout's own netlist.
ESTIMATE_DB ?=
ESTIMATE_SPEF ?=
ESTIMATE_TIMER ?= openroad
ESTIMATE_NAME ?= $(basename $(notdir $(ESTIMATE_DB)))$(if $(ESTIMATE_SPEF),_extracted,_placement)
ESTIMATE_LEAST_SHARE ?= 0.5
ESTIMATE_SCOPE ?= feg_tb/dut
ESTIMATE_OUT := $(POWER_DIR)/estimates/$(ESTIMATE_NAME)
ESTIMATE_ENV := SDC_FILE=constraints/feg_func.sdc SHIFT_SDC_FILE=constraints/feg_shift.sdc ESTIMATE_DB=$(ESTIMATE_DB) \
  ESTIMATE_SPEF=$(ESTIMATE_SPEF) ESTIMATE_SAIF=$(POWER_SAIF) ESTIMATE_SCOPE=$(ESTIMATE_SCOPE) \
  ESTIMATE_LEAST_SHARE=$(ESTIMATE_LEAST_SHARE) ESTIMATE_REPORT=$(ESTIMATE_OUT).rpt ESTIMATE_INSTANCES=$(ESTIMATE_OUT).tsv

power-estimate: $(POWER_SAIF)
	@test -n "$(ESTIMATE_DB)" || { echo "power-estimate: ESTIMATE_DB names no database"; exit 1; }
	@mkdir -p $(dir $(ESTIMATE_OUT))
ifeq ($(ESTIMATE_TIMER),laypnr)
	$(ESTIMATE_ENV) timeout 1h $(POWER_RUN) laypnr -threads $(POWER_THREADS) -exit \
	  flow/power_estimate.tcl > $(ESTIMATE_OUT).log 2>&1 || { tail -20 $(ESTIMATE_OUT).log; exit 1; }
else
	printf 'read_db %s\nwrite_def %s\n' $(ESTIMATE_DB) $(ESTIMATE_OUT).def | timeout 20m $(POWER_RUN) laypnr -threads $(POWER_THREADS) -exit /dev/stdin \
	  > $(ESTIMATE_OUT).def.log 2>&1 || { tail -20 $(ESTIMATE_OUT).def.log; exit 1; }
	$(ESTIMATE_ENV) ESTIMATE_DEF=$(ESTIMATE_OUT).def timeout 1h $(POWER_RUN) openroad -threads $(POWER_THREADS) -exit \
	  flow/power_estimate.tcl > $(ESTIMATE_OUT).log 2>&1 || { tail -20 $(ESTIMATE_OUT).log; exit 1; }
	rm -f $(ESTIMATE_OUT).def
endif
	@cat $(ESTIMATE_OUT).rpt
