# Channel partition cell and timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(REPORT_ODB)
if {![file exists $database]} { error "report.tcl: $database is missing" }
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Report of $database"

# Count cells by unit and by threshold voltage, without taps and macros
set total 0
set units [dict create]
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr total
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(partition)"}]
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
puts [format "Cells: %d" $total]
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-16s %6d" $unit [dict get $units $unit]]
}
foreach flavour {L R SL} {
  puts [format "Cells %sVT: %d (%.1f%%)" $flavour [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / max(1, $total)}]]
}

# Time the placed design against the committed constraints
if {$::env(REPORT_TIMING)} {
  read_sdc $::env(CHANNEL_SDC)
  estimate_parasitics -placement
  report_wns -max -digits 1
  report_tns -max -digits 1
  report_wns -min -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -sort_by_slack
  report_checks -path_delay max -sort_by_slack -group_path_count 2 -fields {fanout cap slew} -digits 1
}
