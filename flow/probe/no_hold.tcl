# ROUTER PROBE: CLOCK-TREE DATABASE WITHOUT ITS HOLD BUFFERS
# Each hold buffer's loads move onto the net that drives it, then the buffer
# and its output net are deleted. Buffers that drive a port stay.
# Inputs: PROBE_ODB, PROBE_OUT (folder for nohold.odb).
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if { ![string match "hold*" [$inst getName]] } { continue }
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { set in_net [$iterm getNet] }
    if { [$iterm isOutputSignal] } { set out_net [$iterm getNet] }
  }
  if { $in_net eq "" || $out_net eq "" || [llength [$out_net getBTerms]] > 0 } { continue }
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
puts "hold buffers removed: $removed"
write_db $::env(PROBE_OUT)/nohold.odb
