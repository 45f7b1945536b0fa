# Hand-off views of feg_chip from the final routed design, with laypnr and openroad
#
#   make views     GDS, LEF abstract, netlists, SPEF and Liberty at three corners, SDC of each mode
#
# Stages rerun only when the content of their inputs changes, as in backend.mk. The stages run one
# after the other, each at VIEWS_THREADS threads.

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(VIEWS_ROOT)/flow/outline.mk
VIEWS_DIR ?= $(OUTLINE_BUILD)/views
VIEWS_FLOW := $(VIEWS_ROOT)/flow
VIEWS_DB ?= $(OUTLINE_BUILD)/backend/results/5_eco.odb
VIEWS_DEF ?= $(OUTLINE_BUILD)/pnr/final.def
VIEWS_GDS ?= $(OUTLINE_BUILD)/gds/feg_chip.gds
VIEWS_SDC ?= $(VIEWS_ROOT)/constraints/feg_func.sdc
VIEWS_SHIFT_SDC ?= $(VIEWS_ROOT)/constraints/feg_shift.sdc
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 1h
VIEWS_LAYPNR ?= laypnr
VIEWS_OPENROAD ?= openroad
VIEWS_TOP := feg_chip
VIEWS_CORNERS := slow typ fast

VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_BASE := $(VIEWS_DIR)/$(VIEWS_TOP)
VIEWS_LAYOUT := $(addprefix $(VIEWS_BASE),.v .pg.v .lef _func.sdc _shift.sdc)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib)
VIEWS_ALL := $(VIEWS_BASE).gds $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_LIB)

VIEWS_LAYPNR_RUN := timeout $(VIEWS_TIMEOUT) $(VIEWS_LAYPNR) -threads $(VIEWS_THREADS) -exit
VIEWS_OPENROAD_RUN := timeout $(VIEWS_TIMEOUT) $(VIEWS_OPENROAD) -threads $(VIEWS_THREADS) -exit
VIEWS_ENV := SDC_FILE=$(VIEWS_SDC) SHIFT_SDC_FILE=$(VIEWS_SHIFT_SDC) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)

# inputs of each stage, and the tool whose version is kept with their sums
VIEWS_COMMON := $(VIEWS_FLOW)/settings.tcl $(OUTLINE_SETTINGS) $(VIEWS_FLOW)/backend_settings.tcl
VIEWS_INPUTS_gds := $(VIEWS_GDS)
VIEWS_INPUTS_spef := $(VIEWS_FLOW)/settings.tcl $(OUTLINE_SETTINGS) $(VIEWS_FLOW)/extract.tcl $(VIEWS_DEF)
VIEWS_INPUTS_layout := $(VIEWS_COMMON) $(VIEWS_FLOW)/common.tcl $(VIEWS_FLOW)/views.tcl $(VIEWS_DB) \
  $(VIEWS_SDC) $(VIEWS_SHIFT_SDC)
$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_INPUTS_lib_$(corner) := $(VIEWS_COMMON) \
  $(VIEWS_FLOW)/views_timing.tcl $(VIEWS_DB) $(VIEWS_SDC) $(VIEWS_BASE)_$(corner).spef))
VIEWS_TOOL_spef := $(VIEWS_OPENROAD)

.PHONY: views views-clean views-force

views: $(VIEWS_ALL)
	@for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@ls -l $^

$(VIEWS_DIR)/%.sums: views-force
	@mkdir -p $(@D)
	@{ $(or $(VIEWS_TOOL_$*),$(VIEWS_LAYPNR)) -version 2>&1 | head -1; echo '$(VIEWS_ENV) $(VIEWS_THREADS)'; \
	  sha256sum $(VIEWS_INPUTS_$*); } > $@.new || { rm -f $@.new; echo "views: an input of $* is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $* inputs changed"; fi

# Each stage waits for the one before, so that no two run at once.
$(VIEWS_DIR)/layout.sums: | $(VIEWS_SPEF)
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_DIR)/lib_$(corner).sums: $(VIEWS_BASE)_$(corner).spef | $(VIEWS_LAYOUT)))
$(VIEWS_DIR)/lib_typ.sums: | $(VIEWS_BASE)_slow.lib
$(VIEWS_DIR)/lib_fast.sums: | $(VIEWS_BASE)_typ.lib

# $(1) script, $(2) log, $(3) files written, $(4) environment
define views_session
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(4) $(VIEWS_LAYPNR_RUN) $(VIEWS_FLOW)/$(1) > $(VIEWS_LOGS)/$(2).log 2>&1 \
	  || { rm -f $(3); tail -20 $(VIEWS_LOGS)/$(2).log; exit 1; }
	@for file in $(3); do test -s $$file || { echo "views: no $$file"; rm -f $(3); exit 1; }; done
endef

$(VIEWS_BASE).gds: $(VIEWS_DIR)/gds.sums
	cp $(VIEWS_GDS) $@

$(VIEWS_SPEF) &: $(VIEWS_DIR)/spef.sums
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	EXTRACT_DEF=$(VIEWS_DEF) EXTRACT_SPEF=$(VIEWS_WORK)/$(VIEWS_TOP) $(VIEWS_OPENROAD_RUN) $(VIEWS_FLOW)/extract.tcl \
	  > $(VIEWS_LOGS)/extract.log 2>&1 || { rm -f $(VIEWS_SPEF); tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
	  mv $(VIEWS_WORK)/$(VIEWS_TOP).$$corner.spef $(VIEWS_BASE)_$$corner.spef || exit 1; done
	@for file in $(VIEWS_SPEF); do test -s $$file || { echo "views: no $$file"; rm -f $(VIEWS_SPEF); exit 1; }; done

$(VIEWS_LAYOUT) &: $(VIEWS_DIR)/layout.sums
	$(call views_session,views.tcl,views,$(VIEWS_LAYOUT))

$(VIEWS_BASE)_%.lib: $(VIEWS_DIR)/lib_%.sums
	$(call views_session,views_timing.tcl,timing_$*,$@,VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_BASE)_$*.spef)
	@grep -h '^views: $*:' $(VIEWS_LOGS)/timing_$*.log

views-clean:
	rm -rf $(VIEWS_DIR)
