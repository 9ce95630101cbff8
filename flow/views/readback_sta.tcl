source flow/views/libraries.tcl
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# NETLIST AND PARASITICS
suppress_msg 1212
foreach lib $views_libraries {
  read_liberty $lib
}
read_verilog $out/gju.v
link_design gju
read_spef $out/gju_$corner.spef

# Unread input ports have no wire, and neither have the outputs of the
# tree's dummy loads (clkload*), which are left open. Before routing, the
# placement estimate leaves out the clock nets, which the gated clock
# outputs drive.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set open_outputs 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  if { [llength [get_ports -quiet $name]] > 0 } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 && [$pin net] eq "NULL" } {
    incr open_outputs
    continue
  }
  lappend missing $name
}
puts "Views: $open_outputs unannotated output pins drive no net"
set channel [open $out/logs/spef_source.txt]
set source [string trim [read $channel]]
close $channel
set clock_gates [llength [lsearch -all $missing */GCLK]]
puts "Views: gju_$corner.spef ($source) leaves [llength $missing] driver pins unannotated, $clock_gates of them clock gate outputs"
if { [llength $missing] > 0 && ($source ne "estimated" || $clock_gates < [llength $missing]) } {
  error "gju_$corner.spef has no parasitics for [lrange $missing 0 9]"
}

# CONSTRAINTS
read_sdc $out/gju_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if { $clocks ne {clk pclk} } {
  error "gju_$mode.sdc defines the clocks {$clocks}"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "Views: gju.v, gju_%s.spef and gju_%s.sdc read, worst setup %.1f ps and hold %.1f ps" \
  $corner $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
