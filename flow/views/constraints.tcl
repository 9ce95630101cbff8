source flow/views/load.tcl
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)

# The SDC is read on the extracted layout, so that the port budgets refer to
# the register nearest the mean clock arrival at this corner.
read_spef $out/gju_$::env(VIEWS_CORNER).spef
read_sdc constraints/gju_$mode.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

write_sdc -no_timestamp $out/gju_$mode.sdc
