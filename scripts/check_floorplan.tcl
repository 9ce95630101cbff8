set utilization_target 52.0
set utilization_tolerance 1.0
set aspect_target 1.5
set aspect_tolerance 0.01
set halo 1.08
set channel_min 20.0

set placed_path $::env(FLOW_ODB)
set floorplan_path [file join [file dirname $placed_path] 2_floorplan.odb]
set config_path flow/config.mk
set failures 0

proc check { name ok detail } {
  global failures
  if { $ok } {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc load { path } {
  if { ![file exists $path] } {
    puts "FAIL  database $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc box_area { block box } {
  return [expr { [microns $block [$box dx]] * [microns $block [$box dy]] }]
}

proc utilization { block } {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set used [expr { $used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]] }]
  }
  return [expr { 100.0 * $used / [box_area $block [$block getCoreArea]] }]
}

# UTILIZATION AND OUTLINE
set start [load $floorplan_path]
set start_utilization [utilization $start]
check "starting utilization" \
  [expr { abs($start_utilization - $utilization_target) <= $utilization_tolerance }] \
  [format "%.2f%% against %.1f%% +/- %.1f" $start_utilization $utilization_target $utilization_tolerance]

set block [load $placed_path]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [microns $block [$core dx]]
set height [microns $block [$core dy]]
check "aspect" [expr { abs($width / $height - $aspect_target) <= $aspect_tolerance }] \
  [format "core %.3f x %.3f um, width/height %.4f" $width $height [expr { $width / $height }]]
puts [format "INFO  placed utilization %.2f%%" [utilization $block]]

# MACROS
set rams {}
set stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeram_256x64" } {
    lappend rams $inst
  } elseif { $master eq "fakeregfile_128x64" } {
    lappend stages $inst
  }
}
check "macro count" [expr { [llength $rams] == 16 && [llength $stages] == 2 }] \
  "[llength $rams] run-store, [llength $stages] staging"

set ram_bottom [$core yMax]
foreach inst $rams {
  set ram_bottom [expr { min($ram_bottom, [[$inst getBBox] yMin]) }]
}

foreach inst [concat $rams $stages] {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { [regexp {g_ram_a\\?\[(\d+)\\?\]} $name -> index] } {
    set want [expr { $index % 2 ? "R0" : "MY" }]
    set top_ok [expr { [$box yMax] == [$core yMax] }]
    check "orientation $name" [expr { $orient eq $want && $top_ok }] \
      "$orient, top [format %.3f [microns $block [$box yMax]]] (want $want against the north edge)"
  } elseif { [regexp {g_ram_b\\?\[(\d+)\\?\]} $name -> index] } {
    set want [expr { $index < 4 ? "MY" : "R0" }]
    check "orientation $name" [expr { $orient eq $want }] "$orient (want $want)"
  } elseif { [regexp {g_stage} $name] } {
    check "orientation $name" [expr { $orient eq "R0" }] "$orient (want R0, pins west)"
  } else {
    check "macro name $name" 0 "not a known bank"
    continue
  }
  if { $inst in $rams } {
    # Pins face a channel: no macro within channel_min on the pin side.
    set pin_x [expr { $orient eq "MY" ? [$box xMax] : [$box xMin] }]
    set facing {}
    foreach other $rams {
      set obox [$other getBBox]
      if { $other eq $inst || [$obox yMin] != [$box yMin] } {
        continue
      }
      set gap [expr { $orient eq "MY" ? [$obox xMin] - $pin_x : $pin_x - [$obox xMax] }]
      if { $gap >= 0 && [microns $block $gap] < $channel_min } {
        lappend facing [$other getName]
      }
    }
    set edge_ok [expr { $pin_x != [$core xMin] && $pin_x != [$core xMax] }]
    if { [llength $facing] > 0 } {
      set detail "pins face $facing"
    } elseif { !$edge_ok } {
      set detail "pins face the core edge"
    } else {
      set detail "pins face an open channel"
    }
    check "channel $name" [expr { [llength $facing] == 0 && $edge_ok }] $detail
  }
}

