# ==========================================================================
# stage_margins.mk   Setup and hold margins of each flow stage
# ==========================================================================

# Each setup margin is the slack that the stage's estimate is expected to
# lose by sign-off (SS, extracted, propagated clocks, 5% OCV). Repair aims at
# the margin instead of zero. Values are in ps, the ASAP7 Liberty's unit.

# ==========================================================================
# Setup
# ==========================================================================

# Each value is the loss that 950 of the 1,000 worst sign-off endpoints do
# not exceed, at the level that binds, rounded up to 5 (derive_margins.py,
# stage margins run 01). The stage databases are those of the base runs, and
# sign-off is lane run 04 on ECO round 3 and top run 03 on the top's ECO.

# Lane binds at 660.9, top 418.0. ABC maps to a clock of 1,111 less this
# margin (446), and the cells that this costs have not been measured.
export MARGIN_SETUP_SYNTH     = 665

# Lane binds at 650.2, top 407.1. Floorplan repair sizes up and swaps to a
# faster VT on every endpoint under this margin, so watch the SLVT share.
export MARGIN_SETUP_FLOORPLAN = 655

# Lane binds at 297.7, top 286.0
export MARGIN_SETUP_PLACE     = 300

# Lane binds at 122.0, top 61.1
export MARGIN_SETUP_CTS       = 125

# Top binds at 76.5, lane 36.7. Against the base run's own final database
# the top loses 25.7, and the rest is the change made by the top's ECO.
export MARGIN_SETUP_GRT       = 80

# The flow's extraction and sign-off agree within 0.01 at every endpoint of
# both levels, so only the rounding step is left
export MARGIN_SETUP_ROUTE     = 5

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
