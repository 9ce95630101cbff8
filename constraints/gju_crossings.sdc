# APB CROSSING
# Requests from pclk reach clk through a two-flop synchronizer, and address and
# write data stay stable while the request is up. The clk side samples them at
# least two core cycles after the request launches, so a bound of one core
# period leaves a full cycle for the synchronizer and keeps bus skew below it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across an asynchronous crossing is covered by the handshake. The
# flow's own constraints (flow/gju.sdc) set gju_crossing_hold, and keep the
# hold checks between the two clocks: the shift mode drives both from one
# source and times hold between them, and the flow repairs hold only on the
# paths that its constraints time.
if { ![info exists ::gju_crossing_hold] } {
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# The acknowledge returns to pclk through a two-flop synchronizer with the read
# data held stable. The one-core-period bound is far below the two APB cycles
# before the data is sampled, and matches the forward direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold across an asynchronous crossing is covered by the handshake, with the
# same exception for the flow's constraints.
if { ![info exists ::gju_crossing_hold] } {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
