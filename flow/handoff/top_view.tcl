# Top-level hand-off view

set database $::env(HANDOFF_ODB)
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
if {![file exists $database]} { error "top_view.tcl: $database is missing" }

# Load the top, whose partitions are macros of the partition's abstract
read_db $database
set block [ord::get_db_block]
puts "Handoff: [$block getName] from [file tail $database], view $view"

# Write the abstract, which needs no timing
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output
  puts "Handoff: wrote $output"
  exit
}

# Read this corner's cells and the partition's view of the same corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "Handoff: parasitics from [file tail $::env(HANDOFF_SPEF)], clocks propagated"

write_timing_model -library_name [$block getName]_$view -cell_name [$block getName] $output
puts "Handoff: wrote $output"
