export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/npu_top
export FLOW_LIB_DIR := $(PROJECT_ROOT)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = npu_top
export DESIGN_NICKNAME = npu_top

# MACRO VIEWS
# The tile abstract is written from the tile's placed database, one corner per session.
export TILE_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/npu_tile/views
export TILE_LEF ?= $(TILE_ABSTRACT_DIR)/npu_tile.lef
export TILE_LIB_SLOW ?= $(TILE_ABSTRACT_DIR)/npu_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_ABSTRACT_DIR)/npu_tile_fast.lib
# The routed tile's register clock insertion, to which the clock tree balances the top's registers.
export TILE_INSERTION ?= $(TILE_ABSTRACT_DIR)/npu_tile_insertion.txt
export PLL_LEF = $(PROJECT_ROOT)/views/npu_pll.lef
export PLL_LIB_SLOW = $(PROJECT_ROOT)/views/npu_pll_ss.lib
export PLL_LIB_FAST = $(PROJECT_ROOT)/views/npu_pll_ff.lib

export ADDITIONAL_LEFS = $(TILE_LEF) $(PLL_LEF)
export TILE_GDS ?= $(PROJECT_ROOT)/build/npu_tile/final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
# The PLL and the tiles' SRAMs have no layout, so the merge leaves them as empty cells. The merge reads
# this as one regular expression.
export GDS_ALLOW_EMPTY = npu_pll|fake.*
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(PLL_LIB_SLOW)

# SYNTHESIS
# LVT comes first, so flops, clock buffers and ties are LVT. The adder map is left out, so that the
# counters and the requantizer's adders go through ABC with the rest of the logic instead of
# rippling through half adders.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_HDL_FRONTEND = slang
# Only the top's own units are read. The tile and the PLL come from their Liberty views as black
# boxes, since the slang front end turns a black-boxed tile's local parameters into cell parameters.
TOP_UNITS = npu_pkg npu_top npu_clock_root npu_clock_mux npu_clock_gate npu_sync npu_reset_ctrl \
  npu_axi_regs npu_sequencer npu_ingress npu_egress npu_credit_counter npu_flit_fifo
export VERILOG_FILES ?= $(foreach unit,$(TOP_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/npu_top.func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ABC_AREA = 0

# FLOORPLAN
# Tile array margins, least channel and origin grid (floorplan.tcl)
export TOP_MARGIN = 5.0
export TOP_CHANNEL = 10.0
export TOP_TILE_GRID = 0.048
# The outline follows the tile's side S and is written by scripts/top_outline.py, here for S = 130.68 um.
# The die is 2.3 times as wide as it is high. Its height is the array (2 S and one channel) with the
# array's 5.04 um margin below and above the core, whose top is the first whole row over the array; the
# west column is what remains of the width. The core is a whole number of rows and sites from (4.86, 4.86)
# and reaches 1 um short of the die's east edge, so that rows stand beside the east edge of tile column 3:
# the tie cells of its unconnected east inputs sat in the channel with 45 to 100 um of wire up the margin,
# and their pins read 0.199 ns against the tile view's 0.05 ns limit (run route-top-sixth).
export DIE_AREA ?= 0 0 647.496 281.52
export CORE_AREA ?= 4.86 4.86 646.488 276.48
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/clock_root.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_keepout.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_setup.tcl
export TNS_END_PERCENT = 100
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# TIMING REPAIR
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW) $(PLL_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST) $(PLL_LIB_FAST)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
# Slew and capacitance are repaired 20% inside their limits before routing, since routed wires run
# longer than the placement's estimate: the fourth routed top had about 30 data pins at up to 0.377 ns
# against the limit of 0.32 ns.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# An H-tree by script from the array gate to the tiles, trees for the register taps, and a delay on
# each tap that meets the tiles' registers.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
# Clock nets keep to M5 and above, as the trees' wire estimate assumes. M8 and M9 carry only the grid.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_before.tcl
# Global routing stops after 15 rounds and hands any overflow left to detailed routing, whose result
# sign-off judges: a round takes over a minute here, and the first routes left a small overflow at the
# die's east edge that thirty rounds did not clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
export NUM_CORES ?= 4
