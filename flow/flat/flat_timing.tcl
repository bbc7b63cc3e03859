# Flat timing of the assembled top: the top's netlist with every partition copy's netlist and
# parasitics, at one corner in a session of its own

foreach name {FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing.tcl: $name is not set" }
}
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} { error "flat_timing.tcl: $::env($name) is missing" }
}
set corner $::env(FLAT_CORNER)
set partitions {u_ch0 u_ch1 u_ch2 u_ch3}

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ssc_top
puts "Flat: linked ssc_top at $corner"

# Parasitics: the top's own nets, then each partition copy's nets under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
puts "Flat: parasitics of the top and of [llength $partitions] partition copies"

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Restate each partition's own crossing exceptions, which the top's constraints leave out because
# the partition is a timing view there. Inside a partition, the Gray write pointer and receive reset
# state cross from its receive clock into core_clk, and the ring handshake crosses between ring_clk
# and core_clk, each through two-flop synchronizers.
foreach channel {0 1 2 3} {
  # Asynchronous receive to core crossing of partition u_ch$channel, bounded as at its own level
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy${channel}_rx_clk] -to [get_clocks core_clk]
  # No hold relation across that crossing
  set_false_path -hold -from [get_clocks phy${channel}_rx_clk] -to [get_clocks core_clk]
}
# Asynchronous ring to core crossing inside the partitions, bounded as at their own level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation across that crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

set cells [llength [get_cells -hierarchical *]]
puts "Flat: $cells leaf and hierarchical cells"

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

puts [format "Flat: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Where the worst paths run: inside one partition copy, across a partition edge, or in the spine
proc flat_region {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_ch[0-3])/} $name -> instance]} { return $instance }
  return spine
}
foreach side {max min} {
  set counts [dict create]
  set shown 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set from [flat_region [get_property $path_end startpoint]]
    set to [flat_region [get_property $path_end endpoint]]
    set key [expr {$from eq $to ? "inside $from" : "$from to $to"}]
    dict incr counts $key
  }
  dict for {key count} $counts {
    puts "Flat: $corner $side failing endpoints, $key: $count"
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
puts "Flat: done"
