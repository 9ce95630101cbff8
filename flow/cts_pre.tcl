# BEFORE THE CLOCK TREE
# Sourced by the flow's clock tree step on the placed database.

# Scan chains, stitched by location and clock net.
source $::env(PROJECT_FLOW)/scan_stitch.tcl
gju_scan::stitch

# The SRAM clock pins leave the core clock net, so that the tree builder does
# not put them on a macro tree of their own. Each gets a buffer of its own
# beside it, since a pin loads 25 fF. The step after the tree feeds each
# buffer from a tree net that arrives about 50 ps ahead of the interface
# registers.
set ::gju_macro_clock_pins {}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set buffer_name "clkbuf_macro_[llength $::gju_macro_clock_pins]"
    lappend ::gju_macro_clock_pins [list [$inst getName] $pin $buffer_name]
    $iterm disconnect
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set output [odb::dbNet_create $block "${buffer_name}_out"]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    set box [$iterm getBBox]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED
  }
}
puts "Clock: [llength $::gju_macro_clock_pins] SRAM clock pins held off the tree"
if { [llength $::gju_macro_clock_pins] != 20 } {
  error "expected 16 run-store and 2 x 2 staging clock pins"
}

# Clock gates go to LVT and a size up. Their clock pins sit a gate and a
# subtree ahead of the registers that they gate, so their enables have the
# least time of any path in the block.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock: $gates clock gates swapped to ICGx3_ASAP7_75t_L"

# Clock wires are estimated on M5, as in placement.
set_wire_rc -clock -layer M5
