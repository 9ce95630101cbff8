# AFTER THE CLOCK TREE
# Sourced by the flow's clock tree step once the tree is built and legalized.
# The SRAM clock buffers go on the tree, the SDC is read again so that port
# budgets follow the tree, and timing is repaired at both corners.

# gju_scan::clock_root comes from the scan stitching before the tree, in
# the same session.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval gju_clock {
  # How far ahead of its interface registers an SRAM clock pin is fed, and
  # the radius in which flops count as its interface registers.
  variable lead_ps 50.0
  variable radius_um 30.0
  # A tree net further than this from the pin is not a candidate.
  variable reach_um 60.0
  # Cost of distance against arrival error, in ps per um.
  variable ps_per_um 0.5
  # The delay of an SRAM clock pin's own buffer at the slow corner, which
  # comes off the target.
  variable buffer_ps 20.0
}

proc gju_clock::point { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc gju_clock::ungated { iterm } {
  # True when the net on this input reaches the clk port through buffers only.
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq "NULL" } {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] eq "clk" }]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc gju_clock::hang_macros { } {
  variable lead_ps
  variable radius_um
  variable reach_um
  variable ps_per_um
  variable buffer_ps
  set block [ord::get_db_block]

  # Register clock pins on the core clock, with their arrival.
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [gju_scan::clock_root $iterm] ne "clk" } {
      continue
    }
    lassign [point $iterm] x y
    lappend sinks [list $x $y [get_property $pin arrival_max_rise]]
  }

  # Tree nets reached from the clk port through buffers only.
  set taps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] || ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set input [$inst findITerm A]
    if { ![ungated $input] } {
      continue
    }
    set output [$inst findITerm Y]
    lassign [point $output] x y
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    lappend taps [list $x $y [get_property $pin arrival_max_rise] [$output getNet] [$inst getName]]
  }
  puts "Clock: [llength $sinks] core clock sinks, [llength $taps] ungated tree buffers"

  set report {}
  foreach entry $::gju_macro_clock_pins {
    lassign $entry inst_name pin_name buffer_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [point $iterm] px py
    set count 0
    set sum 0.0
    foreach sink $sinks {
      lassign $sink x y arrival
      if { hypot($x - $px, $y - $py) <= $radius_um } {
        incr count
        set sum [expr { $sum + $arrival }]
      }
    }
    if { $count == 0 } {
      error "Clock: no interface registers within $radius_um um of $inst_name/$pin_name"
    }
    set mean [expr { $sum / $count }]
    set target [expr { $mean - $lead_ps - $buffer_ps }]
    set best ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap x y arrival net name
      set distance [expr { hypot($x - $px, $y - $py) }]
      if { $distance > $reach_um } {
        continue
      }
      set cost [expr { abs($arrival - $target) + $ps_per_um * $distance }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $tap
      }
    }
    if { $best eq "" } {
      error "Clock: no tree buffer within $reach_um um of $inst_name/$pin_name"
    }
    lassign $best x y arrival net name
    set buffer [$block findInst [lindex $entry 2]]
    [$buffer findITerm A] connect $net
    lappend report [format "%-40s %-5s registers %4d at %6.1f ps, fed from %s at %6.1f ps, %5.1f um away" \
      $inst_name $pin_name $count $mean $name $arrival [expr { hypot($x - $px, $y - $py) }]]
  }
  foreach line $report {
    puts "Clock: $line"
  }
}

gju_clock::hang_macros
global_connect

# APB CLOCK DELAY
# In the shift mode both clocks come from one tester source and are timed as
# one system, so the APB handshake's paths between the two domains need the
# pclk tree to reach its registers when the core tree reaches the register
# file. The pclk tree is shallow, so a chain of buffers at its root makes up
# the difference at the slow corner.
proc gju_clock::arrivals { clock pattern } {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [gju_scan::clock_root $iterm] ne $clock || ![string match $pattern [[$iterm getInst] getName]] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "Clock: no $clock registers match $pattern"
  }
  return [list $count [expr { $sum / $count }]]
}

proc gju_clock::delay_pclk { } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm pclk] getNet]
  set sinks [$port_net getITerms]
  if { [llength $sinks] != 1 } {
    error "Clock: pclk drives [llength $sinks] pins, expected its tree's root buffer"
  }
  set root [[lindex $sinks 0] getInst]
  lassign [$root getLocation] x y
  lassign [arrivals clk u_regfile.*] core_count target
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set stages 0
  while { 1 } {
    lassign [arrivals pclk *] count mean
    puts [format "Clock: pclk registers at %.1f ps with %d delay stages, register file's %d core registers at %.1f ps" \
      $mean $stages $core_count $target]
    if { $mean >= $target - 10.0 || $stages >= 40 } {
      break
    }
    # Each stage goes between the port's net and the tree's root buffer.
    set input [$root findITerm A]
    set net [$input getNet]
    set stage [odb::dbInst_create $block $master "pclk_delay_$stages"]
    set output [odb::dbNet_create $block "pclk_delay_${stages}_out"]
    $input disconnect
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    $input connect $output
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set root $stage
    estimate_parasitics -placement
    incr stages
  }
  if { $mean < $target - 10.0 } {
    error "Clock: pclk still [format %.1f [expr { $target - $mean }]] ps ahead after $stages stages"
  }
}

gju_clock::delay_pclk
global_connect


# The SDC again, now that the tree is built: port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Repair stops after a bounded number of moves. A few lane paths miss by the
# same 40 ps with ideal clocks, and an unbounded pass spends its time on them.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_iterations 400 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
