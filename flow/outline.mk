# Layout outline: standard (releases 1.0 and 1.1) or compact (release 1.2)
#
#   make signoff                    standard outline, build/, signoff/feg_chip.toml and feg_chip_extra.toml
#   make signoff OUTLINE=compact    compact outline, build/compact/, signoff/feg_chip_compact.toml and
#                                   feg_chip_compact_extra.toml
#
# Both outlines are laid out from the same netlist, build/synth/feg_chip.v.

OUTLINE ?= standard
export OUTLINE
OUTLINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUTLINE_SETTINGS := $(OUTLINE_ROOT)/flow/outline_$(OUTLINE).tcl
OUTLINE_SUFFIX := $(if $(filter-out standard,$(OUTLINE)),_$(OUTLINE))
OUTLINE_DIR := build$(if $(filter-out standard,$(OUTLINE)),/$(OUTLINE))
OUTLINE_BUILD := $(OUTLINE_ROOT)/$(OUTLINE_DIR)
OUTLINE_NAME := feg_chip$(OUTLINE_SUFFIX)
OUTLINE_CONFIG := signoff/$(OUTLINE_NAME).toml
OUTLINE_EXTRA_CONFIG := signoff/$(OUTLINE_NAME)_extra.toml
ifeq ($(wildcard $(OUTLINE_SETTINGS)),)
$(error outline '$(OUTLINE)': $(OUTLINE_SETTINGS) does not exist)
endif
