# ROUTER PROBE, STEP 1: GLOBAL ROUTING
# A placed database has no clock tree; its clock net, with about ten thousand
# pins, is disconnected so that neither router takes it as one net. No
# constraints are read, so the global router finds no clock nets and routes
# the tree's nets on the signal layers.
# Inputs: PROBE_ODB (placed or clock-tree database), PROBE_OUT (folder for
# grt.odb), PROBE_CLOCK_LAYERS (clock layer range, M4-M7 unless given).
read_db $::env(PROBE_ODB)
foreach net [[ord::get_db_block] getNets] {
  if { [llength [$net getITerms]] > 1000 && [$net getSigType] ni {POWER GROUND} } {
    puts "disconnected: [$net getName] [llength [$net getITerms]]"
    foreach it [$net getITerms] { $it disconnect }
  }
}
set clock_layers M4-M7
if { [info exists ::env(PROBE_CLOCK_LAYERS)] } {
  set clock_layers $::env(PROBE_CLOCK_LAYERS)
}
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
write_db $::env(PROBE_OUT)/grt.odb
