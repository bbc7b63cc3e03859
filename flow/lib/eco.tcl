# Routed database ECO, planned on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Every change is also written to a list, which eco_apply.tcl makes on the routed database as it was.
# The extraction drops the router's patches from the database in memory, so this one is not written.
set ::changes [open $::env(RESULTS_DIR)/5_4_eco_changes.tcl w]
puts $::changes "# Changes of the routed database ECO, written by flow/lib/eco.tcl"

# Extract the routed wires
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

proc report_misses {label} {
  puts [format "ECO %s: setup WNS %.1f ps, hold WNS %.1f ps over both corners, %d slew, %d load misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Swap a cell to another threshold voltage of the same cell. The kit draws every Vt of a cell on the
# same footprint with the same pins, so the routing stays as it is.
proc swap_vt {cell suffix} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt] || $vt eq $suffix} { return 0 }
  if {[get_lib_cells -quiet */$stem$suffix] eq ""} { return 0 }
  puts $::changes [list swap_master [[sta::sta_to_db_inst $cell] getName] $stem$suffix]
  replace_cell $cell $stem$suffix
  return 1
}

proc is_register {cell} {
  return [regexp {^(S?DFF|SDF|DHL|DLL|ICG|fakeregfile)} [get_property $cell ref_name]]
}

set block [ord::get_db_block]

# Give each net that shares its name with an instance a name of its own, which the netlist needs. The
# receive capture tree of run 009 named each leaf buffer and its net alike.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts $::changes [list rename_net [$net getName] "[$net getName]_net"]
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from their instances"

extract_routed
report_misses before

# Setup misses: cells on each failing path go to SLVT, one a path each round, where their hold slack
# leaves four times the hold margin. The resizer's own threshold swap, and odb's swapMaster, stop with a segmentation fault on extracted
# parasitics, so the swaps go through the timer's replace_cell.
set swapped 0
for {set round 0} {$round < 8 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    lappend paths $outputs
  }

  # Take one cell a path each round, the one with the most hold slack, so that no path loses much hold
  set chosen {}
  foreach outputs $paths {
    set best ""
    set best_slack [expr {4 * $::env(ECO_HOLD_MARGIN)}]
    foreach pin $outputs {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $chosen [get_full_name $cell]]} { set best ""; break }
      if {[is_register $cell] || [string match *_SL [get_property $cell ref_name]]} continue
      set slack [get_property $pin slack_min]
      if {$slack > $best_slack} {
        set best $cell
        set best_slack $slack
      }
    }
    if {$best ne ""} { dict set chosen [get_full_name $best] $best }
  }
  set count 0
  foreach cell [dict values $chosen] { incr count [swap_vt $cell SL] }
  incr swapped $count
  if {$count == 0} break
}
puts "ECO: $swapped cells on failing setup paths swapped to SLVT"

# Slew and load misses: the driving cell goes to SLVT, which drives harder on the same footprint
set swapped 0
for {set round 0} {$round < 3 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  puts $report
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} { error "eco.tcl: no pin $pin_name" }
    set found 0
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
      incr found
    }
    if {$found == 0} { puts "ECO: $pin_name is driven by a port, which no threshold swap can mend" }
  }
  set count 0
  foreach cell [dict values $drivers] { incr count [swap_vt $cell SL] }
  incr swapped $count
  if {$count == 0} break
}
puts "ECO: $swapped drivers swapped to SLVT for slew and load"

report_misses after
close $::changes
puts "ECO: done"
