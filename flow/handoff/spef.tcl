# Parasitics of one corner

set database $::env(HANDOFF_ODB)
set corner $::env(HANDOFF_CORNER)
if {![file exists $database]} { error "spef.tcl: $database is missing" }
if {![file exists $::env(HANDOFF_RCX_RULES)]} { error "spef.tcl: $::env(HANDOFF_RCX_RULES) is missing" }

read_db $database
puts "Handoff: [[ord::get_db_block] getName] from [file tail $database], $corner parasitics"

# Extract as the flow's final report does, with the rules' model of this corner
define_process_corner -ext_model_index $::env(HANDOFF_RCX_MODEL) $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_OUTPUT)
puts "Handoff: wrote $::env(HANDOFF_OUTPUT)"
