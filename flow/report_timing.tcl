source [file dirname [info script]]/load_slow.tcl

# SLOW CORNER TIMING
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/endpoints_$mode.rpt
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $out/paths_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv_$mode.rpt

# Violating paths grouped by the units they start and end in, where a unit
# is the instance path down to its second u_ level.
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [regexp {^((?:[^./]*\.)*?u_[^./]*(?:\.(?:[^./]*\.)*?u_[^./]*)?)[./]} $name -> unit] } {
    return [regsub -all {\[\d+\]} $unit {[*]}]
  }
  return [regsub -all {\[\d+\]} [lindex [split $name /] 0] {[*]}]
}
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if { [dict exists $pairs $key] } {
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr { min($worst, $slack) }]]
  } else {
    dict set pairs $key [list 1 $slack]
  }
}
set report [open $out/violations_$mode.rpt w]
foreach entry [lsort -real -index {1 1} [lmap {key value} $pairs { list $key $value }]] {
  lassign $entry key value
  puts $report [format "%8.1f %6d  %s" [lindex $value 1] [lindex $value 0] $key]
}
close $report

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "MODE %s slow: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints, hold WNS %.1f ps" $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui $hold_wns]]
