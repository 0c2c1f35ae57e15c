# ==========================================================================
# cts_pre.tcl   Clock wire estimate before the tree
# ==========================================================================

# The tree is routed on M4 and M5, so its wires are estimated with M5's RC.
# The table's clock value is the mean over every layer, and overstates
# trunk resistance.
set_wire_rc -clock -layer M5
