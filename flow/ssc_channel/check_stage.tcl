# Channel partition stage checks

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl
source $::env(PROJECT_FLOW_LIB)/checks.tcl

# Load the stage's database at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(CHECK_ODB)
if {![file exists $database]} { error "check_stage.tcl: $database is missing" }
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Checking $database against $::env(CHECK_SDC)"

# Run each check
check_sdc_read $::env(CHECK_SDC)
if {$::env(CHECK_SETUP)} {
  check_constraints
}
check_macros [lindex $::env(MACRO_PLACE_HALO) 0] $::env(CHECK_LEGAL)
check_supplies {VDD VSS} $::env(CHECK_LEGAL)
if {$::env(CHECK_LEGAL)} {
  check_legal_placement
}
check_summary "Stage check of [file tail $database]"
