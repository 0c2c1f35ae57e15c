# ==========================================================================
# global_place_pre_top.tcl   scan_en held out of global placement
# ==========================================================================

# The scan enable reaches every flop of the top across the lanes, where no
# buffer can stand, and timing-driven placement stops in rebuffering it
# (RSZ-2008). The net is left alone here and gets its own tree once the
# flops have places.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1

# Unbuffered, the enable would make every flop look critical to the
# placer, so placement is timed in functional mode. The post-placement
# hook frees scan_en again.
set_case_analysis 0 [get_ports scan_en]
