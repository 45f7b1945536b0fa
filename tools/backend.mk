# Clock tree, routing, ECO and finishing of feg_chip, with laypnr
#
#   make -f tools/backend.mk cts          clock trees and timing repair on the placed design
#   make -f tools/backend.mk route        global route, antennas, fill cells, detailed route, then
#                                         parasitics as sign-off extracts them and a timing report a corner
#   make -f tools/backend.mk eco          optional repair on the routed design on those parasitics
#                                         (BACKEND_ECO=1 uses it), extracted and reported again
#   make -f tools/backend.mk finish       final DEF, netlist, GDS with seal ring and fill, picture
#   make -f tools/backend.mk backend-timing   partial sign-off: slack, clocks, electrical
#   make -f tools/backend.mk fill-timing  timing with and without the metal fill of the final GDS
#
# Stages rerun only when the content of their inputs changes, as in pnr.mk: each keeps the
# SHA-256 sums of its inputs in a file that is rewritten only when a sum differs.

SHELL := /bin/bash
BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(BACKEND_ROOT)/flow/outline.mk
BACKEND_DIR ?= $(OUTLINE_BUILD)/backend
BACKEND_FLOW := $(BACKEND_ROOT)/flow
BACKEND_PLACED ?= $(OUTLINE_BUILD)/pnr/results/2_place.odb
BACKEND_SDC ?= $(BACKEND_ROOT)/constraints/feg_func.sdc
BACKEND_SHIFT_SDC ?= $(BACKEND_ROOT)/constraints/feg_shift.sdc
BACKEND_THREADS ?= 8
BACKEND_TIMEOUT ?= 4h
BACKEND_LAYPNR ?= laypnr
BACKEND_OPENROAD ?= openroad
BACKEND_ECO ?= 0
BACKEND_HOOKS := $(BACKEND_ROOT)/tools/backend_hooks.tcl
# the files that the sign-off configuration reads
BACKEND_SIGNOFF_DEF ?= $(OUTLINE_BUILD)/pnr/final.def
BACKEND_SIGNOFF_GDS ?= $(OUTLINE_BUILD)/gds/feg_chip.gds

BACKEND_RESULTS := $(BACKEND_DIR)/results
BACKEND_REPORTS := $(BACKEND_DIR)/reports
BACKEND_LOGS := $(BACKEND_DIR)/logs
# taskset keeps the thread count, and so the results, the same from run to run; BACKEND_CPUS
# moves a second run to other cores
BACKEND_CPUS ?= 0-$(shell echo $$(($(BACKEND_THREADS) - 1)))
BACKEND_RUN := timeout $(BACKEND_TIMEOUT) taskset -c $(BACKEND_CPUS) \
  $(BACKEND_LAYPNR) -threads $(BACKEND_THREADS) -exit
BACKEND_ENV := SDC_FILE=$(BACKEND_SDC) SHIFT_SDC_FILE=$(BACKEND_SHIFT_SDC) BACKEND_HOOKS=$(BACKEND_HOOKS) RESULTS_DIR=$(BACKEND_RESULTS) REPORTS_DIR=$(BACKEND_REPORTS)
BACKEND_ROUTED := $(BACKEND_RESULTS)/$(if $(filter 1,$(BACKEND_ECO)),5_eco,5_route).odb

BACKEND_FLAGS_finish := ECO=$(BACKEND_ECO)

BACKEND_COMMON := $(BACKEND_FLOW)/settings.tcl $(OUTLINE_SETTINGS) $(BACKEND_FLOW)/backend_settings.tcl $(BACKEND_FLOW)/common.tcl
BACKEND_INPUTS_cts := $(BACKEND_COMMON) $(BACKEND_FLOW)/cts.tcl $(BACKEND_HOOKS) $(BACKEND_SDC) $(BACKEND_SHIFT_SDC) \
  $(BACKEND_PLACED)
