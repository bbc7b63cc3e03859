# Channel partition timing at one corner

set database $::env(TIMING_ODB)
set corner $::env(TIMING_CORNER)
if {![file exists $database]} { error "timing.tcl: $database is missing" }

# Load the layout with this corner's Liberty only
foreach library $::env(TIMING_LIBERTY) {
  read_liberty $library
}
read_db $database
source $::env(TIMING_LAYER_RC)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
puts "Timing: [file tail $database] at $corner"

# Take parasitics from the placement, a fresh extraction or the flow's SPEF
switch $::env(TIMING_PARASITICS) {
  placement { estimate_parasitics -placement }
  extraction { extract_parasitics -ext_model_file $::env(TIMING_RCX_RULES) }
  spef { read_spef $::env(TIMING_SPEF) }
  default { error "timing.tcl: unknown parasitics $::env(TIMING_PARASITICS)" }
}
puts "Timing: parasitics from $::env(TIMING_PARASITICS)"

# Count cells without taps, fillers and macros
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match clkbuf* [$inst getName]]} { incr buffers }
}
puts "Timing: $cells cells, $buffers of them clock tree buffers"

# Clock tree per clock
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Slack and electrical limits
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "Timing: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "Timing: %s limits, %d slew, %d capacitance, %d fanout violations" $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "Timing: done"
