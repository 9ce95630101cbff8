set bind_dir [file dirname [info script]]

proc selection_size { args } {
  set found [string trim [tee -q -s result.string select {*}$args]]
  if { $found eq "" } {
    return 0
  }
  return [llength [split $found "\n"]]
}

# CLOCK GATES
# Every gju_clock_gate instance is replaced by the library ICG in its parent.
# The frontend uniquifies module names per instance, so the match is on the
# name prefix.
set gate_count [selection_size -list t:gju_clock_gate*]
puts "Binding $gate_count gju_clock_gate instances to ICGx2_ASAP7_75t_R"
if { $gate_count > 0 } {
  chtype -set gju_icg_asap7 t:gju_clock_gate*
  techmap -map $bind_dir/gju_icg_asap7.v t:gju_icg_asap7
}
hierarchy -top $::env(DESIGN_NAME)

# SYNCHRONIZERS
# Both stages of every synchronizer stay separate flops. Without keep, flat
# synthesis merges synchronizers that sample the same signal.
set sync_count [selection_size -list-mod gju_sync_cell*]
set sync_flops [selection_size -list gju_sync_cell*/t:\$*ff*]
puts "Keeping $sync_flops flops in $sync_count gju_sync_cell modules"
if { $sync_count > 0 && $sync_flops != 2 * $sync_count } {
  error "expected two flops in every gju_sync_cell, found $sync_flops in $sync_count"
}
if { $sync_flops > 0 } {
  setattr -set keep 1 gju_sync_cell*/t:\$*ff*
}
