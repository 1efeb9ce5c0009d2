# CAPERS-NPU build: make model, make bench, make tile-place, make top-place, make signoff
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "targets: model bench whitebox tile-synth tile-place top-synth top-place early checks signoff"

include $(wildcard model/model.mk)
include $(wildcard flow/npu_tile/block.mk)
include $(wildcard flow/npu_top/block.mk)
include $(sort $(wildcard tests/*.mk))

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks.
# Every step runs, and the target fails if any of them failed. RELEASE=1 applies the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)
OWN_CHECKS := check-floorplan-tile-final check-floorplan-top-final vt-share scan-shift-tile scan-shift-top fourstate flat-timing \
  idle-power-tile idle-power-top ir-report-tile ir-report-top check-keepout-top clock-report-top coverage-tile coverage-top

.PHONY: signoff handoff
signoff: tile-views top-final
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/npu_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/npu_tile || status=1; \
	signoff run signoff/npu_top.toml $(SIGNOFF_FLAGS) -D tile_views=$(BUILD)/npu_tile/views/routed -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/npu_top || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_ODB=$(BUILD)/npu_tile/final.odb > $(SIGNOFF_OUT)/$$check.log 2>&1 && echo "PASS $$check" \
	    || { echo "FAIL $$check, see $(SIGNOFF_OUT)/$$check.log"; status=1; }; \
	done; \
	exit $$status

# HAND-OFF
# GDS, abstract, Liberty, netlist, parasitics and constraints of both levels, and the PLL's views with their
# generator and model. The netlist and the SPEF of each corner are those that the sign-off run of each level
# read and extracted, so that run must come first (make signoff, or signoff run with its default folder).
HANDOFF := $(BUILD)/handoff
handoff: tile-views top-final top-views
	for level in npu_tile npu_top; do \
	  for file in layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do \
	    test -s $(SIGNOFF_OUT)/$$level/$$file || { echo "handoff: no $(SIGNOFF_OUT)/$$level/$$file, run the sign-off first"; exit 1; }; \
	  done; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/npu_tile $(HANDOFF)/npu_top $(HANDOFF)/npu_pll
	cp $(BUILD)/npu_tile/final.gds $(HANDOFF)/npu_tile/npu_tile.gds
	cp $(BUILD)/npu_tile/views/routed/* $(HANDOFF)/npu_tile/
	cp constraints/npu_tile.func.sdc constraints/npu_tile.shift.sdc $(HANDOFF)/npu_tile/
	cp $(BUILD)/npu_top/final.gds $(HANDOFF)/npu_top/npu_top.gds
	cp $(BUILD)/npu_top/views/* $(HANDOFF)/npu_top/
	cp constraints/npu_top.func.sdc constraints/npu_top.shift.sdc $(HANDOFF)/npu_top/
	for level in npu_tile npu_top; do \
	  cp $(SIGNOFF_OUT)/$$level/layout/final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in SS TT FF; do cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; done; \
	done
	cp views/npu_pll.lef views/npu_pll_*.lib views/npu_pll_views.py tb/models/npu_pll.sv $(HANDOFF)/npu_pll/
	ls -l $(HANDOFF)/*
