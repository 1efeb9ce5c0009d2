export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW_DIR := $(PROJECT_ROOT)/flow/npu_tile
export FLOW_LIB_DIR := $(PROJECT_ROOT)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = npu_tile
export DESIGN_NICKNAME = npu_tile

# MACRO VIEWS
# The SRAM views are typical only; the SDC derates them by 10%.
TILE_MACROS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The stream merge reads this as one regular expression.
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# LVT comes first, so flops, clock buffers and ties are LVT; the adder map is left out so that
# the adders go through ABC with the rest of the logic.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
# The RTL files are those that sign-off reads, in the design description's order (package first).
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/npu_tile.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/npu_tile.func.sdc
export TILE_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The tile is synthesized flat by the project's own script, which adds clock gates (synth.tcl). Kept
# hierarchy had left 809 tie cells and the logic behind them at the routers' and buffers' constant inputs
# (run synth-tile-census: 59,832 cells kept, 56,921 flat). A gate serves at least 8 flops of one enable;
# at 4 the tile had 5 more gates and 114 more cells.
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(TILE_FLOW_DIR)/synth.tcl
export TILE_GATE_CELL = ICGx1_ASAP7_75t_R
export TILE_GATE_MIN_FLOPS = 8

# FLOORPLAN
# The outline holds the routed tile at 53% utilization. The cloned-gate build held 8,660 um2 of cells, taps
# and SRAMs after its clock tree (run route-tile-clones), and routing has added about 100 um2 since, so about
# 8,760 um2 fill 53% of a 128.52 um core. The core margin is a whole number of rows and sites (476 rows of
# 0.27 um, 2,380 sites of 0.054 um).
export DIE_AREA ?= 0 0 130.68 130.68
export CORE_AREA ?= 1.08 1.08 129.6 129.6
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/repair_setup.tcl

# TIMING REPAIR
# Setup is repaired at SS with the FF corner loaded, so that no move opens a hold miss there.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold is repaired 10 ps past the limit, because flat timing reads hold inside a block a few
# picoseconds worse than the block alone. Setup is repaired 10 ps past it: the routed tile at a
# margin of 0 missed seven psm outputs by up to 4.4 ps at sign-off.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The clock gates are the tree builder's macro sinks, which it clusters four to a leaf buffer by default: the
# 569 gates of the first cloned build hung on five levels of BUFx24 with two to four loads each, 207 ps at SS
# from the root to a gate (run route-tile-clones). Sixteen gates within 40 um share a leaf here. CTS_ARGS
# replaces the flow's own arguments, so those are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 16 -macro_clustering_max_diameter 40

# ROUTING
# Clock nets keep to M5 and M6, as the tree's wire estimate assumes.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

export NUM_CORES ?= 4
