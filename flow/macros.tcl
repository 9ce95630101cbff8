set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

array set level_a {}
array set level_b {}
array set staging {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "fakeram_256x64" && [regexp {g_ram_([ab])\\?\[(\d+)\\?\]} $name -> level index] } {
    set level_${level}($index) $inst
  } elseif { $master eq "fakeregfile_128x64" && [regexp {g_stage\\?\[(\d+)\\?\]} $name -> index] } {
    set staging($index) $inst
  } elseif { [[$inst getMaster] isBlock] } {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if { [array size level_a] != 8 || [array size level_b] != 8 || [array size staging] != 2 } {
  error "expected 8 + 8 run-store and 2 staging macros, found\
    [array size level_a] + [array size level_b] and [array size staging]"
}

set ram_master [$level_a(0) getMaster]
set ram_width [expr { double([$ram_master getWidth]) / $dbu }]
set ram_height [expr { double([$ram_master getHeight]) / $dbu }]
set stage_master [$staging(0) getMaster]
set stage_width [expr { double([$stage_master getWidth]) / $dbu }]
set stage_height [expr { double([$stage_master getHeight]) / $dbu }]

proc place_bank { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# RUN-STORE ROWS
# Channel c is faced from the west by level-A bank 2c and level-B bank c
# (set 0), both mirrored, and from the east by bank 2c+1 and bank 4+c (set 1).
# The pairs abut back to back, so the channels take all the width left over.
set channel [expr { ($core_right - $core_left - 8 * $ram_width) / 4 }]
set group [expr { 2 * $ram_width + $channel }]
set row_a [expr { $core_top - $ram_height }]
# Level B sits one M4 track below level A. Abutted, level A's rd_out[0] pin
# lay 48 nm above level B's M4 blockage, inside the 72 nm that M4 keeps from
# wide metal, and the router left exactly those eight spacing violations.
set row_gap 0.048
set row_b [expr { $core_top - 2 * $ram_height - $row_gap }]
for { set c 0 } { $c < 4 } { incr c } {
  set west_x [expr { $core_left + $c * $group }]
  set east_x [expr { $west_x + $ram_width + $channel }]
  place_bank $level_a([expr { 2 * $c }]) $west_x $row_a MY
  place_bank $level_a([expr { 2 * $c + 1 }]) $east_x $row_a R0
  place_bank $level_b($c) $west_x $row_b MY
  place_bank $level_b([expr { 4 + $c }]) $east_x $row_b R0
}
puts [format "Macros: channels %.3f um wide, level A at y %.3f, level B at y %.3f" $channel $row_a $row_b]

# STAGING MACROS
# The stack leaves at least 14 um of rows below and above it, so no row beside
# it is too short for a tap.
set band [expr { $row_b - $core_bottom }]
set below [expr { max(ceil(14.0 / 2.16), floor(($band - 2 * $stage_height) / 2 / 2.16)) * 2.16 }]
set above [expr { $band - 2 * $stage_height - $below }]
if { $below < 14.0 || $above < 14.0 } {
  error [format "south band of %.1f um leaves %.1f um below and %.1f um above the staging macros" \
    $band $below $above]
}
set stage_x [expr { $core_right - $stage_width }]
set stage_y [expr { $core_bottom + $below }]
place_bank $staging(0) $stage_x $stage_y R0
place_bank $staging(1) $stage_x [expr { $stage_y + $stage_height }] R0
puts [format "Macros: staging at x %.3f, y %.3f and %.3f" $stage_x $stage_y [expr { $stage_y + $stage_height }]]
