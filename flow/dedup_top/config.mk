# ==========================================================================
# config.mk   dedup_top settings for OpenROAD-flow-scripts
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

include $(PROJECT_ROOT)/build/tech/tech.mk
include $(PROJECT_ROOT)/flow/tech/stage_margins.mk

# ==========================================================================
# Design
# ==========================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = dedup_top
export DESIGN_NICKNAME = dedup_top

# The lane is a black box read from its own Liberty, so none of its RTL is
# listed here
TOP_RTL = dedup_top.sv \
          $(notdir $(wildcard $(PROJECT_ROOT)/rtl/top_*.sv)) \
          ring_node.sv \
          event_counter.sv \
          sram_256x128.sv \
          sram_256x64.sv \
          clock_gate.sv \
          sync_2ff.sv

export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/rtl/,$(TOP_RTL))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/dedup_top_flow.sdc
export FLOW_SDC        = $(SDC_FILE)

# ==========================================================================
# Lane views and SRAMs
# ==========================================================================

LANE_VIEWS = $(PROJECT_ROOT)/build/views/dedup_lane

export ADDITIONAL_LEFS = $(LANE_VIEWS)/dedup_lane.lef \
                         $(TECH_SRAM_256X128_LEF) \
                         $(TECH_SRAM_256X64_LEF)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/dedup_lane_slow.lib \
                         $(TECH_SRAM_256X128_LIB) \
                         $(TECH_SRAM_256X64_LIB)

# ==========================================================================
# Libraries and corners
# ==========================================================================

export ASAP7_USE_VT          = $(TECH_VT)
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(TECH_SLOW_LIBS) $(TECH_SRAM_256X128_LIB) $(TECH_SRAM_256X64_LIB) \
                               $(LANE_VIEWS)/dedup_lane_slow.lib
export FAST_LIB_FILES        = $(TECH_FAST_LIBS) $(TECH_SRAM_256X128_LIB) $(TECH_SRAM_256X64_LIB) \
                               $(LANE_VIEWS)/dedup_lane_fast.lib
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

# The top's modules pass unpacked arrays through their ports, which only
# the slang frontend reads
export SYNTH_HDL_FRONTEND      = slang

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

CORE_PERIOD := $(shell sed -nE 's/^create_clock +-name +clk +-period +([0-9.]+).*/\1/p' $(PROJECT_ROOT)/constraints/dedup_top_func.sdc)
export ABC_CLOCK_PERIOD_IN_PS  = $(shell echo "$(CORE_PERIOD) - $(MARGIN_SETUP_SYNTH)" | bc)

# ==========================================================================
# Floorplan
# ==========================================================================

# The lane measures 107.568 x 216 um. Across the core: a 5.184 um band of
# port buffers, two lane columns with a 10.368 um channel between them, a
# second 10.368 um channel and the logic strip. Up the core: 3.24 um, two
# lanes 4.32 um apart, 3.24 um, so the core is 442.8 um high. At a height
# of 1.4 times the width the core is 316.224 um wide on the 0.432 um grid,
# which leaves 75.168 um for the strip. The core lies 0.432 um (x) and
# 1.08 um (y) inside the die.
export DIE_AREA  = 0 0 317.088 444.96
export CORE_AREA = 0.432 1.08 316.656 443.88

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/floorplan_top.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/scripts/tapcell_top.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/scripts/pdn_top.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TECH_TAP_DISTANCE

export MIN_ROUTING_LAYER     = $(TECH_TOP_MIN_LAYER)
export MAX_ROUTING_LAYER     = $(TECH_TOP_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER = $(TECH_TOP_MIN_CLOCK_LAYER)
export MAKE_TRACKS           = $(TECH_TOP_TRACKS)

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY = 0.50

# One free site each side of every cell in legalization, as in the lane,
# whose detailed route converged only with it
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/global_place_pre_top.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/global_place_top.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/timing_top.tcl

# ==========================================================================
# Scan
# ==========================================================================

# Chains 16 to 18 run through the top's clk registers and chain 19 through
# its ring_clk registers. The lanes carry chains 0 to 15 themselves.
export SCAN_CHAINS           = 16:clk 17:clk 18:clk 19:ring_clk
export SCAN_SYNC_FIRST_STAGE = *sync/meta*

# ==========================================================================
# Clock tree
# ==========================================================================

# The builder makes the top's own tree. The lanes get their trunk and the
# balance against their insertion delay in the hooks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {$(TECH_CTS_BUFFERS)} -root_buf $(TECH_CTS_ROOT_BUFFER)

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/cts_pre_top.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/cts_top.tcl
export LANE_VIEW_DIR          = $(LANE_VIEWS)

# ==========================================================================
# Global route
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/scripts/global_route_pre_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/global_route_post_top.tcl

# The hook repairs after rebalancing the lanes and reading the port budgets
# again on routed parasitics, so the stock repair is left out
export SKIP_INCREMENTAL_REPAIR = 1

# ==========================================================================
# Final
# ==========================================================================

# The lanes' layout comes from their own run
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/dedup_lane/results/asap7/dedup_lane/eco3/6_final.gds
