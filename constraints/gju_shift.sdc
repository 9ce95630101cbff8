# CLOCKS
# The tester drives both clocks from one source, in phase, so the two domains
# are timed as one synchronous system and the crossings need no exception.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
source constraints/gju_margins.sdc

# TEST CONTROLS
# Test mode bypasses the reset synchronizers and forces every clock gate open.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input during shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/gju_ports.sdc

# SCAN PORTS
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

source constraints/gju_resets.sdc
