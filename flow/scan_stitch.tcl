# SCAN STITCHING
# gju_scan::stitch runs before the clock tree, on the placed database. Every
# scan flop goes into one of 16 chains, stitched by location and clock net:
#  - The core-clock flops are sorted bottom to top and cut into 16 horizontal
#    bands of equal length. Inside a band, flops behind one clock gate follow
#    each other, so that a hop rarely crosses from one gated subtree to
#    another, where the skew is largest. The gated nets are visited in
#    columns by their centers, up one column and down the next, eastward
#    through the band's southern half and back westward through its northern
#    half, and the flops of each net in the same way. Both ends of a chain
#    are then near the west edge, where its ports are.
#  - The 51 APB-clock flops lead the chain of the band that holds them. A
#    low-level lockup latch on the APB clock follows them, ahead of the first
#    core flop, so that the core flop's clock may arrive after the APB flop's.
#  - A synchronizer's second stage always follows its first stage, so no
#    chain ends on a first stage and no first stage drives any other flop.
#  - The port budgets count from the mean clock arrival at the registers, and
#    a flop behind a clock gate arrives well after it. Each chain therefore
#    starts and ends on a flop whose clock pin reaches its clock port through
#    buffers only. The nearest such flop to each end of the band order
#    trades places with the flop there. It may come from another band, since
#    some bands hold no ungated flop near their west end, and the trade keeps
#    the chain lengths.
# Chain i runs from scan_in[i] to scan_out[i]. SDFH has only QN, so each flop
# inverts the shifted data; the shift test counts the inversions.
# The chain order is written to $::env(SCAN_CHAINS_FILE), one line per chain
# element: chain, position, clock, instance.

namespace eval gju_scan {
  variable chain_count 16
  variable column_width 2.16
  variable latch_master DLLx1_ASAP7_75t_L
}

proc gju_scan::clock_root { iterm { buffers_only 0 } } {
  # Follows a clock pin's net back through buffers, inverters and clock gates
  # to the port that drives it. With buffers_only, any other cell on the way
  # gives no port.
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
        break
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { $buffers_only && ![string match BUF* [[$inst getMaster] getName]] } {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input ne "NULL" } {
        set next [$input getNet]
        break
      }
    }
    if { $next eq "" } {
      return ""
    }
    set net $next
  }
  return ""
}

proc gju_scan::center { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc gju_scan::on_path { from_x from_y to_x to_y along } {
  # The point at distance along on the L-shaped path that runs in x first.
  set run_x [expr { abs($to_x - $from_x) }]
  if { $along <= $run_x } {
    return [list [expr { round($from_x + ($to_x > $from_x ? 1 : -1) * $along) }] $from_y]
  }
  return [list $to_x [expr { round($from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run_x)) }]]
}

proc gju_scan::serpentine { units column_width } {
  # Columns west to east, alternately upward and downward.
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr { int(floor($x / $column_width)) }]
    set key [expr { $column % 2 == 0 ? $y : -$y }]
    lappend keyed [list $column $key $unit]
  }
  # lsort is a merge sort, so the second sort keeps the first order inside a column.
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted { lindex $entry 2 }]
}

proc gju_scan::order_columns { units column_width } {
  # units: list of {x y names clock_net}. Flops on one clock net follow each
  # other in a serpentine of their own, and the nets are visited in a
  # serpentine of their centers.
  array set members {}
  foreach unit $units {
    lappend members([lindex $unit 3]) $unit
  }
  set centers {}
  foreach net [array names members] {
    set count [llength $members($net)]
    set x [expr { [tcl::mathop::+ 0.0 {*}[lmap unit $members($net) { lindex $unit 0 }]] / $count }]
    set y [expr { [tcl::mathop::+ 0.0 {*}[lmap unit $members($net) { lindex $unit 1 }]] / $count }]
    lappend centers [list $x $y $net]
  }
  set ordered {}
  foreach center [serpentine $centers $column_width] {
    lappend ordered {*}[serpentine $members([lindex $center 2]) $column_width]
  }
  return $ordered
}

