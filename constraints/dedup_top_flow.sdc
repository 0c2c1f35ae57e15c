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

# Sign-off holds scan_en and test_mode constant in each mode, so no path
# from them is ever signed off. They are free here only so that the shift
# paths into the scan inputs are timed and repaired for hold. Their own
# paths to every scan flop and lane would otherwise be repaired for setup
# at the functional clock.
set_false_path -from $test_inputs
