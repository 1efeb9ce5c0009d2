# npu_top: synthesis with the tiles and the PLL as black boxes, floorplan, placement
TOP_CONFIG := $(abspath flow/npu_top/config.mk)
TOP_WORK := $(abspath $(BUILD)/npu_top)
TOP_THREADS ?= 4
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/npu_top/$(TOP_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so it only takes effect from the command line. DFFHQx4 has
# no scan twin, so synthesis must map every flop to DFFHQN.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_ARGS)

# TILE ABSTRACT
# Written from a copy of the tile's placed (or clock-tree) database, one corner per session, so that
# the fast view does not get the slow corner's clock-to-output. The tile's own SDC is read, and the views
# finished, as for the routed tile's views.
TILE_BASE ?= $(abspath $(BUILD)/npu_tile/orfs/results/asap7/npu_tile/base)
TILE_STAGE ?= 3_place
TILE_ABSTRACT_WORK = $(TOP_WORK)/tile_abstract
TILE_ABSTRACT_OUT = $(BUILD)/npu_tile/views
TILE_ABSTRACT_RESULTS = $(TILE_ABSTRACT_WORK)/results/asap7/npu_tile/base
TILE_ABSTRACT_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/npu_tile/config.mk) \
  WORK_HOME=$(TILE_ABSTRACT_WORK) ABSTRACT_SOURCE=$(TILE_STAGE) NUM_CORES=$(TOP_THREADS)

.PHONY: top-tile-abstract top-synth top-floorplan top-place top-early