BACKEND_INPUTS_route := $(BACKEND_COMMON) $(BACKEND_FLOW)/route.tcl $(BACKEND_DIR)/cts.sums
BACKEND_INPUTS_eco := $(BACKEND_COMMON) $(BACKEND_FLOW)/eco.tcl $(BACKEND_HOOKS) $(BACKEND_FLOW)/extract.tcl $(BACKEND_DIR)/route.sums
BACKEND_INPUTS_finish := $(BACKEND_COMMON) $(BACKEND_FLOW)/finish.tcl $(BACKEND_FLOW)/stream_gds.py \
  $(BACKEND_FLOW)/fill_keepout.py $(BACKEND_FLOW)/fill_keepaway.py $(BACKEND_FLOW)/fill_metal.py $(BACKEND_FLOW)/fill_frontend.py \
  $(BACKEND_FLOW)/picture.tcl $(BACKEND_DIR)/$(if $(filter 1,$(BACKEND_ECO)),eco,route).sums

.PHONY: cts route eco finish backend-timing backend-clean backend-force hold-report fill-timing

cts: $(BACKEND_RESULTS)/3_cts.odb
route: $(BACKEND_RESULTS)/5_route.slow.spef
eco: $(BACKEND_RESULTS)/5_eco.odb
finish: $(BACKEND_SIGNOFF_GDS)

