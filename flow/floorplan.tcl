# OUTLINE FROM SYNTHESIZED AREA
# Sourced before initialize_floorplan. Flops are counted at the size of their
# scan twins, which replace them right after the floorplan, so the starting
# utilization holds for the scan netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
set stage_height 0.0
set cell_count 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [$master getName] eq "fakeram_256x64" } {
      set macro_width [expr { double([$master getWidth]) / $dbu }]
      set macro_height [expr { double([$master getHeight]) / $dbu }]
    } elseif { [$master getName] eq "fakeregfile_128x64" } {
      set stage_height [expr { double([$master getHeight]) / $dbu }]
    }
    continue
  }
  if { [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt] } {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
    incr scan_flops
  }
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
}
if { $macro_width == 0.0 || $stage_height == 0.0 } {
  error "the netlist lacks fakeram_256x64 or fakeregfile_128x64 instances"
}

set utilization $::env(FLOOR_UTILIZATION)
set aspect $::env(FLOOR_ASPECT)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set width [expr { sqrt($core_area * $aspect) }]

# Eight run-store macros and four channels of at least 30 um span the width.
# The height holds both macro rows and the staging stack with 14 um of rows
# below and above it.
set min_width [expr { 8 * $macro_width + 4 * 30.0 }]
set min_height [expr { 2 * $macro_height + 2 * $stage_height + 2 * 14.0 + 2.16 }]
set min_width [expr { max($min_width, $min_height * $aspect) }]
if { $width < $min_width } {
  puts "WARNING: outline widened from [format %.1f $width] to [format %.1f $min_width] um for the macro rows,\
    utilization will be below target"
  set width $min_width
}

# Rows are 0.27 um and M4 tracks 0.048 um, so heights snap to 2.16 um. Widths
# snap to 0.432 um, a common multiple of the site and the M5 pitch.
set x_grid 0.432
set y_grid 2.16
set width [expr { round($width / $x_grid) * $x_grid }]
set height [expr { round($width / $aspect / $y_grid) * $y_grid }]
set margin 2.16

set core_right [expr { $margin + $width }]
set core_top [expr { $margin + $height }]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr { $core_right + $margin }] [expr { $core_top + $margin }]]

puts [format "Floorplan: %d standard cells, %.1f um2 with %d flops at scan size" \
  $cell_count $cell_area $scan_flops]
puts [format "Floorplan: macros %.1f um2" $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (aspect %.3f), utilization %.1f%%" \
  $width $height [expr { $width / $height }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
puts "Floorplan: CORE_AREA $::env(CORE_AREA)"
puts "Floorplan: DIE_AREA $::env(DIE_AREA)"
