source flow/views/load.tcl
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)

read_spef $out/gju_$corner.spef

read_sdc flow/views/gju_func_model.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $out/logs/gju_${corner}_model.sdc

write_timing_model -library_name gju_$corner -cell_name gju $out/gju_$corner.lib