proc gju_scan::nearest_ungated { orders unit root taken } {
  # Returns the order and index of the unit nearest to unit that has as many
  # flops, all on the ungated clock of port root, and is not in taken.
  set block [ord::get_db_block]
  lassign $unit from_x from_y names
  set best {}
  set best_distance 0.0
  set order_index 0
  foreach order $orders {
    set index 0
    foreach other $order {
      lassign $other x y other_names
      set distance [expr { abs($x - $from_x) + abs($y - $from_y) }]
      if { ($best eq "" || $distance < $best_distance) && [llength $other_names] == [llength $names]
           && [lsearch -exact $taken $other_names] < 0 } {
        set ungated 1
        foreach name $other_names {
          set iterm [[$block findInst $name] findITerm CLK]
          set net [[$iterm getNet] getName]
          if { ![info exists root_of($net)] } {
            set root_of($net) [clock_root $iterm 1]
          }
          if { $root_of($net) ne $root } {
            set ungated 0
          }
        }
        if { $ungated } {
          set best [list $order_index $index]
          set best_distance $distance
        }
      }
      incr index
    }
    incr order_index
  }
  if { $best eq "" } {
    error "Scan: no flop on the ungated $root near $names"
  }
  return $best
}

proc gju_scan::stitch { } {
  variable chain_count
  variable column_width
  variable latch_master
  set block [ord::get_db_block]
  set db [ord::get_db]

  # FLOPS BY CLOCK
  set core {}
  set apb {}
  set unknown {}
  array set by_name {}
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    set by_name([$inst getName]) $inst
    switch -- $root {
      clk { lappend core $inst }
      pclk { lappend apb $inst }
      default { lappend unknown "[$inst getName] ($root)" }
    }
  }
  if { [llength $unknown] > 0 } {
    error "Scan: [llength $unknown] flops with no clock port: [lrange $unknown 0 9]"
  }
  set total [expr { [llength $core] + [llength $apb] }]
  puts "Scan: $total scan flops, [llength $core] on clk and [llength $apb] on pclk"

  # SYNCHRONIZER PAIRS
  # The second stage rides with its first stage as one unit.
  array set second_of {}
  array set is_second {}
  foreach name [array names by_name] {
    if { [regexp {^(.*)\.first_stage\$_DFF_P_$} $name -> prefix] } {
      set partner "$prefix.q\$_DFF_P_"
      if { ![info exists by_name($partner)] } {
        error "Scan: synchronizer $name has no second stage $partner"
      }
      set second_of($name) $partner
      set is_second($partner) 1
    }
  }
  puts "Scan: [array size second_of] synchronizer pairs kept together"

  proc units_of { insts second_ref is_second_ref } {
    upvar $second_ref second_of
    upvar $is_second_ref is_second
    set units {}
    foreach inst $insts {
      set name [$inst getName]
      if { [info exists is_second($name)] } {
        continue
      }
      lassign [gju_scan::center $inst] x y
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set names [list $name]
      if { [info exists second_of($name)] } {
        lappend names $second_of($name)
      }
      lappend units [list $x $y $names $leaf]
    }
    return $units
  }
  set core_units [units_of $core second_of is_second]
  set apb_units [units_of $apb second_of is_second]

  # CHAIN LENGTHS
  set base [expr { $total / $chain_count }]
  set extra [expr { $total % $chain_count }]
  set lengths {}
  for { set i 0 } { $i < $chain_count } { incr i } {
    lappend lengths [expr { $base + ($i < $extra ? 1 : 0) }]
  }

  # The APB flops join the band that holds their mean height.
  set apb_y 0.0
  foreach unit $apb_units {
    set apb_y [expr { $apb_y + [lindex $unit 1] }]
  }
  set apb_y [expr { $apb_y / max(1, [llength $apb_units]) }]
  set sorted [lsort -real -index 1 [lsort -real -index 0 $core_units]]
  set seen 0
  set apb_chain [expr { $chain_count - 1 }]
  set limit 0
  for { set i 0 } { $i < $chain_count } { incr i } {
    incr limit [lindex $lengths $i]
    set index [expr { min($limit, [llength $sorted]) - 1 }]
    if { [lindex $sorted $index 1] >= $apb_y } {
      set apb_chain $i
      break
    }
  }

  # BANDS
  set chains {}
  set position 0
  for { set i 0 } { $i < $chain_count } { incr i } {
    set want [lindex $lengths $i]
    if { $i == $apb_chain } {
      incr want -[llength $apb]
    }
    set band {}
    set count 0
    while { $count < $want && $position < [llength $sorted] } {
      set unit [lindex $sorted $position]
      lappend band $unit
      incr count [llength [lindex $unit 2]]
      incr position
    }
    if { $i == $chain_count - 1 } {
      while { $position < [llength $sorted] } {
        lappend band [lindex $sorted $position]
        incr position
      }
    }
    lappend chains $band
  }

  # BAND ORDER
  set orders {}
  foreach band $chains {
    # The band is crossed eastward in its southern half and back westward in
    # its northern half, so that both ends of the chain are near the west
    # edge, where its ports are. The flops behind one clock net stay in one
    # half: the nets are taken by their mean height from the south until half
    # of the band's flops are in.
    array unset group_sum
    array unset group_count
    foreach unit $band {
      set net [lindex $unit 3]
      if { ![info exists group_sum($net)] } {
        set group_sum($net) 0.0
        set group_count($net) 0
      }
      set group_sum($net) [expr { $group_sum($net) + [lindex $unit 1] }]
      incr group_count($net)
    }
    set groups [lsort -real -index 1 [lmap net [array names group_sum] {
      list $net [expr { $group_sum($net) / $group_count($net) }]
    }]]
    array unset in_south
    set taken 0
    foreach group $groups {
      set net [lindex $group 0]
      if { $taken > 0 && $taken + $group_count($net) / 2 > [llength $band] / 2 } {
        break
      }
      set in_south($net) 1
      incr taken $group_count($net)
    }
    set south {}
    set north {}
    foreach unit $band {
      if { [info exists in_south([lindex $unit 3])] } {
        lappend south $unit
      } else {
        lappend north $unit
      }
    }

    # A band behind one clock net alone is split by the height of each flop.
    if { [llength $north] == 0 } {
      set heights [lsort -real [lmap unit $band { lindex $unit 1 }]]
      set middle [lindex $heights [expr { [llength $heights] / 2 }]]
      set south {}
      set north {}
      foreach unit $band {
        if { [lindex $unit 1] < $middle } {
          lappend south $unit
        } else {
          lappend north $unit
        }
      }
    }
    set ordered [concat [order_columns $south $column_width] [lreverse [order_columns $north $column_width]]]
    lappend orders $ordered
  }

  # PORT REGISTERS
  # The APB chain's first core flop follows the latch and is no port register.
  set apb_order [order_columns $apb_units $column_width]
  lassign [nearest_ungated [list $apb_order] [lindex $apb_order 0] pclk {}] order index
  set chosen [lindex $apb_order $index]
  lset apb_order $index [lindex $apb_order 0]
  lset apb_order 0 $chosen
  set taken {}
  for { set i 0 } { $i < $chain_count } { incr i } {
    foreach end {0 end} {
      if { $i == $apb_chain && $end eq "0" } {
        continue
      }
      set unit [lindex $orders $i $end]
      lassign [nearest_ungated $orders $unit clk $taken] order index
      set chosen [lindex $orders $order $index]
      lset orders $order $index $unit
      lset orders $i $end $chosen
      lappend taken [lindex $chosen 2]
    }
  }

  # STITCHING
  set latch_lib_master [$db findMaster $latch_master]
  if { $latch_lib_master eq "NULL" } {
    error "Scan: lockup latch $latch_master is not in the libraries"
  }
  set ground [$block findNet VSS]
  set out [open $::env(SCAN_CHAINS_FILE) w]
  set lengths_made {}
  set dbu [$block getDbUnitsPerMicron]
  set repeater_pitch 100.0
  set repeater_master [$db findMaster BUFx4_ASAP7_75t_L]
  set repeaters 0
  for { set i 0 } { $i < $chain_count } { incr i } {
    set elements {}
    if { $i == $apb_chain } {
      foreach unit $apb_order {
        foreach name [lindex $unit 2] {
          lappend elements [list pclk $by_name($name)]
        }
      }
      lappend elements [list latch ""]
    }
    foreach unit [lindex $orders $i] {
      foreach name [lindex $unit 2] {
        lappend elements [list clk $by_name($name)]
      }
    }

    set scan_in [$block findBTerm "scan_in\[$i\]"]
    set scan_out [$block findBTerm "scan_out\[$i\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      error "Scan: no port scan_in\[$i\] or scan_out\[$i\]"
    }
    # An input buffer at the port drives the chain, on a net of its own.
    set port_net [$scan_in getNet]
    if { $port_net eq "NULL" } {
      error "Scan: port scan_in\[$i\] has no net"
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$i"]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_buffer_${i}_out"]
    [$buffer findITerm Y] connect $previous
    set box [$scan_in getBBox]
    set core_area [$block getCoreArea]
    set master [$buffer getMaster]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin]), [$core_area xMax] - [$master getWidth]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin]), [$core_area yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Repeaters at most repeater_pitch apart carry scan_in to a first flop
    # that is far from the port.
    lassign [[lindex $elements 0 1] getLocation] to_x to_y
    set run [expr { abs($to_x - $x) + abs($to_y - $y) }]
    set stages [expr { max(1, int(ceil(double($run) / $dbu / $repeater_pitch))) }]
    for { set stage 1 } { $stage < $stages } { incr stage } {
      set name "scan_in_repeater_${i}_$stage"
      set repeater [odb::dbInst_create $block $repeater_master $name]
      [$repeater findITerm A] connect $previous
      set previous [odb::dbNet_create $block "${name}_out"]
      [$repeater findITerm Y] connect $previous
      $repeater setLocation {*}[on_path $x $y $to_x $to_y [expr { double($run) * $stage / $stages }]]
      $repeater setPlacementStatus PLACED
      incr repeaters
    }

    set previous_inst ""
    set flops 0
    set index 0
    foreach element $elements {
      lassign $element clock inst
      if { $clock eq "latch" } {
        # Lockup latch: clocked by the last APB flop's clock, open while it is
        # low, so it holds the APB chain's bit through the core clock's edge.
        set inst [odb::dbInst_create $block $latch_lib_master "scan_lockup_$i"]
        [$inst findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$inst findITerm D] connect $previous
        lassign [$previous_inst getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block "scan_lockup_${i}_q"]
        [$inst findITerm Q] connect $output
        puts $out "$i $index pclk_lockup [$inst getName]"
        set previous $output
        set previous_inst $inst
        incr index
        continue
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_chain_${i}_$index"]
        $qn connect $net
      }
      puts $out "$i $index $clock [$inst getName]"
      set previous $net
      set previous_inst $inst
      incr flops
      incr index
    }

    # The port leaves its tie-off net for the last flop's output.
    set old [$scan_out getNet]
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        set others 0
        foreach other [$old getITerms] {
          if { $other ne $iterm } {
            incr others
          }
        }
        if { $others == 0 } {
          odb::dbInst_destroy $tie
        }
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
    # A buffer drives the port from the chain, on a net of the port's name.
    set port_net [$block findNet [$scan_out getName]]
    if { $port_net eq "NULL" } {
      set port_net [odb::dbNet_create $block [$scan_out getName]]
    } elseif { [llength [$port_net getITerms]] > 0 } {
      error "Scan: net [$port_net getName] still has cells on it"
    }
    $scan_out connect $port_net

    # REPEATERS TO THE PORT
    # A chain ends wherever its band ends, up to the far edge of the core. The
    # last flop's output is carried to the port by repeaters at most
    # repeater_pitch apart along an L-shaped path, the last one at the port,
    # so that no stage drives more than that much wire.
    lassign [$previous_inst getLocation] from_x from_y
    set box [$scan_out getBBox]
    set core_area [$block getCoreArea]
    set to_x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin]), [$core_area xMax] - [$repeater_master getWidth]) }]
    set to_y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin]), [$core_area yMax] - [$repeater_master getHeight]) }]
    set run_x [expr { abs($to_x - $from_x) }]
    set run [expr { $run_x + abs($to_y - $from_y) }]
    set stages [expr { max(1, int(ceil(double($run) / $dbu / $repeater_pitch))) }]
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      lassign [on_path $from_x $from_y $to_x $to_y [expr { double($run) * $stage / $stages }]] x y
      set name [expr { $stage == $stages ? "scan_out_buffer_$i" : "scan_out_repeater_${i}_$stage" }]
      set buffer [odb::dbInst_create $block $repeater_master $name]
      [$buffer findITerm A] connect $previous
      if { $stage == $stages } {
        [$buffer findITerm Y] connect $port_net
      } else {
        set previous [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $previous
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr repeaters [expr { $stages - 1 }]
    lappend lengths_made $flops
  }
  close $out

  set shortest [tcl::mathfunc::min {*}$lengths_made]
  set longest [tcl::mathfunc::max {*}$lengths_made]
  puts "Scan: 16 chains of $shortest to $longest flops: $lengths_made"
  puts "Scan: $repeaters repeaters between the chains' ends and their ports"
  if { $longest - $shortest > 2 } {
    error "Scan: chain lengths differ by more than two flops"
  }
  set sum [tcl::mathop::+ {*}$lengths_made]
  if { $sum != $total } {
    error "Scan: $sum flops stitched of $total"
  }
  global_connect
}
