# Top level stage checks

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl
source $::env(PROJECT_FLOW_LIB)/checks.tcl

# Load the placed top at the slow corner
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $::env(CHECK_LAYER_RC)
puts "Checking [file tail $::env(CHECK_ODB)] against [file tail $::env(CHECK_SDC)]"

# Run each check
check_sdc_read $::env(CHECK_SDC)
check_constraints
check_macros 0 1
check_supplies {VDD VSS} 1
check_legal_placement
check_summary "Top stage check of [file tail $::env(CHECK_ODB)]"
