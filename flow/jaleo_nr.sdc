# =============================================================================
# jaleo_nr.sdc
# Flow constraints: functional mode with test inputs free
# =============================================================================

source $::env(FUNC_SDC)

# Placement and repair see the functional paths and, with scan_en and
# test_mode released, the scan enable tree and the test mode reset path as
# well. Sign-off holds both inputs constant in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set test_inputs [get_ports {scan_en test_mode}]

set_input_delay -clock core_clk 0 $test_inputs
set_input_delay -clock hclk     0 -add_delay $test_inputs

# Sign-off holds both inputs constant in every mode, and their input delay
# counts from the ideal clock, so hold against the built tree would ask for
# the whole insertion delay in buffers on every scan enable pin. Their hold
# is not repaired.
set_false_path -hold -from $test_inputs
