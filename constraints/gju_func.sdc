# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
source constraints/gju_margins.sdc

# TEST CONTROLS
# Functional operation holds the test controls low, which selects the reset synchronizers and the functional flop inputs.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/gju_ports.sdc

# SCAN PORTS
# The scan ports stay connected to the test controller in functional
# operation, so they get the stream ports' budgets.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
# With scan_en held low no scan flop selects its scan input, so a scan input
# reaches no register in this mode. Chain 3 starts on a pclk register, and
# under the one-core-period crossing bound its input would be timed from the
# core clock's mean arrival, which its budget already holds, against a
# capture without latency: 44 ps short at SS after the tree. Its own bound
# adds the port's 500 ps budget to the crossing's 1000 ps. Hold on it is left
# to the crossing's own exception, so that the flow, which keeps that hold
# check, repairs it as the shift mode needs. Until the chains are stitched
# the scan inputs drive nothing, and the bound is left out.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if { [llength $scan_loads] > 0 } {
  set_max_delay 1500 -ignore_clock_latency -from $scan_inputs -to [get_clocks pclk]
}
source constraints/gju_resets.sdc
source constraints/gju_crossings.sdc
