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


# CLOCK DELAYS
# Two kinds of register get their clock pin behind a short chain of buffers,
# fed from their own leaf and placed among them:
# - registers whose setup fails at the slow corner. On the eighth run the
#   worst of them, lane 1's list_held[12], is clocked 50 ps after the register
#   that launches into it (421.2 ps against 370.8 ps at SS), and sizing on the
#   routed database did not move it (runs/route-eighth.rst);
# - registers on port paths of clk whose clock comes more than ECO_PORT_EARLY
#   before the mean clock arrival, since sign-off holds them within 50 ps of
#   it.
# A failing register is delayed to ECO_SETUP_TARGET of slack, 15 ps unless
# set: on the third ECO run a target of 8 ps ended at -9.7 ps once routed. A
# register is delayed only as far as the setup slack of the paths it launches
# allows, less ECO_SKEW_MARGIN. Hold at its inputs gets worse by the same
# amount, and the repair session repairs it.
set setup_target 15.0
set skew_margin 8.0
set port_early 40.0
foreach {variable name} {ECO_SETUP_TARGET setup_target ECO_SKEW_MARGIN skew_margin ECO_PORT_EARLY port_early} {
  if { [info exists ::env($variable)] } {
    set $name $::env($variable)
  }
}
proc gju_eco_pin_slack { inst pins property } {
  set worst 1e9
  foreach name $pins {
    set iterm [$inst findITerm $name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/$name"] $property]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc gju_eco_by_x { a b } {
  return [expr { [lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0] }]
}
proc gju_eco_clock_arrival { inst } {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}
# Wanted delay by register.
set wanted {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0] {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if { $iterm eq "NULL" || $iterm eq "" } {
    continue
  }
  set inst [$iterm getInst]
  if { [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  dict set wanted [$inst getName] [expr { $setup_target - [get_property $path slack] }]
}
set setup_wanted [dict size $wanted]
# Port registers of clk: the endpoints of paths from its data inputs and the
# startpoints of paths to its outputs, leaving out inputs with paths to more
# than 64 registers (reset, scan and test controls).
set port_regs {}
proc gju_eco_add_register { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm ne "NULL" && $iterm ne "" && [[$iterm getInst] findITerm CLK] ne "NULL" } {
    dict set ::port_regs [[$iterm getInst] getName] 1
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if { [string match apb_* $name] || $name in {clk pclk} } {
    continue
  }
  set paths [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 65 -endpoint_path_count 1]
  if { [llength $paths] > 64 } {
    continue
  }
  foreach path $paths {
    gju_eco_add_register [get_property $path endpoint]
  }
}
foreach port [get_ports -filter "direction == output"] {
  if { [string match apb_* [get_full_name $port]] } {
    continue
  }
  foreach path [find_timing_paths -to $port -path_delay max -scenes slow -group_path_count 65 -endpoint_path_count 65] {
    gju_eco_add_register [get_property $path startpoint]
  }
}
# Port delays count from the mean clock arrival of all registers of clk, each
# register's latency midway between its early and late arrival, as the
# constraints' own measure gives it (at_mean_arrival in the port constraints).
# On the third ECO run the stage compared late arrivals with the port
# registers' own mean, found only a clock gate early, and left
# u_input.skid_rows[61] 54.4 ps before the mean that sign-off used.
lassign [::clock_arrival::measure clk] clock_name latencies means
set port_wanted 0
set port_late 0
set port_worst 0.0
foreach name [dict keys $port_regs] {
  set pin [get_pins "$name/CLK"]
  if { ![dict exists $latencies $pin] } {
    continue
  }
  set delay 0.0
  dict for {corner latency} [dict get $latencies $pin] {
    set offset [expr { ($latency - [dict get $means $corner]) * 1e12 }]
    set port_worst [expr { max($port_worst, abs($offset)) }]
    if { $offset < -$port_early } {
      set delay [expr { max($delay, -$offset - $port_early + $skew_margin) }]
    } elseif { $offset > $port_early } {
      incr port_late
      puts [format "ECO: %s is %.1f ps after the mean at %s" $name $offset $corner]
    }
  }
  if { $delay > 0 } {
    if { ![dict exists $wanted $name] || [dict get $wanted $name] < $delay } {
      dict set wanted $name $delay
    }
    incr port_wanted
  }
}
set port_mean [expr { [dict get $means slow] * 1e12 }]
# Allowed delay, and the groups by leaf net.
set groups {}
set refused 0
dict for {name delay} $wanted {
  set inst [$block findInst $name]
  set out_slack [gju_eco_pin_slack $inst {Q QN} slack_max]
  # Clock gates and other cells without a register output keep their clock.
  if { $out_slack > 1e8 } {
    puts "ECO: $name has no register output and keeps its clock"
    incr refused
    continue
  }
  set allowed [expr { $out_slack - $skew_margin }]
  set delay [expr { min($delay, $allowed) }]
  if { $delay < 5.0 } {
    puts [format "ECO: %s keeps its clock (%.1f ps allowed)" $name $allowed]
    incr refused
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend groups [$leaf getName] [list $inst $delay $allowed]
}
# Each leaf's registers are taken in groups of at most 8, in order along x,
# so that one stage drives a small cluster. A stage is a BUFx2 for up to 4
# registers and a BUFx4 above.
set skew_cells {}
set skew_report {}
set chunks {}
dict for {leaf members} $groups {
  set members [lsort -command gju_eco_by_x $members]
  for { set first 0 } { $first < [llength $members] } { incr first 8 } {
    lappend chunks $leaf [lrange $members $first [expr { $first + 7 }]]
  }
}
foreach {leaf members} $chunks {
  set target [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
  set limit [tcl::mathfunc::min {*}[lmap member $members { lindex $member 2 }]]
  set target [expr { min($target, $limit) }]
  set insts [lmap member $members { lindex $member 0 }]
  set stage_master [[ord::get_db] findMaster [expr { [llength $insts] > 4 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L" }]]
  set x [expr { round([tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 0 }]] / double([llength $insts])) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 1 }]] / double([llength $insts])) }]
  set before [gju_eco_clock_arrival [lindex $insts 0]]
  set net [$block findNet $leaf]
  set stages 0
  set gain 0.0
  while { $stages < 4 } {
    set stage [odb::dbInst_create $block $stage_master "clkdly_eco_[llength $skew_cells]"]
    set output [odb::dbNet_create $block "[$stage getName]_out"]
    $output setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    foreach inst $insts {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $output
    }
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    lappend skew_cells [$stage getName]
    set net $output
    incr stages
    set gain [expr { [gju_eco_clock_arrival [lindex $insts 0]] - $before }]
    # A further stage would take the group past its limit.
    if { $gain >= $target || $gain + $gain / $stages > $limit } {
      break
    }
  }
  lappend skew_report [format "%s: %d registers, %d stages, %.1f ps wanted, %.1f ps allowed, %.1f ps added" \
    $leaf [llength $insts] $stages $target $limit $gain]
}
set report [open $eco_report a]
puts $report "Clock delays: $setup_wanted registers failing setup, $port_wanted port registers more than $port_early ps\
  before the mean clock arrival of [format %.1f $port_mean] ps at slow ([dict size $port_regs] port registers,\
  farthest [format %.1f $port_worst] ps, $port_late more than $port_early ps after), $refused kept their clock,\
  [dict size $groups] leaves, [expr { [llength $chunks] / 2 }] groups, [llength $skew_cells] delay buffers"
foreach line $skew_report {
  puts $report "  $line"
}
close $report

# LEGALIZATION
# Only the new and moved buffers move, each with one free site on either side.
set moved {}
dict for {buffer twin} $clock_moved {
  lappend moved $buffer $twin
}
lappend moved {*}$skew_cells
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
