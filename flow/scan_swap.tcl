# SCAN FLOPS
# Every DFFHQN and DFFLQN becomes its scan twin of the same drive and Vt. Both
# have only QN, so polarity is unchanged. SE goes to scan_en, and SI is tied to
# ground until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  error "scan_en port has no net"
}
set ground [$block findNet VSS]
if { $ground eq "NULL" } {
  set ground [odb::dbNet_create $block VSS]
  $ground setSpecial
  $ground setSigType GROUND
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    if { [regexp {^(DFF|DH|DL)} $master_name] } {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan_twin"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $ground
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "Scan: $swapped flops swapped to scan twins"
if { [llength $others] > 0 } {
  puts "Scan: [llength $others] sequential cells without a scan twin:"
  foreach other $others {
    puts "  $other"
  }
}
