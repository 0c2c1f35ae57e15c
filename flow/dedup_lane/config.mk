# ==========================================================================
# config.mk   dedup_lane settings for OpenROAD-flow-scripts
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

include $(PROJECT_ROOT)/build/tech/tech.mk
include $(PROJECT_ROOT)/flow/tech/stage_margins.mk

# ==========================================================================
# Design
# ==========================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = dedup_lane
export DESIGN_NICKNAME = dedup_lane
export NUM_CORES       = 4

LANE_RTL = dedup_lane.sv \
           lane_ingress.sv \
           lane_context.sv \
           lane_staging.sv \
           lane_chunker.sv \
           lane_gear_table.sv \
           lane_block_buffer.sv \
           lane_sha256.sv \
           lane_egress.sv \
           ring_node.sv \
           event_counter.sv \
           sram_256x128.sv \
           clock_gate.sv \
           sync_2ff.sv

export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/rtl/,$(LANE_RTL))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/dedup_lane_flow.sdc

# SDC_FILE is unset after synthesis, and the clock tree step sources this
# one again once the tree is built
export FLOW_SDC        = $(SDC_FILE)

export ADDITIONAL_LEFS = $(TECH_SRAM_256X128_LEF)
export ADDITIONAL_LIBS = $(TECH_SRAM_256X128_LIB)

# ==========================================================================
# Libraries and corners
# ==========================================================================

export ASAP7_USE_VT          = $(TECH_VT)
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(TECH_SLOW_LIBS) $(TECH_SRAM_256X128_LIB)
export FAST_LIB_FILES        = $(TECH_FAST_LIBS) $(TECH_SRAM_256X128_LIB)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/tech/layer_rc.tcl

export TIEHI_CELL_AND_PORT    = $(TECH_TIEHI)
export TIELO_CELL_AND_PORT    = $(TECH_TIELO)
export MIN_BUF_CELL_AND_PORTS = $(TECH_MIN_BUFFER)
export TAP_CELL_NAME          = $(TECH_TAP_CELL)
export FILL_CELLS             = $(TECH_FILL_CELLS)
export CTS_BUF_LIST           = $(TECH_CTS_BUFFERS)

# ==========================================================================
# Synthesis
# ==========================================================================

# Hierarchy is kept down to the smallest module, so that registers keep
# their unit's name for scan, floorplan and debug
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) and the generic ABC pass of synth give
# slow SHA-256 adders on ASAP7
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The Gear table (256 x 64) and the round constants are constant ROMs, which
# map to gates
export SYNTH_MEMORY_MAX_BITS   = 16384

CORE_PERIOD := $(shell sed -nE 's/^create_clock +-name +clk +-period +([0-9.]+).*/\1/p' $(PROJECT_ROOT)/constraints/dedup_lane_func.sdc)
export ABC_CLOCK_PERIOD_IN_PS  = $(shell echo "$(CORE_PERIOD) - $(MARGIN_SETUP_SYNTH)" | bc)

# ==========================================================================
# Floorplan
# ==========================================================================

# Synthesis gives 7,500 um2 of cells with 8,100 flops. The scan swap adds
# 0.073 um2 a flop (590 um2) and the three SRAMs take 4,213 um2, so 54%
# utilization asks for 22,783 um2 of core. At 2:1 that is 106.7 x 213.5 um,
# rounded to 0.432 um in x and 2.16 um in y, with a 0.432 um and 1.08 um
# margin to the die edge.
export DIE_AREA  = 0 0 107.568 216.0
export CORE_AREA = 0.432 1.08 107.136 214.92

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/floorplan_lane.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macros_lane.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/scripts/tapcell_lane.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/scripts/pdn_lane.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER     = $(TECH_LANE_MIN_LAYER)
export MAX_ROUTING_LAYER     = $(TECH_LANE_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER = $(TECH_LANE_MIN_CLOCK_LAYER)
export MAKE_TRACKS           = $(TECH_LANE_TRACKS)

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY = 0.60

# One free site each side of every cell in legalization, here and after
# the tree and global route. The first routed lane had three M1 pins up to
# M2 for every cell, and seven tenths of its router markers on M2 where the
# pins of abutting cells met (end-of-line keep-out).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/global_place_lane.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/detail_place_post_lane.tcl

# ==========================================================================
# Scan
# ==========================================================================

# Chains 0 to 2 run on clk and chain 3 on ring_clk. The first stage of each
# two-stage synchronizer is its meta register.
export SCAN_CHAINS           = 0:clk 1:clk 2:clk 3:ring_clk
export SCAN_SYNC_FIRST_STAGE = *sync/meta*

# ==========================================================================
# Clock tree
# ==========================================================================

# The root buffer is the largest of the list, which the stock step leaves
# to the tree builder's choice
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {$(TECH_CTS_BUFFERS)} -root_buf $(TECH_CTS_ROOT_BUFFER)

# Timing is repaired in the hook, after the SDC has placed the port budgets
# on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/cts_repair.tcl

# ==========================================================================
# Global route
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/global_route_pre_lane.tcl
