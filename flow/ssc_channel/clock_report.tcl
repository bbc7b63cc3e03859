# Channel clock arrival and hold cells at one corner

set database $::env(TIMING_ODB)
set corner $::env(TIMING_CORNER)
if {![file exists $database]} { error "clock_report.tcl: $database is missing" }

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
if {$::env(TIMING_PARASITICS) eq "spef"} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}
puts "Clocks: [file tail $database] at $corner, parasitics from $::env(TIMING_PARASITICS)"

# Count the hold cells and the clock tree's own buffers
set hold_cells 0
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [lindex [split [$inst getName] /] end]
  if {[string match hold* $name]} { incr hold_cells }
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match capture_clk_* $name]} {
    incr clock_cells
  }
}
puts "Clocks: $hold_cells hold cells, $clock_cells clock tree buffers"

# Report each clock's arrival at its registers, midway between early and late, register files and
# clock gates left out
set found 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    dict for {name time} $corners { lappend times [sta::time_sta_ui $time] }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "Clocks: %s %-10s %5d registers, mean %6.1f ps, %6.1f to %6.1f ps, spread %5.1f ps" $corner $clock \
    [llength $times] $mean $low $high [expr {max($mean - $low, $high - $mean)}]]
  incr found

  # Report the receive capture registers on their own tree apart
  if {$clock ne "phy_rx_clk"} continue
  set capture {}
  dict for {pin corners} $pins {
    if {![string match *capture_data* [get_full_name $pin]]} continue
    dict for {name time} $corners { lappend capture [sta::time_sta_ui $time] }
  }
  if {[llength $capture] == 0} { error "clock_report.tcl: no receive capture registers" }
  puts [format "Clocks: %s %-10s %5d capture registers, %6.1f to %6.1f ps" $corner $clock [llength $capture] \
    [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture]]
}
if {$found != 3} { error "clock_report.tcl: expected three clocks with registers, found $found" }
puts "Clocks: done"
