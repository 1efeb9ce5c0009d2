FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

TILE_BUILD := $(BUILD)/npu_tile
TILE_WORK := $(abspath $(TILE_BUILD))/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/npu_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/npu_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_CONFIG := $(abspath flow/npu_tile/config.mk)

# The platform sets DONT_USE_CELLS with '=', so it only takes effect from the command line. DFFHQx4 has
# no scan twin, so synthesis must map every flop to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)' $(TILE_ORFS_ARGS)

# The tile's own RTL, as its design file lists it, so that a change in the top's units does not
# synthesize the tile again.
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/npu_tile.json'))['files']))")
TILE_LIB := $(sort $(wildcard flow/lib/*.tcl))
TILE_SDC := constraints/npu_tile.func.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-gds tile-final tile-views tile-insertion tile-report tile-early tile-image FORCE
tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_BUILD)/placed.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-gds: $(TILE_RESULTS)/6_final.gds
tile-final: $(TILE_BUILD)/final.odb
tile-views: $(TILE_BUILD)/views/routed/npu_tile.lef

# STAGE STAMPS
# A stamp holds the checksums of a stage's input files and its section of config.mk. It is rewritten
# only when that content changes, so a stage runs again exactly when its inputs' content changed.
tile_section = sed -n '/^\# $(1)$$/,/^$$/p' flow/npu_tile/config.mk

$(TILE_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ $(if $(TILE_INPUTS_$*),sha256sum $(TILE_INPUTS_$*);) $(foreach section,$(TILE_SECTIONS_$*),$(call tile_section,$(subst _, ,$(section)));) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "npu_tile: inputs of $* changed"; fi

TILE_INPUTS_synth = $(TILE_RTL) $(TILE_SDC) flow/npu_tile/synth.tcl
TILE_SECTIONS_synth = MACRO_VIEWS SYNTHESIS
TILE_INPUTS_floorplan = $(TILE_LIB) flow/npu_tile/floorplan.tcl flow/npu_tile/macros.tcl flow/npu_tile/pins.tcl \
  flow/npu_tile/scan_swap.tcl
TILE_SECTIONS_floorplan = FLOORPLAN
TILE_INPUTS_pdn = flow/npu_tile/pdn.tcl
TILE_SECTIONS_pdn = FLOORPLAN
TILE_INPUTS_place = $(TILE_LIB) $(TILE_SDC) flow/npu_tile/scan_stitch.tcl flow/npu_tile/repair_setup.tcl \
  flow/npu_tile/share_ties.tcl flow/npu_tile/gate_clones.tcl
TILE_SECTIONS_place = PLACEMENT TIMING_REPAIR
TILE_INPUTS_cts = $(TILE_LIB) $(TILE_SDC) flow/npu_tile/cts_before.tcl flow/npu_tile/cts_after.tcl flow/npu_tile/scan_enable.tcl
TILE_SECTIONS_cts = TIMING_REPAIR CLOCK_TREE
TILE_SECTIONS_route = TIMING_REPAIR ROUTING

# SYNTHESIS
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha
	$(TILE_ORFS) clean_synth synth

$(TILE_BUILD)/synth.v: $(TILE_RESULTS)/1_synth.odb
	cp $(TILE_RESULTS)/1_2_yosys.v $@
	grep -A40 "Chip area" $(TILE_WORK)/reports/asap7/npu_tile/base/synth_stat.txt | head -40

# FLOORPLAN
# Outline, macros, pins and scan flops, then taps; the grid is its own step.
$(TILE_RESULTS)/2_3_floorplan_tapcell.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sha
	$(TILE_ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/2_3_floorplan_tapcell.odb $(TILE_STAMPS)/pdn.sha
	$(TILE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
# Global placement with the scan chains stitched after it, then buffering and setup repair, then
# detailed placement.
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sha
	$(TILE_ORFS) do-place

$(TILE_BUILD)/placed.odb: $(TILE_RESULTS)/3_place.odb
	cp $< $@

# CLOCK TREE
# SRAM clock pins join the register tree after it is built; the SDC is read again for the port
# budgets, then setup and hold are repaired.
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha
	$(TILE_ORFS) do-cts

# ROUTING
# Global route with setup and hold repaired on its parasitics, then detailed route and filler cells.
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/route.sha
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISHING
# Final report and database, then threshold swaps for the last setup and slew misses (final_eco.tcl), then
# the GDS with the fake SRAMs left empty.
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb flow/npu_tile/final_eco.tcl
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/npu_tile/final_eco.tcl) RUN_LOG_NAME_STEM=6_eco CORNERS='slow fast'
	grep -q "^final_eco: done" $(TILE_LOGS)/6_eco.log

# The SRAMs have no layout, so the merge leaves them as empty cells (GDS_ALLOW_EMPTY).
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

$(TILE_BUILD)/final.odb: $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/synth.v
	cp $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/final.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_BUILD)/final.spef
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.odb $@

# HAND-OFF VIEWS
# Abstract and timing views of the routed tile, with its extracted parasitics, one corner per session
# so that the fast view does not get the slow corner's clock-to-output. The SDC is read with
# TILE_TIMING_VIEWS set, which drives no port and sets the slews below instead, those that flat timing of
# run route-top-fourth measured at the tile's pins: on the clock pin the H-tree leaf's, less the 17 to
# 18 ps that the tile's own port net adds; on the data pins the limit that the views then set, at SS, and
# the low end at FF, so that hold errs short. view_limits.py then adds the tile's own OCV to the check arcs,
# which write_timing_model leaves out, and the slew limit on the link inputs. They go to a folder of their
# own beside the placed tile's views, under the same names, so the top takes them with -D tile_views.
TILE_VIEW_SLEWS_slow := TILE_TIMING_VIEWS=1 TILE_VIEW_INPUT_SLEW=40 TILE_VIEW_CLOCK_SLEW=15
TILE_VIEW_SLEWS_typ := TILE_TIMING_VIEWS=1 TILE_VIEW_INPUT_SLEW=25 TILE_VIEW_CLOCK_SLEW=12
TILE_VIEW_SLEWS_fast := TILE_TIMING_VIEWS=1 TILE_VIEW_INPUT_SLEW=10 TILE_VIEW_CLOCK_SLEW=10
TILE_VIEW_INPUTS := $(TILE_SDC) flow/npu_tile/block.mk flow/npu_tile/view_limits.py
TILE_VIEWS_WORK := $(abspath $(TILE_BUILD))/views_work
TILE_VIEWS_RESULTS := $(TILE_VIEWS_WORK)/results/asap7/npu_tile/base
TILE_VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_VIEWS_WORK) NUM_CORES=$(THREADS)

$(TILE_BUILD)/views/routed/npu_tile.lef: $(TILE_BUILD)/final.odb $(TILE_VIEW_INPUTS)
	mkdir -p $(TILE_VIEWS_RESULTS) $(@D)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS_RESULTS)/
	cp $(TILE_SDC) $(TILE_VIEWS_RESULTS)/6_final.sdc
	$(TILE_VIEW_SLEWS_slow) $(TILE_VIEWS_ORFS) CORNERS=slow do-generate_abstract
	$(TILE_VIEW_SLEWS_fast) $(TILE_VIEWS_ORFS) CORNERS=fast do-generate_abstract
	$(TILE_VIEW_SLEWS_typ) $(TILE_VIEWS_ORFS) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	cp $(foreach corner,slow typ fast,$(TILE_VIEWS_RESULTS)/npu_tile_$(corner).lib) $(@D)/
	for corner in slow typ fast; do python3 flow/npu_tile/view_limits.py $(@D)/npu_tile_$$corner.lib; done
	cp $(TILE_VIEWS_RESULTS)/npu_tile.lef $@

# The routed tile's register clock insertion at each corner, one corner a session, with the views' clock
# slews (clock_insertion.tcl). The top balances its registers to the slow corner's mean.
TILE_INSERTION := $(TILE_BUILD)/views/routed/npu_tile_insertion.txt
tile-insertion: $(TILE_INSERTION)

$(TILE_INSERTION): $(TILE_BUILD)/views/routed/npu_tile.lef flow/npu_tile/clock_insertion.tcl
	mkdir -p $(TILE_VIEWS_RESULTS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS_RESULTS)/
	cp $(TILE_SDC) $(TILE_VIEWS_RESULTS)/6_final.sdc
	set -e; for corner in slow typ fast; do \
	  if [ $$corner = slow ]; then slews='$(TILE_VIEW_SLEWS_slow)'; elif [ $$corner = fast ]; then slews='$(TILE_VIEW_SLEWS_fast)'; \
	  else slews='$(TILE_VIEW_SLEWS_typ)'; fi; \
	  env $$slews TILE_INSERTION_OUT=$(abspath $@).$$corner $(TILE_VIEWS_ORFS) CORNERS=$$corner \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run RUN_SCRIPT=$(abspath flow/npu_tile/clock_insertion.tcl) \
	    RUN_LOG_NAME_STEM=clock_insertion_$$corner; \
	done
	cat $(abspath $@).slow $(abspath $@).typ $(abspath $@).fast > $@.new
	rm $(abspath $@).slow $(abspath $@).typ $(abspath $@).fast
	mv $@.new $@

# REPORTS, EARLY SIGN-OFF AND PICTURE
TILE_REPORT_STAGE ?= 3_place
tile-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/npu_tile/report_placed.tcl) RUN_LOG_NAME_STEM=report_$(TILE_REPORT_STAGE) \
	  TILE_REPORT_ODB=$(TILE_REPORT_STAGE).odb TILE_REPORT_SDC=$(TILE_REPORT_STAGE).sdc


tile-early: $(TILE_BUILD)/placed.odb
	signoff run signoff/npu_tile.toml --early $< --out $(BUILD)/signoff_early_tile

# TILE_IMAGE=final draws the routed tile's wires from its GDS.
TILE_IMAGE ?= placed
tile-image: $(TILE_BUILD)/$(TILE_IMAGE).odb
	LAYOUT_ODB=$< LAYOUT_DUMP=$(TILE_BUILD)/$(TILE_IMAGE).dump openroad -no_init -exit scripts/dump_layout.tcl
	$(PYTHON_EXE) flow/npu_tile/layout_image.py --dump $(TILE_BUILD)/$(TILE_IMAGE).dump \
	  $(if $(filter final,$(TILE_IMAGE)),--gds $(TILE_BUILD)/final.gds) --png $(TILE_BUILD)/$(TILE_IMAGE).png

# AREA CENSUS
# The tile synthesized as release 1.0 did (the flow's own hierarchical script) with every module kept, once
# with the ABC speed script and once with the area script, in work folders of their own. tile-census counts
# the cells of a placed or routed database by kind (scripts/cell_census.tcl). Neither feeds the build.
TILE_CENSUS_WORK := $(abspath $(TILE_BUILD))/census
.PHONY: tile-synth-modules tile-census
tile-synth-modules:
	for script in speed area; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_CENSUS_WORK)/$$script \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)' SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	    SYNTH_SCRIPT=$(FLOW_HOME)/scripts/synth.tcl \
	    ABC_AREA=$$([ $$script = area ] && echo 1 || echo 0) clean_synth synth > $(TILE_CENSUS_WORK)/$$script.log 2>&1 & \
	done; wait
	for script in speed area; do \
	  echo "== ABC $$script script"; \
	  cat $(TILE_CENSUS_WORK)/$$script/reports/asap7/npu_tile/base/synth_stat.txt; \
	done > $(TILE_BUILD)/synth_modules.txt

TILE_CENSUS_ODB ?= $(TILE_BUILD)/final.odb
tile-census:
	CENSUS_ODB=$(abspath $(TILE_CENSUS_ODB)) openroad -no_init -exit scripts/cell_census.tcl | tee $(TILE_BUILD)/census.txt
