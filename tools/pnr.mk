# Place and route of feg_chip up to placement, with laypnr
#
#   make -f tools/pnr.mk floorplan     pad ring, macros, scan swap, power grid
#   make -f tools/pnr.mk place         placement, scan stitch, timing, DEF, netlist and picture
#   make -f tools/pnr.mk pnr-checks    pad order and floorplan checks on the placed DEF
#
# A stage runs again only when the content of its inputs changes: each stage keeps a list of
# the SHA-256 sums of its inputs, and that file is rewritten only when a sum differs. A failed
# stage removes its target, so the next call runs it again.

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PNR_ROOT)/flow/outline.mk
PNR_DIR ?= $(OUTLINE_BUILD)/pnr
PNR_FLOW := $(PNR_ROOT)/flow
PNR_NETLIST ?= $(PNR_ROOT)/build/synth/feg_chip.v
PNR_SDC ?= $(PNR_ROOT)/constraints/feg_func.sdc
PNR_THREADS ?= 4
PNR_TIMEOUT ?= 3h
PNR_LAYPNR ?= laypnr
PNR_OPENROAD ?= openroad
PNR_PYTHON ?= python3

PNR_RESULTS := $(PNR_DIR)/results
PNR_REPORTS := $(PNR_DIR)/reports
PNR_LOGS := $(PNR_DIR)/logs
PNR_RUN := timeout $(PNR_TIMEOUT) $(PNR_LAYPNR) -threads $(PNR_THREADS) -exit
PNR_ENV := NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) RESULTS_DIR=$(PNR_RESULTS) REPORTS_DIR=$(PNR_REPORTS)

PNR_COMMON := $(PNR_FLOW)/settings.tcl $(OUTLINE_SETTINGS) $(PNR_FLOW)/common.tcl
PNR_INPUTS_floorplan := $(PNR_COMMON) $(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/pads.tcl \
  $(PNR_FLOW)/macros.tcl $(PNR_FLOW)/scan_swap.tcl $(PNR_FLOW)/pdn.tcl $(PNR_FLOW)/picture.tcl $(PNR_NETLIST)
PNR_INPUTS_place := $(PNR_COMMON) $(PNR_FLOW)/place.tcl $(PNR_FLOW)/scan_stitch.tcl $(PNR_SDC) \
  $(PNR_FLOW)/picture.tcl $(PNR_DIR)/floorplan.sums

.PHONY: floorplan place pnr-checks pnr-clean pnr-force

floorplan: $(PNR_RESULTS)/1_floorplan.odb
place: $(PNR_RESULTS)/2_place.def

# sums of the inputs, with the tool and the command line
$(PNR_DIR)/%.sums: pnr-force
	@mkdir -p $(@D)
	@{ $(PNR_LAYPNR) -version 2>&1 | head -1; echo '$(PNR_RUN) $(PNR_ENV)'; \
	  sha256sum $(PNR_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(PNR_DIR)/place.sums: $(PNR_RESULTS)/1_floorplan.odb

define pnr_picture
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_GRID=$(4) PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  timeout 10m $(PNR_OPENROAD) -exit $(PNR_FLOW)/picture.tcl > $(3) 2>&1 || { rm -f $@; tail -20 $(3); exit 1; }
	@test -s $(2) || { rm -f $@; exit 1; }
endef

$(PNR_RESULTS)/1_floorplan.odb: $(PNR_DIR)/floorplan.sums
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) $(PNR_RUN) $(PNR_FLOW)/floorplan.tcl > $(PNR_LOGS)/1_floorplan.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_LOGS)/1_floorplan.log; exit 1; }
	$(call pnr_picture,$(PNR_RESULTS)/1_floorplan.def,$(PNR_DIR)/floorplan.png,$(PNR_LOGS)/1_picture.log,1)
	@grep -h '^Floorplan' $(PNR_LOGS)/1_floorplan.log

$(PNR_RESULTS)/2_place.def: $(PNR_DIR)/place.sums | $(PNR_RESULTS)/1_floorplan.odb
	$(PNR_ENV) $(PNR_RUN) $(PNR_FLOW)/place.tcl > $(PNR_LOGS)/2_place.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_LOGS)/2_place.log; exit 1; }
	$(call pnr_picture,$@,$(PNR_DIR)/place.png,$(PNR_LOGS)/2_picture.log,0)
	@cat $(PNR_REPORTS)/place.rpt

pnr-checks: $(PNR_RESULTS)/2_place.def
	$(PNR_PYTHON) $(PNR_ROOT)/scripts/check_pads.py $<
	$(PNR_PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py --def $< --settings $(PNR_FLOW)/settings.tcl --settings $(OUTLINE_SETTINGS) \
	  --floorplan-report $(PNR_REPORTS)/floorplan_size.rpt --chains $(PNR_RESULTS)/scan_chains.txt

pnr-clean:
	rm -rf $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS) $(PNR_DIR)/*.sums $(PNR_DIR)/*.png