$(BACKEND_DIR)/%.sums: backend-force
	@mkdir -p $(@D)
	@{ $(BACKEND_LAYPNR) -version 2>&1 | head -1; echo '$(BACKEND_RUN) $(BACKEND_ENV) $(BACKEND_FLAGS_$*)'; \
	  sha256sum $(BACKEND_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# The placed design is copied in, so that a new placement run can't change it under a stage.
$(BACKEND_DIR)/cts.sums: $(BACKEND_PLACED)
$(BACKEND_DIR)/route.sums: $(BACKEND_RESULTS)/3_cts.odb
$(BACKEND_DIR)/eco.sums: $(BACKEND_RESULTS)/5_route.slow.spef
$(BACKEND_DIR)/finish.sums: $(BACKEND_ROUTED)

define backend_stage
	@mkdir -p $(BACKEND_LOGS)
	$(BACKEND_ENV) $(2) $(BACKEND_RUN) $(BACKEND_FLOW)/$(1).tcl > $(BACKEND_LOGS)/$(1).log 2>&1 \
	  || { rm -f $@; tail -20 $(BACKEND_LOGS)/$(1).log; exit 1; }
endef

$(BACKEND_RESULTS)/3_cts.odb: $(BACKEND_DIR)/cts.sums
	@mkdir -p $(BACKEND_RESULTS)
	cp $(BACKEND_PLACED) $(BACKEND_RESULTS)/2_place.odb
	$(call backend_stage,cts)
	@head -2 $(BACKEND_REPORTS)/cts.rpt
	$(call corner_reports,3_cts,cts)

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_DIR)/route.sums
	$(call backend_stage,route)
	@grep -h 'Overflow\|GRT-9010' $(BACKEND_LOGS)/route.log | tail -1

$(BACKEND_RESULTS)/5_eco.odb: $(BACKEND_DIR)/eco.sums
	$(call backend_stage,eco)
	$(call extract_corners,5_eco)
	$(call corner_reports,5_eco,eco,extracted)

# Parasitics of a routed stage at each corner, extracted as sign-off extracts them, and the
# timing of each corner in a session of its own, with the clock latency at the registers.
define extract_corners
	EXTRACT_DEF=$(BACKEND_RESULTS)/$(1).def EXTRACT_SPEF=$(BACKEND_RESULTS)/$(1) timeout 1h \
	  $(BACKEND_OPENROAD) -exit $(BACKEND_FLOW)/extract.tcl > $(BACKEND_LOGS)/$(1)_extract.log 2>&1 \
	  || { rm -f $@; tail -20 $(BACKEND_LOGS)/$(1)_extract.log; exit 1; }
endef

define corner_reports
	for corner in slow typ fast; do \
	  $(BACKEND_ENV) CORNER=$$corner CORNER_DB=$(BACKEND_RESULTS)/$(1).odb CORNER_SPEF=$(if $(3),$(BACKEND_RESULTS)/$(1).$$corner.spef) \
	    CORNER_REPORT=$(BACKEND_REPORTS)/$(2)_$$corner.rpt timeout 1h $(BACKEND_LAYPNR) -threads 4 -exit \
	    $(BACKEND_FLOW)/corner_report.tcl > $(BACKEND_LOGS)/$(2)_$$corner.log 2>&1 & \
	done; status=0; for job in 1 2 3; do wait -n || status=1; done; \
	if [ $$status -ne 0 ]; then rm -f $@; tail -5 $(BACKEND_LOGS)/$(2)_*.log; exit 1; fi
	@for corner in slow typ fast; do head -3 $(BACKEND_REPORTS)/$(2)_$$corner.rpt; done
endef

$(BACKEND_RESULTS)/5_route.slow.spef: $(BACKEND_RESULTS)/5_route.odb
	$(call extract_corners,5_route)
	$(call corner_reports,5_route,route,extracted)

$(BACKEND_SIGNOFF_GDS): $(BACKEND_DIR)/finish.sums
	$(call backend_stage,finish,ROUTED_DB=$(BACKEND_ROUTED))
	PICTURE_DEF=$(BACKEND_RESULTS)/6_final.def PICTURE_PNG=$(BACKEND_DIR)/final.png PICTURE_GRID=0 \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen timeout 20m $(BACKEND_OPENROAD) -exit \
	  $(BACKEND_FLOW)/picture.tcl > $(BACKEND_LOGS)/picture.log 2>&1 || { rm -f $@; tail -20 $(BACKEND_LOGS)/picture.log; exit 1; }
	@test -s $(BACKEND_DIR)/final.png || { rm -f $@; exit 1; }
	@mkdir -p $(dir $(BACKEND_SIGNOFF_DEF)) $(dir $@)
	cp $(BACKEND_RESULTS)/6_final.def $(BACKEND_SIGNOFF_DEF)
	cp $(BACKEND_RESULTS)/6_final.gds $@

backend-timing: $(BACKEND_SIGNOFF_GDS)
	cd $(BACKEND_ROOT) && signoff run $(OUTLINE_CONFIG) --only slack,clocks,electrical \
	  --out $(BACKEND_DIR)/signoff_timing

backend-clean:
	rm -rf $(BACKEND_RESULTS) $(BACKEND_REPORTS) $(BACKEND_LOGS) $(BACKEND_DIR)/*.sums $(BACKEND_DIR)/*.png

# Hold buffers of the routed design by stage, kind of path and the modes that need them, at one
# corner on the extracted parasitics, in a session of its own
BACKEND_HOLD_CORNER ?= fast
BACKEND_HOLD_EARLIER := $(BACKEND_RESULTS)/3_cts.def $(if $(filter 1,$(BACKEND_ECO)),$(BACKEND_RESULTS)/5_route.def)
BACKEND_HOLD_REPORT := $(BACKEND_REPORTS)/hold_$(BACKEND_HOLD_CORNER).rpt
BACKEND_HOLD_DETAIL := $(BACKEND_REPORTS)/hold_$(BACKEND_HOLD_CORNER)_buffers.rpt

hold-report: $(BACKEND_ROUTED) $(BACKEND_RESULTS)/5_route.slow.spef
	@mkdir -p $(BACKEND_REPORTS) $(BACKEND_LOGS)
	$(BACKEND_ENV) CORNER=$(BACKEND_HOLD_CORNER) CORNER_DB=$(BACKEND_ROUTED) \
	  CORNER_SPEF=$(basename $(BACKEND_ROUTED)).$(BACKEND_HOLD_CORNER).spef HOLD_STAGE_DEFS="$(BACKEND_HOLD_EARLIER)" \
	  HOLD_REPORT=$(BACKEND_HOLD_REPORT) HOLD_DETAIL=$(BACKEND_HOLD_DETAIL) \
	  timeout 1h $(BACKEND_LAYPNR) -threads 4 -exit $(BACKEND_FLOW)/hold_report.tcl \
	  > $(BACKEND_LOGS)/hold_$(BACKEND_HOLD_CORNER).log 2>&1 \
	  || { rm -f $(BACKEND_HOLD_REPORT) $(BACKEND_HOLD_DETAIL); tail -20 $(BACKEND_LOGS)/hold_$(BACKEND_HOLD_CORNER).log; exit 1; }
	@head -7 $(BACKEND_HOLD_REPORT)

# Bound of the metal fill's effect on timing. The fill of the final GDS goes into a copy of the
# final DEF as VSS wires, both DEFs are extracted as sign-off extracts them, and each corner is
# timed in both modes in a session of its own. The runs with fill also time the worst endpoints
# of the runs without it.
FILL_DIR ?= $(OUTLINE_BUILD)/filltiming
FILL_CORNERS := slow typ fast
FILL_FINAL_DEF := $(BACKEND_RESULTS)/6_final.def
FILL_FINAL_GDS := $(BACKEND_RESULTS)/6_final.gds
FILL_FINAL_DB := $(BACKEND_RESULTS)/6_final.odb

fill-timing: $(FILL_DIR)/fill_compare.rst

$(FILL_DIR)/fill.def: $(FILL_FINAL_DEF) $(FILL_FINAL_GDS) $(BACKEND_FLOW)/fill_def.py
	@mkdir -p $(@D)
	timeout 40m python3 $(BACKEND_FLOW)/fill_def.py --gds $(FILL_FINAL_GDS) --def $(FILL_FINAL_DEF) --output $@ \
	  > $(FILL_DIR)/fill_def.log 2>&1 || { rm -f $@; tail -5 $(FILL_DIR)/fill_def.log; exit 1; }

define fill_extract
	@mkdir -p $(FILL_DIR)
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(FILL_DIR)/$(2) timeout 40m $(BACKEND_OPENROAD) -threads 4 -exit \
	  $(BACKEND_FLOW)/extract.tcl > $(FILL_DIR)/extract_$(2).log 2>&1 \
	  || { rm -f $@; tail -20 $(FILL_DIR)/extract_$(2).log; exit 1; }
endef

$(FILL_DIR)/base.slow.spef: $(FILL_FINAL_DEF) $(BACKEND_FLOW)/extract.tcl
	$(call fill_extract,$(FILL_FINAL_DEF),base)

$(FILL_DIR)/fill.slow.spef: $(FILL_DIR)/fill.def $(BACKEND_FLOW)/extract.tcl
	$(call fill_extract,$(FILL_DIR)/fill.def,fill)

define fill_report
	$(BACKEND_ENV) CORNER=$* CORNER_DB=$(FILL_FINAL_DB) CORNER_SPEF=$(FILL_DIR)/$(1).$*.spef FILL_REPORT=$@ \
	  FILL_ENDPOINTS=$(2) timeout 1h $(BACKEND_LAYPNR) -threads 4 -exit $(BACKEND_FLOW)/fill_timing.tcl \
	  > $(FILL_DIR)/timing_$(1)_$*.log 2>&1 || { rm -f $@; tail -5 $(FILL_DIR)/timing_$(1)_$*.log; exit 1; }
endef

$(FILL_DIR)/base_%.rpt: $(FILL_DIR)/base.slow.spef $(FILL_FINAL_DB) $(BACKEND_FLOW)/fill_timing.tcl
	$(call fill_report,base,)

$(FILL_DIR)/fill_%.rpt: $(FILL_DIR)/fill.slow.spef $(FILL_DIR)/base_%.rpt $(BACKEND_FLOW)/fill_timing.tcl
	$(call fill_report,fill,$(FILL_DIR)/base_$*.rpt)

$(FILL_DIR)/fill_compare.rst: $(foreach corner,$(FILL_CORNERS),$(FILL_DIR)/base_$(corner).rpt $(FILL_DIR)/fill_$(corner).rpt) \
  $(BACKEND_ROOT)/scripts/fill_compare.py
	python3 $(BACKEND_ROOT)/scripts/fill_compare.py --title "Metal fill, $(OUTLINE) outline" --min-slack 0 \
	  $(foreach corner,$(FILL_CORNERS),--corner $(corner) $(FILL_DIR)/base_$(corner).rpt $(FILL_DIR)/fill_$(corner).rpt \
	  $(FILL_DIR)/base.$(corner).spef $(FILL_DIR)/fill.$(corner).spef) > $@.new || { mv $@.new $@.failed; exit 1; }
	mv $@.new $@
	@head -20 $@
