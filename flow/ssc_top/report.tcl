# Top level placement report

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

# Load the placed top at the slow corner alone, with the partition's slow view
foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_LAYER_RC)
estimate_parasitics -placement
puts "Report: [file tail $::env(REPORT_ODB)] against [file tail $::env(REPORT_SDC)] at the slow corner"

# Count the top's own cells, apart from the partitions, taps and end caps
set block [ord::get_db_block]
set cells 0
set taps 0
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isSequential]} { incr flops }
}
puts [format "Report: %d top cells (%d registers and clock gates), %.1f um2, and %d taps" $cells $flops $area $taps]

# Slack and the worst paths
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