# KEEP-OUTS
# No standard cell other than a tap may come within the halo of a macro.
set halo_dbu [expr { round($halo * [$block getDbUnitsPerMicron]) }]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro [concat $rams $stages] {
    set mbox [$macro getBBox]
    if { [$box xMax] > [$mbox xMin] - $halo_dbu && [$box xMin] < [$mbox xMax] + $halo_dbu \
      && [$box yMax] > [$mbox yMin] - $halo_dbu && [$box yMin] < [$mbox yMax] + $halo_dbu } {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
# A global placement is not legal yet, so there the keep-out is held by the rows instead: no row may reach into
# the halo, which keeps every cell out once it is legalized.
if { [info exists ::env(FLOW_GLOBAL)] } {
  set reaching {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro [concat $rams $stages] {
      set mbox [$macro getBBox]
      if { [$box xMax] > [$mbox xMin] - $halo_dbu && [$box xMin] < [$mbox xMax] + $halo_dbu \
        && [$box yMax] > [$mbox yMin] - $halo_dbu && [$box yMin] < [$mbox yMax] + $halo_dbu } {
        lappend reaching "[$row getName] at [$macro getName]"
      }
    }
  }
  check "macro keep-outs" [expr { [llength $reaching] == 0 }] \
    "[llength $reaching] rows within $halo um of a macro [lrange $reaching 0 4]"
} else {
  check "macro keep-outs" [expr { [llength $intruders] == 0 }] \
    "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"
}

# PINS
proc bus { block name } {
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
      lappend bits $index
    }
  }
  set names {}
  foreach index [lsort -integer $bits] {
    lappend names "$name\[$index\]"
  }
  return $names
}

set south [concat [bus $block res_data] res_valid res_ready res_last \
  [bus $block probe_data] probe_valid probe_ready probe_last \
  [bus $block dim_data] dim_valid dim_ready dim_last]
set west [concat apb_psel apb_penable apb_pwrite [bus $block apb_paddr] [bus $block apb_pwdata] \
  [bus $block apb_prdata] apb_pready apb_pslverr clk pclk rst_n presetn test_mode scan_en \
  [bus $block scan_in] [bus $block scan_out]]
check "pin lists" [expr { [llength $south] == 649 && [llength $west] == 119 }] \
  "[llength $south] south, [llength $west] west"

set previous -1
set misplaced {}
set disorder {}
set bad_layer {}
foreach name $south {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [$box yMin] != [$die yMin] } {
    lappend misplaced $name
  }
  if { [$box xMin] <= $previous } {
    lappend disorder $name
  }
  if { $layer ni {M4 M5 M6 M7} } {
    lappend bad_layer "$name $layer"
  }
  set previous [$box xMin]
}
check "south edge" [expr { [llength $misplaced] == 0 }] "[llength $misplaced] pins off the south edge [lrange $misplaced 0 4]"
check "south order" [expr { [llength $disorder] == 0 }] "[llength $disorder] pins out of order [lrange $disorder 0 4]"
foreach name $west {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] != [$die xMin] || [$box yMax] > $ram_bottom } {
    lappend misplaced $name
  }
  if { $layer ni {M4 M5 M6 M7} } {
    lappend bad_layer "$name $layer"
  }
}
check "west edge" [expr { [llength $misplaced] == 0 }] \
  "[llength $misplaced] pins off the west edge below the macro rows [lrange $misplaced 0 4]"
check "pin layers" [expr { [llength $bad_layer] == 0 }] "[llength $bad_layer] signal pins outside M4 to M7 [lrange $bad_layer 0 4]"

# LAYERS
set settings [open $config_path]
set text [read $settings]
close $settings
set min_ok [regexp -line {^export MIN_ROUTING_LAYER\s*=\s*M2\s*$} $text]
set max_ok [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $text]
check "routing layers" [expr { $min_ok && $max_ok }] "flow settings give M2 to M7"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if { $layer ne "NULL" && [$layer getName] in {M8 M9 Pad} } {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] in {M8 M9 Pad} } {
        lappend high "[$bterm getName] pin"
      }
    }
  }
}
check "nothing above M7" [expr { [llength $high] == 0 }] "[llength $high] shapes on M8 or M9 [lrange $high 0 4]"

# SCAN FLOPS
set plain {}
set scan 0
set loose_enable {}
set scan_enable [[$block findBTerm scan_en] getNet]
proc reaches_port { iterm port_net } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return 0
    }
    if { $net eq $port_net } {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF} $master] } {
    lappend plain "[$inst getName] ($master)"
  } elseif { [regexp {^SDF} $master] } {
    incr scan
    if { ![reaches_port [$inst findITerm SE] $scan_enable] } {
      lappend loose_enable [$inst getName]
    }
  }
}
check "scan flops" [expr { [llength $plain] == 0 && $scan > 0 }] \
  "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
check "scan enable" [expr { [llength $loose_enable] == 0 }] \
  "[llength $loose_enable] scan flops whose SE does not reach scan_en [lrange $loose_enable 0 4]"

if { $failures > 0 } {
  puts "check-floorplan: $failures failed"
  exit 1
}
puts "check-floorplan: all passed"
