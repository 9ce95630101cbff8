source $::env(PROJECT_FLOW)/eco_load.tcl
file delete $eco_report

# Middle of a pin's box in database units.
proc gju_eco_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# CLOCK LEAVES
# Sign-off holds clock pins to 60 ps of slew at TT. On these wire-bound leaves
# the slow corner reads about the same, so a leaf with a pin over
# ECO_CLOCK_SLEW there is split across its longer side. Each half gets a
# buffer of the leaf's master at its middle, both fed from the leaf's input.
set clock_limit 55.0
if { [info exists ::env(ECO_CLOCK_SLEW)] } {
  set clock_limit $::env(ECO_CLOCK_SLEW)
}
set slow_leaves {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  if { [get_property $pin slew_max] > $clock_limit } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_leaves [$net getName] $net
  }
}
set clock_moved {}
global_route -start_incremental
dict for {name net} $slow_leaves {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      set center [gju_eco_center $iterm]
      lappend sinks [list $iterm {*}$center]
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 4 } {
    puts "ECO: clock net $name left as it is"
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sinks [lsort -real -index $axis $sinks]
  set half [expr { [llength $sinks] / 2 }]
  set first [lrange $sinks 0 [expr { $half - 1 }]]
  set second [lrange $sinks $half end]

  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set twin_name "clkbuf_eco_[dict size $clock_moved]"
  set twin [odb::dbInst_create $block [$buffer getMaster] $twin_name]
  set twin_net [odb::dbNet_create $block "${twin_name}_out"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  foreach sink $second {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach {inst group} [list $buffer $first $twin $second] {
    set x [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  dict set clock_moved [$buffer getName] $twin_name
  puts "ECO: clock net $name split, [llength $first] and [llength $second] sinks"
}
set report [open $eco_report a]
puts $report "Clock: [dict size $slow_leaves] leaf nets with a clock pin over $clock_limit ps at the slow corner,\
  [dict size $clock_moved] split"
close $report


# LEGALIZATION
# Only the new and moved buffers move, each with one free site on either side.
set moved {}
dict for {buffer twin} $clock_moved {
  lappend moved $buffer $twin
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [lsearch -exact $moved [$inst getName]] >= 0 } {
    dpl::set_padding_inst $inst 1 1
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of every moved buffer lose their wiring and take new names, so that
# sign-off's SPEF, which holds their old pins, does not apply to them.
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    if { ![string match *_eco [$net getName]] && ![string match clkbuf_eco_* [$net getName]] } {
      $net rename "[$net getName]_eco"
    }
  }
}
global_route -end_incremental -allow_congestion
write_db $results/6_0_clock.odb
