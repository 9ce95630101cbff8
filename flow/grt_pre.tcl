# BEFORE GLOBAL ROUTING
# M2 reaches every cell pin on M1, so more of its capacity is held back for
# pin access, and the upper layers take the longer wires.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
source $::env(PROJECT_SDC)

# CLOCK WIRE RULES
# The tree builder gives the root net of every clock tree a double-spacing
# rule, the 500-odd gated clocks of the row stores and level-B slots too.
# Those roots are short nets inside one slot, and in the sixth run the row
# stores' 69 slot clocks a lane shared one stretch of rows where global
# routing, after the hold repair, ended five gcells over by one
# (runs/route-sixth.rst). The rule stays on the trunk, whose nets reach a
# clock port through buffers only.
namespace eval gju_grt {}
proc gju_grt::trunk_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}
proc gju_grt::drop_gated_rules { } {
  set kept 0
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] eq "NULL" } {
      continue
    }
    if { [trunk_net $net] } {
      incr kept
    } else {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "Clock rules: kept on $kept trunk nets, dropped from $dropped gated clock nets"
}
gju_grt::drop_gated_rules
