# Channel partition timing repair after the tree

# Hang each register file clock pin on the leaf net of its own clock's register tree that is
# driven closest to the pin, so that the macro is clocked with the registers around it
set block [ord::get_db_block]
foreach entry $::channel_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Walk the tree's buffers down from the old net to the nets that reach registers
  set leaves {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      set sink_inst [$sink getInst]
      if {[regexp {^(BUF|INV)} [[$sink_inst getMaster] getName]]} {
        set output [[$sink_inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[regexp {^S?DFF|^SDF} [[$sink_inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }

  # Pick the leaf whose buffer is nearest, or the clock's own net where the tree has no buffer
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" && [llength $leaves] == 1} { set best [lindex $leaves 0] }
  if {$best eq ""} { error "post_cts.tcl: no register tree below $net_name for $inst_name/$pin_name" }
  $iterm connect $best
  puts [format "Clock: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [expr {[ord::dbu_to_microns $best_distance]}]]
}

# Count the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the scan enable and the test mode. The functional mode holds both at 0, so placement left
# them unbuffered (scan_en as one net of 5,350 pins, and test_mode at 339 ps of slew in run 007).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Buffer each scan output that the last flop of its chain drives directly
source $::env(PROJECT_FLOW_LIB)/scan.tcl
buffer_scan_outputs
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Repair setup at both corners
repair_timing_helper -setup

# Free the kit's hold buffers for hold repair only. A receive input needs about 100 ps at FF,
# which is three HB4xp67 cells against eight BUFx2, and the repair is left to choose among them.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalize with port buffers kept in their edge strips
source $::env(PROJECT_ROOT)/flow/ssc_channel/fences.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
