read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } elseif { [$inst isPlaced] } {
    lappend cells $inst
  }
}

proc overlap { box x0 y0 x1 y1 } {
  set dx [expr { min([$box xMax], $x1) - max([$box xMin], $x0) }]
  set dy [expr { min([$box yMax], $y1) - max([$box yMin], $y0) }]
  if { $dx <= 0 || $dy <= 0 } {
    return 0.0
  }
  return [expr { double($dx) * $dy }]
}

proc region { name x0 y0 x1 y1 } {
  global macros cells dbu
  set free [expr { double($x1 - $x0) * ($y1 - $y0) }]
  foreach macro $macros {
    set free [expr { $free - [overlap [$macro getBBox] $x0 $y0 $x1 $y1] }]
  }
  set used 0.0
  set count 0
  foreach inst $cells {
    set area [overlap [$inst getBBox] $x0 $y0 $x1 $y1]
    if { $area > 0 } {
      set used [expr { $used + $area }]
      incr count
    }
  }
  set scale [expr { double($dbu) * $dbu }]
  puts [format "%-14s %8.1f %8.1f %7d %6.1f%%" $name [expr { $free / $scale }] \
    [expr { $used / $scale }] $count [expr { $free > 0 ? 100.0 * $used / $free : 0.0 }]]
}

# Channel edges come from the mirrored (west) and unmirrored (east) macros of
# the level-A row.
set row_a {}
set row_bottom [$core yMax]
foreach macro $macros {
  if { [[$macro getMaster] getName] eq "fakeram_256x64" } {
    set box [$macro getBBox]
    set row_bottom [expr { min($row_bottom, [$box yMin]) }]
    if { [$box yMax] == [$core yMax] } {
      lappend row_a [list [$box xMin] [$box xMax] [$macro getOrient]]
    }
  }
}
set row_a [lsort -integer -index 0 $row_a]

puts [format "%-14s %8s %8s %7s %7s" region free_um2 cell_um2 cells density]
for { set c 0 } { $c < 4 } { incr c } {
  set west [lindex $row_a [expr { 2 * $c }] 1]
  set east [lindex $row_a [expr { 2 * $c + 1 }] 0]
  region "channel $c" $west $row_bottom $east [$core yMax]
}
set slice [expr { ([$core xMax] - [$core xMin]) / 4 }]
for { set s 0 } { $s < 4 } { incr s } {
  set x0 [expr { [$core xMin] + $s * $slice }]
  region "south $s" $x0 [$core yMin] [expr { $x0 + $slice }] $row_bottom
}
region "core" [$core xMin] [$core yMin] [$core xMax] [$core yMax]
