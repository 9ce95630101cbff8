# RESETS
# rst_n is asynchronous and enters through a two-flop synchronizer on clk (and
# the test-mode bypass). The input delay only anchors its paths to a clock. The
# bound keeps the wire to the first stage short and the release skew across
# the bypass within one core period.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset edge has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters through a two-flop synchronizer on pclk.
# The same one-core-period bound applies, far inside the 10 ns APB period.
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# An asynchronous reset edge has no hold requirement.
set_false_path -hold -from [get_ports presetn]
