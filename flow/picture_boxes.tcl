read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FLOW_BOXES) w]

proc box_line { kind box } {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr { double([$box xMin]) / $dbu }] \
    [expr { double([$box yMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match TAPCELL* [$master getName]] } {
    set kind tap
  } elseif { [regexp {^(SDF|DFF|ICG)} [$master getName]] } {
    set kind flop
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
close $out
