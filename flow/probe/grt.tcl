# ROUTER PROBE, STEP 1: GLOBAL ROUTING
# A placed database has no clock tree; its clock net, with about ten thousand
# pins, is disconnected so that neither router takes it as one net. No
# constraints are read, so the global router finds no clock nets and routes
# the tree's nets on the signal layers.
# Inputs: PROBE_ODB (placed or clock-tree database), PROBE_OUT (folder for
# grt.odb), PROBE_CLOCK_LAYERS (clock layer range, M4-M7 unless given),
# PROBE_ADJUST (pairs of layer and capacity reduction, set after the flow's
# 0.25 on M2 to M7, for example "M2 0.55 M3 0.4").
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
if { [info exists ::env(PROBE_ADJUST)] } {
  foreach {layer adjustment} $::env(PROBE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -verbose
write_db $::env(PROBE_OUT)/grt.odb
