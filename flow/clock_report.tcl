# CLOCK TREE BY REGION
# Insertion delay and skew of the core clock at the slow corner, per floorplan
# region, and the lead of each SRAM clock pin over its interface registers.
# The Makefile sets FLOW_TREE, so that the clocks are propagated.
source [file dirname [info script]]/load_slow.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc center_of { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# REGIONS
# Channel c lies between level-A banks 2c and 2c+1, down to the level-B row.
# The south band under the macro rows is cut at the channel centers.
array set bank {}
foreach inst [$block getInsts] {
  if { [regexp {g_ram_a\\?\[(\d+)\\?\]} [$inst getName] -> index] && [[$inst getMaster] isBlock] } {
    set bank($index) [$inst getBBox]
  }
  if { [regexp {g_ram_b\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] isBlock] } {
    set row_b_bottom [expr { double([[$inst getBBox] yMin]) / $dbu }]
  }
}
set regions {}
set cuts {}
for { set c 0 } { $c < 4 } { incr c } {
  set west [expr { double([$bank([expr { 2 * $c }]) xMax]) / $dbu }]
  set east [expr { double([$bank([expr { 2 * $c + 1 }]) xMin]) / $dbu }]
  lappend regions [list "channel $c" $west $east $row_b_bottom 1e9]
  lappend cuts [expr { ($west + $east) / 2 }]
}
set south_edges [list -1e9 [expr { ([lindex $cuts 0] + [lindex $cuts 1]) / 2 }] \
  [expr { ([lindex $cuts 1] + [lindex $cuts 2]) / 2 }] [expr { ([lindex $cuts 2] + [lindex $cuts 3]) / 2 }] 1e9]
for { set s 0 } { $s < 4 } { incr s } {
  lappend regions [list "south $s" [lindex $south_edges $s] [lindex $south_edges [expr { $s + 1 }]] -1e9 $row_b_bottom]
}

proc region_of { regions x y } {
  foreach region $regions {
    lassign $region name west east bottom top
    if { $x >= $west && $x < $east && $y >= $bottom && $y < $top } {
      return $name
    }
  }
  return "other"
}

# SINKS
array set arrivals {}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [sta::sta_to_db_pin $pin]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk" } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lassign [center_of $iterm] x y
  if { [[$inst getMaster] isBlock] } {
    lappend macro_pins [list [$inst getName] [[$iterm getMTerm] getName] $x $y $arrival]
    continue
  }
  lappend sinks [list $x $y $arrival]
  lappend arrivals([region_of $regions $x $y]) $arrival
}

set all [lmap sink $sinks { lindex $sink 2 }]
set out [open $::env(FLOW_OUT)/clock_report.txt w]
proc line { out text } {
  puts $out $text
  puts $text
}
line $out [format "%-12s %7s %9s %9s %9s %8s" region sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach name [concat [lmap region $regions { lindex $region 0 }] other all] {
  if { $name eq "all" } {
    set values $all
  } elseif { [info exists arrivals($name)] } {
    set values $arrivals($name)
  } else {
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  line $out [format "%-12s %7d %9.1f %9.1f %9.1f %8.1f" $name [llength $values] $low $mean $high [expr { $high - $low }]]
}

# SRAM LEAD
line $out ""
line $out [format "%-36s %-5s %9s %9s %8s" macro pin "pin ps" "regs ps" "lead ps"]
foreach entry $macro_pins {
  lassign $entry name pin px py arrival
  set near {}
  foreach sink $sinks {
    lassign $sink x y value
    if { hypot($x - $px, $y - $py) <= 30.0 } {
      lappend near $value
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$near] / [llength $near] }]
  line $out [format "%-36s %-5s %9.1f %9.1f %8.1f" $name $pin $arrival $mean [expr { $mean - $arrival }]]
}
close $out
