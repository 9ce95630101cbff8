# ROUTER MEMORY PROBE, STEP 1: GLOBAL ROUTING OF A PLACED DATABASE
# The placed database has no clock tree; its clock net, with about ten
# thousand pins, is disconnected so that neither router takes it as one net.
# Inputs: PROBE_ODB (placed database), PROBE_OUT (folder for grt.odb).
read_db $::env(PROBE_ODB)
foreach net [[ord::get_db_block] getNets] {
  if { [llength [$net getITerms]] > 1000 && [$net getSigType] ni {POWER GROUND} } {
    puts "disconnected: [$net getName] [llength [$net getITerms]]"
    foreach it [$net getITerms] { $it disconnect }
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
write_db $::env(PROBE_OUT)/grt.odb