top-tile-abstract:
	mkdir -p $(TILE_ABSTRACT_RESULTS)
	cp $(TILE_BASE)/$(TILE_STAGE).odb $(TILE_ABSTRACT_RESULTS)/
	cp constraints/npu_tile.func.sdc $(TILE_ABSTRACT_RESULTS)/$(TILE_STAGE).sdc
	$(TILE_VIEW_SLEWS_slow) $(TILE_ABSTRACT_ORFS) CORNERS=slow do-generate_abstract
	$(TILE_VIEW_SLEWS_fast) $(TILE_ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	$(TILE_VIEW_SLEWS_typ) $(TILE_ABSTRACT_ORFS) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  do-generate_abstract
	mkdir -p $(TILE_ABSTRACT_OUT)
	cp $(TILE_ABSTRACT_RESULTS)/npu_tile.lef $(TILE_ABSTRACT_RESULTS)/npu_tile_slow.lib $(TILE_ABSTRACT_RESULTS)/npu_tile_fast.lib \
	  $(TILE_ABSTRACT_RESULTS)/npu_tile_typ.lib $(TILE_ABSTRACT_OUT)/
	for corner in slow typ fast; do python3 flow/npu_tile/view_limits.py $(TILE_ABSTRACT_OUT)/npu_tile_$$corner.lib; done

# The top's synthesis and placement read the tile's timing views, so they are written first when the
# tile's database is newer.
TILE_VIEW_SLOW := $(BUILD)/npu_tile/views/npu_tile_slow.lib

$(TILE_VIEW_SLOW): $(TILE_BASE)/$(TILE_STAGE).odb
	$(MAKE) --no-print-directory top-tile-abstract

# SYNTHESIS
top-synth: $(TILE_VIEW_SLOW)
	$(TOP_ORFS) synth
	if [ "$(TOP_VARIANT)" = base ]; then cp $(TOP_RESULTS)/1_2_yosys.v $(BUILD)/npu_top/synth.v; fi

$(BUILD)/npu_top/synth.v:
	$(MAKE) top-synth

# FLOORPLAN AND PLACEMENT
top-floorplan: $(TILE_VIEW_SLOW)
	$(TOP_ORFS) floorplan

top-place: $(TILE_VIEW_SLOW)
	$(TOP_ORFS) place
	if [ "$(TOP_VARIANT)" = base ]; then cp $(TOP_RESULTS)/3_place.odb $(BUILD)/npu_top/placed.odb; fi

$(BUILD)/npu_top/placed.odb:
	$(MAKE) top-place

# EARLY SIGNOFF
top-early: $(BUILD)/npu_top/synth.v
	signoff run signoff/npu_top.toml --early $(BUILD)/npu_top/synth.v --out $(BUILD)/signoff_early_top

# SIGN-OFF BUILD
# The whole top from synthesis to GDS, with the tile's GDS merged in. Synthesis, floorplan and placement
# read the tile's views written from its clock tree database, so that they can run while the tile routes;
# the abstract is the same as the routed tile's. The clock tree, routing and finishing read the routed
# tile's views, since the top's registers are balanced to the routed tile's measured register insertion. Between
# the clock tree and routing, a timing ECO in each mode and at each corner repairs what the flow's
# functional repair does not see (cts_eco.tcl); after routing, a second one first balances the core and AXI
# taps, the lock synchronizer and the stream_clk port buffer to the stream registers' extracted clock and
# routes the top again, then repairs setup and hold on the extracted wires in the functional mode, routes
# the nets that it changed globally, and routes the top again in detail along the kept global routes; a
# further step repairs hold at the forwarded clocks' ports with SS in view, and a last one hold at the
# stream inputs in the shift mode within each port's functional setup slack at SS, and a final one slew at
# every corner, setup by sizing and hold with the ports' model of the ports step (route_eco.tcl). The routing
# ends with hold at the output ports repaired at FF and every port checked at each corner, one corner a
# session, as sign-off times them (port_hold.tcl). Each
# part runs at a fixed thread count, so that it repeats exactly. A last ECO renames any net that shares a
# port's name and connects held cells' supplies (final_eco.tcl), with no change of geometry. Placement runs again
# from synthesis when the content of its inputs changes (the tile's clock tree views, the top's RTL and
# constraints, its flow scripts and settings), and everything from the clock tree on when that of its own
# does (the routed tile's views and GDS, the scripts, settings and constraints); the port hold step and what
# follows it run again alone when only port_hold.tcl changes.
TOP_FINAL_RESULTS := $(TOP_WORK)/results/asap7/npu_top/final
TOP_FINAL_VIEWS := $(abspath $(BUILD))/npu_tile/views/routed
TOP_EARLY_VIEWS := $(abspath $(BUILD))/npu_tile/views/cts
TOP_EARLY_THREADS := 6
TOP_FINAL_THREADS := 12
TOP_FINAL_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=final DONT_USE_CELLS='$(TOP_DONT_USE)' TILE_GDS=$(abspath $(BUILD))/npu_tile/final.gds
TOP_EARLY_ORFS = $(TOP_FINAL_MAKE) NUM_CORES=$(TOP_EARLY_THREADS) TILE_ABSTRACT_DIR=$(TOP_EARLY_VIEWS)
TOP_FINAL_ORFS = $(TOP_FINAL_MAKE) NUM_CORES=$(TOP_FINAL_THREADS) TILE_ABSTRACT_DIR=$(TOP_FINAL_VIEWS)
# The timing ECO after the clock tree (cts_eco.tcl) repairs to these margins. The setup margin is 30 ps,
# since the first routed top read 29.9 ps worse at sign-off than the flow's last estimate.
TOP_ECO_SETUP_MARGIN := 30
TOP_ECO_HOLD_MARGIN := 15
# The timing ECO after routing (route_eco.tcl) works on extracted wires, so it repairs to small margins:
# setup and hold at SS, then hold at FF with SS loaded beside it. The hold margin is 8 ps, since sign-off
# read one functional path at FF 1.1 ps short that the ECO had read above its 5 ps margin (run
# route-top-eighth); hold repair keeps the setup margin.
TOP_ROUTE_ECO_SETUP_MARGIN := 5
TOP_ROUTE_ECO_HOLD_MARGIN := 8
# The top's placement reads the tile's views from its clock tree database; the clock tree, routing and
# finishing read the routed tile's views and GDS. Each part has its own stamp of input checksums.
TOP_UNITS := $(foreach unit,npu_pkg npu_top npu_clock_root npu_clock_mux npu_clock_gate npu_sync npu_reset_ctrl \
  npu_axi_regs npu_sequencer npu_ingress npu_egress npu_credit_counter npu_flit_fifo,rtl/$(unit).sv)
# The port hold step (port_hold.tcl) runs last on the routed top and has a stamp of its own, so that a change
# to it does not run the top again from synthesis.
TOP_PORT_HOLD_SCRIPT := flow/npu_top/port_hold.tcl
TOP_SCRIPTS = $(filter-out $(TOP_PORT_HOLD_SCRIPT),$(sort $(wildcard flow/npu_top/*.tcl flow/lib/*.tcl))) flow/npu_top/config.mk \
  constraints/npu_top.func.sdc constraints/npu_top.shift.sdc views/npu_pll.lef views/npu_pll_ss.lib views/npu_pll_ff.lib
TOP_PLACE_INPUTS = $(TOP_EARLY_VIEWS)/npu_tile.lef $(foreach corner,slow typ fast,$(TOP_EARLY_VIEWS)/npu_tile_$(corner).lib) \
  $(TOP_UNITS) $(TOP_SCRIPTS)
TOP_FINAL_INPUTS = $(TOP_FINAL_VIEWS)/npu_tile.lef $(TOP_FINAL_VIEWS)/npu_tile_insertion.txt $(BUILD)/npu_tile/final.gds \
  $(foreach corner,slow typ fast,$(TOP_FINAL_VIEWS)/npu_tile_$(corner).lib) $(TOP_SCRIPTS)

# The tile's views from its clock tree database, written as top-tile-abstract writes them.
$(TOP_EARLY_VIEWS)/npu_tile.lef: $(TILE_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory top-tile-abstract TILE_STAGE=4_cts TILE_ABSTRACT_WORK=$(TOP_WORK)/tile_abstract_cts \
	  TILE_ABSTRACT_OUT=$(TOP_EARLY_VIEWS)

.PHONY: top-final top-final-place
top-final: $(BUILD)/npu_top/final.odb
top-final-place: $(TOP_FINAL_RESULTS)/3_place.odb

$(TOP_WORK)/stamps/place.sha: $(TOP_EARLY_VIEWS)/npu_tile.lef FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "npu_top: placement inputs changed"; fi

$(TOP_WORK)/stamps/final.sha: $(TILE_BUILD)/views/routed/npu_tile.lef $(TILE_BUILD)/views/routed/npu_tile_insertion.txt FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_FINAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "npu_top: sign-off build inputs changed"; fi

$(TOP_WORK)/stamps/port_hold.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_PORT_HOLD_SCRIPT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "npu_top: port hold step changed"; fi

# Synthesis, floorplan and placement, which can run while the tile routes.
$(TOP_FINAL_RESULTS)/3_place.odb: $(TOP_WORK)/stamps/place.sha
	$(TOP_EARLY_ORFS) clean_all
	$(TOP_EARLY_ORFS) synth
	$(TOP_EARLY_ORFS) floorplan
	$(TOP_EARLY_ORFS) place

# The two abstracts must agree, since the placement of one is routed against the other. Each stage runs
# by its do- target, since the flow's own targets rebuild from synthesis whenever the tile's views are
# newer than the top's synthesis, as they are once the tile is routed.
$(TOP_FINAL_RESULTS)/5_route_eco_final.odb: $(TOP_FINAL_RESULTS)/3_place.odb $(TOP_WORK)/stamps/final.sha
	cmp $(TOP_EARLY_VIEWS)/npu_tile.lef $(TOP_FINAL_VIEWS)/npu_tile.lef
	$(TOP_FINAL_ORFS) clean_cts clean_route clean_finish
	$(TOP_FINAL_ORFS) do-cts
	cp $(TOP_FINAL_RESULTS)/4_cts.odb $(TOP_FINAL_RESULTS)/4_cts_eco_in.odb
	set -e; previous=4_cts_eco_in; for step in shift:fast shift:slow func:both func:ports func:slow; do \
	  mode=$${step%:*}; name=$${step#*:}; corners=$$name; ports=; \
	  if [ $$name = both ]; then corners="slow fast"; fi; \
	  if [ $$name = ports ]; then corners=fast; ports=ECO_PORTS_ONLY=1; fi; \
	  $(TOP_FINAL_ORFS) run RUN_SCRIPT=$(abspath flow/npu_top/cts_eco.tcl) RUN_LOG_NAME_STEM=4_eco_$${mode}_$$name \
	    CORNERS="$$corners" $$ports ECO_MODE=$$mode ECO_IN=$$previous ECO_OUT=4_cts_eco_$${mode}_$$name \
	    ECO_SDC=$(abspath constraints)/npu_top.$$mode.sdc ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN); \
	  grep -q "^cts_eco $$mode $$corners: done" $(TOP_WORK)/logs/asap7/npu_top/final/4_eco_$${mode}_$$name.log; \
	  previous=4_cts_eco_$${mode}_$$name; \
	done
	cp $(TOP_FINAL_RESULTS)/4_cts_eco_func_slow.odb $(TOP_FINAL_RESULTS)/4_cts.odb
	$(TOP_FINAL_ORFS) do-route
	cp $(TOP_FINAL_RESULTS)/5_route.odb $(TOP_FINAL_RESULTS)/5_route_eco_in.odb
	set -e; previous=5_route_eco_in; for step in clock:slow place:slow "route:slow fast" "ports:slow fast" "shift:slow fast" "final:slow fast"; do \
	  eco=$${step%:*}; corner=$${step#*:}; mode=func; if [ $$eco = shift ]; then mode=shift; fi; \
	  $(TOP_FINAL_ORFS) run RUN_SCRIPT=$(abspath flow/npu_top/route_eco.tcl) RUN_LOG_NAME_STEM=5_eco_$$eco \
	    CORNERS="$$corner" ECO_STEP=$$eco ECO_IN=$$previous ECO_OUT=5_route_eco_$$eco \
	    ECO_SDC=$(abspath constraints)/npu_top.$$mode.sdc ECO_SETUP_MARGIN=$(TOP_ROUTE_ECO_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(TOP_ROUTE_ECO_HOLD_MARGIN); \
	  grep -q "^route_eco $$eco $$corner: done" $(TOP_WORK)/logs/asap7/npu_top/final/5_eco_$$eco.log; \
	  previous=5_route_eco_$$eco; \
	done
	cp $(TOP_FINAL_RESULTS)/5_2_route.odb $(TOP_FINAL_RESULTS)/5_2_route_flow.odb

# The last step of the routing: hold at the output ports at FF, with that corner alone loaded, repaired and
# routed again along the kept routes (port_hold.tcl); then the ports at each corner in a session of its own.
# Nothing after it changes a wire: filling places cells, and the last ECO renames nets.
TOP_PORT_HOLD_MARGIN := 10
TOP_PORT_HOLD_ORFS = $(TOP_FINAL_ORFS) run RUN_SCRIPT=$(abspath $(TOP_PORT_HOLD_SCRIPT)) \
  ECO_SDC=$(abspath constraints)/npu_top.func.sdc PORT_HOLD_MARGIN=$(TOP_PORT_HOLD_MARGIN)
TOP_TYP_LIB_FILES = $$(TC_NLDM_LIB_FILES) $(TOP_FINAL_VIEWS)/npu_tile_typ.lib $(abspath views/npu_pll_tt.lib)

$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_FINAL_RESULTS)/5_route_eco_final.odb $(TOP_WORK)/stamps/port_hold.sha
	$(TOP_PORT_HOLD_ORFS) RUN_LOG_NAME_STEM=5_port_hold CORNERS=fast PORT_HOLD_ACTION=repair \
	  PORT_HOLD_IN=5_route_eco_final PORT_HOLD_OUT=5_route_port_hold
	grep -q "^port_hold repair fast: done" $(TOP_WORK)/logs/asap7/npu_top/final/5_port_hold.log
	set -e; for corner in fast typ slow; do \
	  $(TOP_PORT_HOLD_ORFS) RUN_LOG_NAME_STEM=5_port_check_$$corner CORNERS=$$corner TYP_LIB_FILES='$(TOP_TYP_LIB_FILES)' \
	    PORT_HOLD_ACTION=check PORT_HOLD_IN=5_route_port_hold PORT_HOLD_OUT=5_route_port_check; \
	  grep -q "^port_hold check $$corner: done" $(TOP_WORK)/logs/asap7/npu_top/final/5_port_check_$$corner.log; \
	done
	cp $(TOP_FINAL_RESULTS)/5_route_port_hold.odb $(TOP_FINAL_RESULTS)/5_2_route.odb
	$(TOP_FINAL_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FINAL_ORFS) do-finish do-gds
	$(TOP_FINAL_ORFS) run RUN_SCRIPT=$(abspath flow/npu_top/final_eco.tcl) RUN_LOG_NAME_STEM=6_eco
	grep -q "^final_eco: done" $(TOP_WORK)/logs/asap7/npu_top/final/6_eco.log

$(BUILD)/npu_top/final.odb: $(TOP_FINAL_RESULTS)/6_final.gds
	cp $(TOP_FINAL_RESULTS)/1_2_yosys.v $(BUILD)/npu_top/synth.v
	cp $(TOP_FINAL_RESULTS)/6_final.v $(BUILD)/npu_top/final.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(BUILD)/npu_top/final.spef
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(BUILD)/npu_top/final.gds
	cp $(TOP_FINAL_RESULTS)/6_final.odb $@

# HAND-OFF VIEWS
# The top's own abstract and timing views, for the SoC, written as the tile's are: one corner a session,
# from the routed database with its extracted parasitics, and with the clock ports undriven.
TOP_VIEWS_WORK := $(TOP_WORK)/views_work
TOP_VIEWS_RESULTS := $(TOP_VIEWS_WORK)/results/asap7/npu_top/base
TOP_VIEWS_ORFS = TOP_TIMING_VIEWS=1 $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_VIEWS_WORK) \
  NUM_CORES=$(TOP_THREADS) TILE_ABSTRACT_DIR=$(TOP_FINAL_VIEWS)

.PHONY: top-views
top-views: $(BUILD)/npu_top/views/npu_top.lef

$(BUILD)/npu_top/views/npu_top.lef: $(BUILD)/npu_top/final.odb
	mkdir -p $(TOP_VIEWS_RESULTS) $(@D)
	cp $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_VIEWS_RESULTS)/
	cp constraints/npu_top.func.sdc $(TOP_VIEWS_RESULTS)/6_final.sdc
	$(TOP_VIEWS_ORFS) CORNERS=slow do-generate_abstract
	$(TOP_VIEWS_ORFS) CORNERS=fast do-generate_abstract
	$(TOP_VIEWS_ORFS) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TILE_ABSTRACT_DIR)/npu_tile_typ.lib $(abspath views/npu_pll_tt.lib)' \
	  do-generate_abstract
	cp $(foreach corner,slow typ fast,$(TOP_VIEWS_RESULTS)/npu_top_$(corner).lib) $(@D)/
	cp $(TOP_VIEWS_RESULTS)/npu_top.lef $@

# PICTURE
# The routed top with its own wires from its GDS; the tiles are drawn as blocks.
.PHONY: top-image
top-image: $(BUILD)/npu_top/final.odb
	LAYOUT_ODB=$< LAYOUT_DUMP=$(BUILD)/npu_top/final.dump openroad -no_init -exit scripts/dump_layout.tcl
	$(PYTHON_EXE) flow/npu_tile/layout_image.py --dump $(BUILD)/npu_top/final.dump --gds $(BUILD)/npu_top/final.gds \
	  --own-wires --pixels 1000 --height 450 --png $(BUILD)/npu_top/final.png
