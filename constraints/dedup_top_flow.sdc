# ==========================================================================
# dedup_top_flow.sdc   Top constraints for synthesis, placement and repair
# ==========================================================================

source constraints/dedup_top_func.sdc

# ==========================================================================
# Test inputs
# ==========================================================================

# The flow leaves scan_en and test_mode free, so that repair at the
# functional clock also covers the shift paths, hold above all
unset_case_analysis [get_ports {scan_en test_mode}]

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_input_delay {*}$ring_clock -max 0 $test_inputs -add_delay
set_input_delay {*}$ring_clock -min 0 $test_inputs -add_delay

# Sign-off holds test_mode constant in each mode and times scan_en in shift
# mode only, at the 10 ns shift clock. Their setup here would be repaired at
# the functional clock, so only the hold of scan_en is kept.
set_false_path -setup -from $test_inputs
set_false_path -hold  -from [get_ports test_mode]
