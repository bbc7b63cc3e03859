# Routed database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

proc report_misses {label} {
  foreach corner $::env(CORNERS) {
    puts "ECO $label at $corner:"
    report_worst_slack -max -corner $corner -digits 1
    report_worst_slack -min -corner $corner -digits 1
  }
  puts "ECO $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load,\
    [sta::endpoint_violation_count min] hold misses"
}

extract_routed
report_misses before

# Lock every placed cell, so that only new and resized cells move
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# Repair the last slew, load and hold misses with the LVT and SLVT hold buffers free
remove_fillers
global_route -start_incremental
repair_design -verbose
set_dont_use [get_lib_cells */BUFx*]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells */BUFx*]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Reroute the nets whose pins were added, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "ECO: $changed cells added or resized"
global_route -end_incremental
if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

extract_routed
report_misses after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: done"
