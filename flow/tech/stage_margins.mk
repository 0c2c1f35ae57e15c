# ==========================================================================
# stage_margins.mk   Setup and hold margins of each flow stage
# ==========================================================================

# Each setup margin is the slack that the stage's estimate is expected to
# lose by sign-off (SS, extracted, propagated clocks, 5% OCV). Repair aims at
# the margin instead of zero. Values are in ps, the ASAP7 Liberty's unit.

# ==========================================================================
# Setup
# ==========================================================================

# ABC maps without wires, derates (55), uncertainty (33) or scan muxes (18),
# and placed 7 nm nets add about 45 on a full-cycle path
export MARGIN_SETUP_SYNTH     = 150

# Ideal clocks and no wires: placed nets (45), scan muxes added after this
# stage (18) and the skew of the built tree (30)
export MARGIN_SETUP_FLOORPLAN = 95

# Wires are estimated from placement: legalization (about 20 at 54%
# utilization) and the skew of the built tree (30)
export MARGIN_SETUP_PLACE     = 50

# Propagated clocks on placement parasitics: routing detours and the
# difference between the fitted layer RC and extraction
export MARGIN_SETUP_CTS       = 30

# Global route reads 20 to 45 worse than the routed result on ASAP7, so only
# the RC fit error and the corner spread of the final report are kept
export MARGIN_SETUP_GRT       = 15

# Extracted in the flow, one SPEF a corner: within 10 of sign-off
export MARGIN_SETUP_ROUTE     = 10

# ==========================================================================
# Hold
# ==========================================================================

# The tree is built but not routed: routing moves short hold paths by about
# 10, and flat timing reads a block's hold 4 to 6 worse than alone
export MARGIN_HOLD_CTS        = 15

# Routes are known to the gcell: the RC fit error and the flat-timing 6
export MARGIN_HOLD_GRT        = 10

# Extracted: only the flat-timing difference of 4 to 6 is left
export MARGIN_HOLD_ROUTE      = 6

# ==========================================================================
# Stage targets of OpenROAD-flow-scripts
# ==========================================================================

# Each ORFS step runs as its own make goal, so a target-specific export
# hands every repair step the margin of its stage. Synthesis takes its
# margin through ABC_CLOCK_PERIOD_IN_PS in the level's config. Placement and
# detailed routing have no timing repair in the stock flow, and their
# margins serve the comparison with sign-off.
do-2_1_floorplan: export SETUP_SLACK_MARGIN = $(MARGIN_SETUP_FLOORPLAN)
do-2_1_floorplan: export HOLD_SLACK_MARGIN  = 0
do-4_1_cts:       export SETUP_SLACK_MARGIN = $(MARGIN_SETUP_CTS)
do-4_1_cts:       export HOLD_SLACK_MARGIN  = $(MARGIN_HOLD_CTS)
do-5_1_grt:       export SETUP_SLACK_MARGIN = $(MARGIN_SETUP_GRT)
do-5_1_grt:       export HOLD_SLACK_MARGIN  = $(MARGIN_HOLD_GRT)
