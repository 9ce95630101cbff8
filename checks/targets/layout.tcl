set output_path $::env(TARGETS_LAYOUT)
set output [open $output_path w]
puts $output "# written by checks/targets/layout.tcl"

proc microns { block value } {
  return [format %.3f [expr { double($value) / [$block getDbUnitsPerMicron] }]]
}

proc box_microns { block box } {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

# Taps, fillers and decaps carry no logic, so they are counted apart.
proc physical_only { master } {
  return [expr { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} \
    || [string match ENDCAP* [$master getType]] }]
}

proc open_block { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

proc write_utilization { output block stage } {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [microns $block [$master getWidth]] * [microns $block [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { ![physical_only $master] } {
      set cells [expr { $cells + $area }]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [microns $block [$core dx]] * [microns $block [$core dy]] }]
  puts $output [format "utilization %s %.3f %.3f %.3f" $stage $cells $macros $core_area]
}

# FLOORPLAN DATABASE
set floorplan_path $::env(TARGETS_FLOORPLAN_ODB)
if { [file exists $floorplan_path] } {
  puts $output "database floorplan $floorplan_path"
  set block [open_block $floorplan_path]
  write_utilization $output $block floorplan
  odb::dbDatabase_destroy [$block getDataBase]
} else {
  puts $output "missing floorplan $floorplan_path"
}

# FINAL DATABASE
set final_path $::env(TARGETS_ODB)
if { ![file exists $final_path] } {
  puts $output "missing final $final_path"
  puts $output "end"
  close $output
  exit 0
}
puts $output "database final $final_path"
set block [open_block $final_path]
write_utilization $output $block final
puts $output "die [box_microns $block [$block getDieArea]]"
puts $output "core [box_microns $block [$block getCoreArea]]"

# MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts $output "macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus]\
      [box_microns $block [$inst getBBox]]"
  }
}

# PINS
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    puts $output "pin [$bterm getName] none"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      puts $output "pin [$bterm getName] [[$box getTechLayer] getName] [box_microns $block $box]"
    }
  }
}

# CELLS BY THRESHOLD VOLTAGE
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set kind [expr { [physical_only $master] ? "physical" : "logic" }]
  set flavour other
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour
  dict incr counts "$kind $flavour"
}
dict for {key count} $counts {
  puts $output "cells $key $count"
}

# FLOPS AND LATCHES
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {DFF|^SDF} $master] } {
    puts $output "flop [$inst getName] $master"
  } elseif { [regexp {^D[HL]Lx} $master] } {
    puts $output "latch [$inst getName] $master"
  }
}

# ROUTED WIRES
# A path's points are its segment ends, and a via moves the decoder to the
# other layer at the same point, so a segment is two points in a row on one
# layer. Patches (RECT) and vias count separately, because a via also puts
# metal on the layers above and below it.
set decoder [odb::dbWireDecoder]
set lengths [dict create]
set patches [dict create]
set vias [dict create]
set needing [dict create signal 0 clock 0]
set without [dict create signal 0 clock 0]
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set kind [expr { $type eq "CLOCK" ? "clock" : "signal" }]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  dict incr needing $kind
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    dict incr without $kind
    continue
  }

  $decoder begin $wire
  set previous ""
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set previous ""
      continue
    }
    set layer [[$decoder getLayer] getName]
    if { $opcode == $::odb::dbWireDecoder_JUNCTION } {
      set previous [list $layer {*}[$decoder getPoint]]
      continue
    }
    if { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { $previous ne "" && [lindex $previous 0] eq $layer } {
        set length [expr { abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2]) }]
        dict incr lengths "$kind $layer" $length
      }
      set previous [list $layer $x $y]
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      dict incr patches "$kind $layer"
    } elseif { $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
      dict incr vias "$kind [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
      set previous [list $layer {*}[$decoder getPoint]]
    } elseif { $opcode == $::odb::dbWireDecoder_VIA } {
      set via [$decoder getVia]
      dict incr vias "$kind [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
      set previous [list $layer {*}[$decoder getPoint]]
    }
  }
}
foreach kind {signal clock} {
  puts $output "nets $kind [dict get $needing $kind] [dict get $without $kind]"
}
dict for {key length} $lengths {
  puts $output "wire $key [microns $block $length]"
}
dict for {key count} $patches {
  puts $output "patch $key $count"
}
dict for {key count} $vias {
  puts $output "via $key $count"
}

puts $output "end"
close $output
