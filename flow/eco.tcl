source $::env(PROJECT_FLOW)/eco_load.tcl

# Slack, violating endpoints and electrical violators for every corner.
proc report_figures { stage } {
  set report [open $::eco_report a]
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
      puts $report [format "%-6s %-5s %-5s WNS %9.1f ps  failing endpoints %6d" $stage $corner $check $worst $failing]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set slew [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -scenes $corner
    set capacitance [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
    puts $report [format "%-6s %-5s slew violators %6d  capacitance violators %6d" $stage $corner $slew $capacitance]
  }
  close $report
}

# BEFORE
set report [open $eco_report a]
puts $report "Before: $::env(ECO_ODB), parasitics [dict values $spef_files]"
close $report
report_figures before

# Cells and the pins of every net before the repair. A net whose pins, or
# whose cells' masters, places or orientations differ afterwards loses its
# wiring and is routed again.
proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# On a routed database the resizer hands every change to the incremental
# global router, which must be started first. Without it the resizer crashes
# (addDirtyNet, signal 11). That router keeps a net's detailed wiring as its
# route, which reaches only some pins once a cell on the net is resized
# (RSZ-0074). The signal nets of every cell on a setup path within the margin
# below therefore lose their wiring before the repair, and are routed afresh.
# Their SPEF values stay until the repair changes them. Clock nets keep their wiring, since the
# repair changes no clock cell: on the eighth run 48 of the 397 violations
# that the router left were on rerouted core clock nets beside the rails.
# Setup is repaired to ECO_SETUP_MARGIN, 10 ps unless set. On the third ECO
# run the repair's own figure was 0.0 ps and the routed, extracted result
# -9.7 ps, on the head-array paths whose cells and clocks it had changed.
set setup_margin 10
if { [info exists ::env(ECO_SETUP_MARGIN)] } {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set setup_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  foreach pin [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $pin pin]]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
        dict set setup_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $setup_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -start_incremental

# The repair times the nets that it changes by their global routes. With no
# estimate of its own it fell back to wire load models (EST-0027) and, on gcd,
# expected -7.7 ps of setup where the routed result gave -28.5 ps. The estimate
# covers every net, so sign-off's parasitics are read over it again.
estimate_parasitics -global_routing
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}
report_figures estimate
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# Setup repair sizes and swaps pins only. Rebuffering found no global routes
# for its trees on a routed database (RSZ-0075 on every driver) and left the
# design worse than sizing alone.
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,vt_swap -verbose
# Hold is repaired to ECO_HOLD_MARGIN, 10 ps unless set. Routing every net
# again moves hold: on the eighth run a repair to +5.0 ps at FF came out at
# -0.43 ps after routing, on 3 endpoints.
set hold_margin 10
if { [info exists ::env(ECO_HOLD_MARGIN)] } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -verbose
# The repair's own figures: sign-off's parasitics on untouched nets, global
# route estimates on the changed ones.
report_figures repaired

# LEGALIZATION
# Every cell that the repair left alone is locked, so that only new and
# resized cells move and the untouched wiring stays valid. New and resized
# cells keep one site free on each side: on the seventh run's database, the
# router found no access point on two pins of untouched flops that a new
# cell abutted (DRT-1231), and stopped in its third iteration
# (runs/route-seventh.rst).
set locked {}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set padded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "ECO: $padded new or resized cells placed with one free site on each side"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
dict for {name pins} [net_pins] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set unwired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unwired
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
set removed [expr { [dict size $masters] + $added - [llength [$block getInsts]] }]
set report [open $eco_report a]
puts $report "Repair: $added cells added, $resized resized, $removed removed, $unwired nets to route"
close $report
global_route -end_incremental -allow_congestion

# DETAILED ROUTING
# Every signal and clock net loses its wiring and the router starts afresh from
# the guides: those of the global routing for untouched nets, kept in the
# database, and the incremental router's for the rest. On the eighth run's
# database, routing only the touched nets first stopped with DRT-1231 on an
# untouched row-store flop (lane 1, g_slot[3].row[50]/D), and the retry in the
# same session stayed at 397 violations for 56 iterations, most of them on
# M2 around the high-fanout select nets that had lost their wiring
# (runs/route-eighth.rst). The base database's own route from its guides ended
# clean in seven iterations.
set unwired_all 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired_all
  }
}
set report [open $eco_report a]
puts $report "Routing: all $unwired_all wired nets lose their wiring and are routed again from their guides"
close $report
set_thread_count $::env(NUM_CORES)
# As in the flow's routing step, the router stops after
# DETAILED_ROUTE_END_ITERATION iterations; the base route needed seven.
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $results/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $reports/eco_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
set violations [regexp -all -line {violation type} [read [set drc [open $reports/eco_drc.rpt]]]]
close $drc

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# The database goes out before extraction, which drops the router's patches.
if { $violations > 0 } {
  write_db $results/6_1_fill-failed.odb
  error "ECO: $violations routing violations remain ($reports/eco_drc.rpt)"
}
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# AFTER
# The after figures rest on OpenROAD's own extraction of the new routing,
# read at every corner, not on sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_1_fill.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_1_fill.spef
}
set report [open $eco_report a]
puts $report "After: $results/6_1_fill.odb, parasitics by extract_parasitics, $violations routing violations"
close $report
report_figures after
