set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

proc bus_bits { block name } {
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
      lappend bits $index
    }
  }
  if { [llength $bits] == 0 } {
    error "no port bits named $name"
  }
  set names {}
  foreach index [lsort -integer $bits] {
    lappend names "$name\[$index\]"
  }
  return $names
}

proc snap { value offset pitch } {
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

# SOUTH EDGE
set south [concat \
  [bus_bits $block res_data] res_valid res_ready res_last \
  [bus_bits $block probe_data] probe_valid probe_ready probe_last \
  [bus_bits $block dim_data] dim_valid dim_ready dim_last]

set south_first [expr { $core_left + 1.0 }]
set south_step [expr { ($core_right - 1.0 - $south_first) / ([llength $south] - 1) }]
set position $south_first
foreach name $south {
  set x [snap $position 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.288} -force_to_die_boundary
  set position [expr { $position + $south_step }]
}

# WEST EDGE
set ram_height 0.0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster fakeram_256x64]
  if { $master ne "NULL" } {
    set ram_height [expr { double([$master getHeight]) / $dbu }]
  }
}
if { $ram_height == 0.0 } {
  error "fakeram_256x64 is not in the loaded libraries"
}

set west [concat \
  apb_psel apb_penable apb_pwrite [bus_bits $block apb_paddr] [bus_bits $block apb_pwdata] \
  [bus_bits $block apb_prdata] apb_pready apb_pslverr \
  clk pclk rst_n presetn test_mode scan_en \
  [bus_bits $block scan_in] [bus_bits $block scan_out]]

set west_first [expr { $core_top - 2 * $ram_height - 2.0 }]
set west_step [expr { ($west_first - $core_bottom - 2.0) / ([llength $west] - 1) }]
set position $west_first
foreach name $west {
  set y [snap $position 0.012 0.048]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.288 0.024} -force_to_die_boundary
  set position [expr { $position - $west_step }]
}

# Every port must have been named above.
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "ports without a pin position: $missing"
}
puts "Pins: [llength $south] on the south edge, [llength $west] on the west edge"
