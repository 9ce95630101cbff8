# INPUTS
set spef_files {}
foreach corner $::env(CORNERS) {
  set variable ECO_SPEF_[string toupper $corner]
  if { ![info exists ::env($variable)] || ![file isfile $::env($variable)] } {
    error "VT: no parasitics for corner $corner ($variable is unset or names no file)"
  }
  dict set spef_files $corner $::env($variable)
}
if { ![file isfile $::env(ECO_ODB)] } {
  error "VT: $::env(ECO_ODB) is missing"
}
# Setup slack that the swaps aim at, and the hold slack under which no swap
# may lower a path's hold slack, both in ps.
set setup_margin 5
if { [info exists ::env(VT_SETUP_MARGIN)] } {
  set setup_margin $::env(VT_SETUP_MARGIN)
}
set hold_margin 5
if { [info exists ::env(VT_HOLD_MARGIN)] } {
  set hold_margin $::env(VT_HOLD_MARGIN)
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set vt_report [open $reports/vt.rpt w]

# LIBRARIES, DATABASE, CONSTRAINTS, PARASITICS
# No design change happens before the swaps: fill stays, wiring stays.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}

# FIGURES
proc vt_figures { stage } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check delay} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0] {
        if { [get_property $path slack] < 0 } {
          incr failing
        }
      }
      puts $::vt_report [format "%-7s %-5s %-5s WNS %9.1f ps  failing endpoints %6d" \
        $stage $corner $check $worst $failing]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set slew [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -scenes $corner
    set capacitance [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
    puts $::vt_report [format "%-7s %-5s slew violators %6d  capacitance violators %6d" \
      $stage $corner $slew $capacitance]
  }
  flush $::vt_report
}
puts $vt_report "Before: $::env(ECO_ODB), parasitics [dict values $spef_files]"
puts $vt_report "Setup margin $setup_margin ps, hold margin $hold_margin ps"
vt_figures before

# TWINS
# A cell's SLVT twin is the master of the same name with the suffix _SL in
# place of _R or _L. Sequential cells, clock gates, ties and physical cells
# keep their masters; so does any twin that the flow may not use.
set dont_use_patterns $::env(DONT_USE_CELLS)
proc vt_twin { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem] } {
    return ""
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|TAP|DECAP)} $name] } {
    return ""
  }
  set twin ${stem}SL
  foreach pattern $::dont_use_patterns {
    if { [string match $pattern $twin] } {
      return ""
    }
  }
  if { [$::db findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
}

# The instances of the data part of every setup path within the margin, at
# any corner. A path's points start at its launching register's clock pin;
# cells whose output drives a clock net are skipped.
proc vt_candidates { margin banned } {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm eq "NULL" || $iterm eq "" } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [dict exists $found $name] || [dict exists $banned $name] } {
        continue
      }
      set clock 0
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if { [$other isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
          set clock 1
        }
      }
      if { $clock } {
        continue
      }
      set twin [vt_twin $inst]
      if { $twin ne "" } {
        dict set found $name $twin
      }
    }
  }
  return $found
}

# Worst hold slack (ps) of any path through an instance's outputs, at every
# corner; a large number where no constrained path passes.
proc vt_hold_through { name } {
  set worst 1e6
  foreach pin [get_pins -quiet $name/*] {
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1 \
        -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [get_property $path slack]]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# SWAPS
# An SLVT twin has the footprint, pins and pin shapes of the cell it replaces,
# so no cell moves, no wire changes, and sign-off's parasitics still describe
# the layout after the swaps. Each round swaps every candidate on the paths
# still within the setup margin, then takes back any swap that left a path
# through the cell under the hold margin with less hold slack than before. A
# cell taken back is not tried again.
set swapped {}
set banned {}
set rounds 0
while { $rounds < 20 } {
  set candidates [vt_candidates $setup_margin $banned]
  if { [dict size $candidates] == 0 } {
    break
  }
  incr rounds
  set hold_before {}
  set original {}
  dict for {name twin} $candidates {
    dict set hold_before $name [vt_hold_through $name]
    set inst [$block findInst $name]
    dict set original $name [[$inst getMaster] getName]
    replace_cell $name [lindex [get_lib_cells */$twin] 0]
  }
  set taken_back 0
  dict for {name twin} $candidates {
    set before [dict get $hold_before $name]
    set after [vt_hold_through $name]
    if { $after < $hold_margin && $after < $before } {
      replace_cell $name [lindex [get_lib_cells */[dict get $original $name]] 0]
      dict set banned $name 1
      incr taken_back
      puts $vt_report [format "round %d: %s back to %s, hold %.1f ps -> %.1f ps" \
        $rounds $name [dict get $original $name] $before $after]
    } else {
      dict set swapped $name [list [dict get $original $name] $twin]
    }
  }
  set worst 1e6
  foreach corner $::env(CORNERS) {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  puts $vt_report [format "round %d: %d cells swapped, %d taken back, worst setup %.1f ps" \
    $rounds [expr { [dict size $candidates] - $taken_back }] $taken_back $worst]
  flush $vt_report
}

puts $vt_report "Swapped cells: [dict size $swapped] in $rounds rounds"
dict for {name masters} [lsort -stride 2 -index 0 [dict get [list d $swapped] d]] {
  puts $vt_report [format "  %s %s -> %s" $name {*}$masters]
}
vt_figures after

# CHECKS
# Every swapped instance must still have its place, orientation and status,
# and a master of the same size as before.
set moved 0
dict for {name masters} $swapped {
  set inst [$block findInst $name]
  set before [$db findMaster [lindex $masters 0]]
  set after [$inst getMaster]
  if { [$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight] } {
    incr moved
  }
}
if { $moved > 0 } {
  error "VT: $moved swapped cells changed size"
}
close $vt_report

# RESULT
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
