# LIBRARIES
# Cells at the session's one corner, the sequential ones from the build copies
# without the ICG when condition. The SRAM views are typical only and stand in
# at every corner.
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $::env(VIEWS_CORNER)]
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $kit_libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  lappend libs $::env(FLOW_KIT)/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
lappend libs $kit_libs/fakeram_256x64.lib $kit_libs/fakeregfile_128x64.lib

# The kit's cell libraries put timing groups on output ports, which the
# reader reports once a group.
suppress_message STA 1212
foreach lib $libs {
  if { ![file exists $lib] } {
    error "missing $lib"
  }
  read_liberty $lib
}

# DATABASE
read_db $::env(VIEWS_ODB)

# The clock tree step names its buffers clkbuf_*. Once they are in, clocks are
# propagated and the SDC places port budgets at the mean register arrival.
set ::clock_tree_built [expr { [llength [get_cells -quiet clkbuf_*]] > 0 }]
puts "Views: $::env(VIEWS_ODB) at corner $::env(VIEWS_CORNER), clock tree built: $::clock_tree_built"
