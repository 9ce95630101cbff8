# INPUTS
# Each corner of the flow reads the SPEF that sign-off extracted for it, named
# by ECO_SPEF_SLOW and ECO_SPEF_FAST. A missing one stops the run before
# anything is changed.
set spef_files {}
foreach corner $::env(CORNERS) {
  set variable ECO_SPEF_[string toupper $corner]
  if { ![info exists ::env($variable)] || ![file isfile $::env($variable)] } {
    error "ECO: no parasitics for corner $corner ($variable is unset or names no file)"
  }
  dict set spef_files $corner $::env($variable)
}
if { ![file isfile $::env(ECO_ODB)] } {
  error "ECO: $::env(ECO_ODB) is missing"
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_report $reports/eco.rpt

# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Fillers are removed before any parasitics are read. Removed after an
# estimate, they left the estimator with pending changes, and the repair
# stopped (EST-0104).
remove_fillers

# ROUTING SETTINGS
source $::env(FASTROUTE_TCL)
if { [info exists ::env(PRE_GLOBAL_ROUTE_TCL)] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}

