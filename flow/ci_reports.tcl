source [file dirname [info script]]/load_slow.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
check_setup -verbose > $out/check_setup_$mode.rpt

# Inputs that drive no pin yet (scan inputs before stitching) need no delay.
set report [open $out/unloaded_inputs_$mode.rpt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0) } {
    puts $report [$bterm getName]
  }
}
close $report

# MACROS
set core [$block getCoreArea]
set report [open $out/macros_$mode.rpt w]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "outside core"
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
      && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend faults "overlaps [$other getName]"
    }
  }
  set state [expr { [llength $faults] ? "ILLEGAL" : "legal" }]
  puts $report [format "%-8s %-34s %-20s %-3s %8.3f %8.3f %s" $state [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] [join $faults {, }]]
}
puts $report "macros [llength $macros]"
close $report

# SUPPLY
# Every supply pin must sit on VDD or VSS, and the grid must reach every fixed
# instance (macros and taps); standard cells are not on rows yet.
set report [open $out/supply_$mode.rpt w]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      puts $report "UNCONNECTED [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
puts $report "unconnected supply pins $open_pins"
close $report
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/grid_${net}_$mode.rpt
}
puts "ci reports for $mode written"
