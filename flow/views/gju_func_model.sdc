# The functional constraints with every set_driving_cell left out, because
# write_timing_model counts the clock port's driver into every arc. The
# command is stubbed for this read only, so the constraint files stay exactly
# as the flow and sign-off read them.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {
  puts "Views: set_driving_cell left out on [llength [lindex $args end]] ports"
}
source constraints/gju_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
