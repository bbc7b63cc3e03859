# Constraints of one mode, written against the final layout

set database $::env(HANDOFF_ODB)
if {![file exists $database]} { error "sdc.tcl: $database is missing" }

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $database
read_spef $::env(HANDOFF_SPEF)

# Resolve each budget's reference register against the built tree, so that the written file needs
# nothing but the netlist
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
puts "Handoff: wrote $::env(HANDOFF_OUTPUT) from [file tail $::env(HANDOFF_SDC)]"
