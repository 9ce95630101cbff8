# LIBRARIES
# The sequential libraries come from the build copy whose ICG clock arcs lose
# their when condition. With the condition, OpenSTA passes no clock edge
# through a gate whose test enable is tied high, and shift mode loses every
# gated register.
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set slow_libs [lsort [glob $kit_libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz]]
foreach vt {LVT RVT SLVT} {
  set seq $::env(FLOW_KIT)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  if { ![file exists $seq] } {
    error "missing $seq, which the Makefile derives from the kit"
  }
  lappend slow_libs $seq
}
lappend slow_libs $kit_libs/fakeram_256x64.lib $kit_libs/fakeregfile_128x64.lib
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)

# CONSTRAINTS
set mode $::env(FLOW_MODE)
set out $::env(FLOW_OUT)
set sdc constraints/gju_$mode.sdc
if { [info exists ::env(FLOW_SDC)] } {
  set sdc $::env(FLOW_SDC)
}
# Once the tree exists, the SDC propagates the clocks and counts port budgets
# from the registers' mean arrival.
if { [info exists ::env(FLOW_TREE)] } {
  set ::clock_tree_built 1
}
tee -file $out/sdc_$mode.log [list read_sdc $sdc]
source [file dirname [info script]]/rc.tcl
if { [info exists ::env(FLOW_TREE)] } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(FLOW_GLOBAL_ROUTE)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
