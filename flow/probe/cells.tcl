# ROUTER PROBE: CELLS BY LOCATION
# Writes one line per placed standard cell (centre x and y in um, area in um2,
# signal pins) to PROBE_CELLS, and one line per macro (box in um), for
# drc_tiles.py to set against the router's violations.
# Inputs: PROBE_ODB (database), PROBE_CELLS (output file).
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(PROBE_CELLS) w]
set core [$block getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" [expr { [$core xMin] / $dbu }] [expr { [$core yMin] / $dbu }] \
  [expr { [$core xMax] / $dbu }] [expr { [$core yMax] / $dbu }]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    puts $out [format "macro %.3f %.3f %.3f %.3f" [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
      [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
    continue
  }
  if { ![$inst isPlaced] } {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      incr pins
    }
  }
  set w [expr { ([$box xMax] - [$box xMin]) / $dbu }]
  set h [expr { ([$box yMax] - [$box yMin]) / $dbu }]
  puts $out [format "cell %.3f %.3f %.4f %d %s" [expr { [$box xMin] / $dbu + $w / 2 }] \
    [expr { [$box yMin] / $dbu + $h / 2 }] [expr { $w * $h }] $pins [$master getName]]
}
close $out
