# Flat timing of the assembled top

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF
              FLAT_PARTITION_SPEF FLAT_SDC FLAT_CHANNEL_SDC FLAT_BUDGET_TIMES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing.tcl: $name is not set" }
}
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC FLAT_CHANNEL_SDC} {
  if {![file exists $::env($name)]} { error "flat_timing.tcl: $::env($name) is missing" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_ch0 u_ch1 u_ch2 u_ch3}
set started [clock seconds]
set script_folder [file dirname [file normalize [info script]]]
puts "Flat: $mode mode at $corner, top $::env(FLAT_TOP_NETLIST), partition $::env(FLAT_PARTITION_NETLIST)"

# Libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ssc_top
puts "Flat: linked ssc_top, [llength [get_cells -hierarchical *]] leaf and hierarchical cells"

# Read the top's parasitics, then each copy's under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
puts "Flat: parasitics of the top and of [llength $partitions] partition copies"

# Read the top's constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set faults 0

# OpenSTA passes no clock through a clock gate whose test enable is held at 1, which in shift leaves
# every gated register of both levels unclocked. Release test_mode there and cut its paths instead.
# That holds only while test_mode drives nothing but the gates' test enables, through buffers and
# inverters at most, so that is traced first. The top SDC has taken its mean arrivals before this,
# with the gated registers left out.
set test_mode [sta::get_port_pin [get_ports test_mode]]
if {[sta::pin_case_logic_value $test_mode] eq "1"} {
  set queue [list $test_mode]
  set seen {}
  set gate_enables 0
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_leaf] || ![$load is_load] || [dict exists $seen $load]} continue
      dict set seen $load 1
      set cell [[$load instance] liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        lappend queue {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
      } elseif {[string match ICG* [$cell name]] && [get_property $load lib_pin_name] eq "SE"} {
        incr gate_enables
      } else {
        puts "Flat: FAIL test_mode reaches [get_full_name $load], which is no clock gate's test enable"
        incr faults
      }
    }
    $connected finish
  }
  unset_case_analysis [get_ports test_mode]
  # test_mode is held at 1 for the whole of shift, so nothing is timed from it
  set_false_path -from [get_ports test_mode]
  puts "Flat: test_mode released from case analysis, with $gate_enables clock gate test enables behind it"
}

# Partition crossings. The top's constraints see each partition as a timing view and leave its inner
# crossings out, so they are restated here for every copy, by clock as at the partition's own level.
# Both modes of the partition carry the same ones, and the check below holds this list to the
# partition SDC of the mode.
set restated {}
foreach channel {0 1 2 3} {
  # Gray write pointer and receive reset state into the core domain through two-flop synchronizers
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy${channel}_rx_clk] -to [get_clocks core_clk]
  # Asynchronous receive to core crossing, bounded by the max delay above
  set_false_path -hold -from [get_clocks phy${channel}_rx_clk] -to [get_clocks core_clk]
}
lappend restated {max_delay 1000 max 1 phy_rx_clk core_clk} {false_path - min 0 phy_rx_clk core_clk}

# Ring handshake request and held configuration into the core domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous ring to core crossing, bounded by the max delay above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
lappend restated {max_delay 1000 max 1 ring_clk core_clk} {false_path - min 0 ring_clk core_clk}

# Handshake acknowledge, status levels and held results into the ring domain. The top's constraints
# bound its ring hub's crossing the same way, so these two repeat theirs.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous core to ring crossing, bounded by the max delay above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
lappend restated {max_delay 1000 max 1 core_clk ring_clk} {false_path - min 0 core_clk ring_clk}

# Read the partition's constraints of the mode for its crossings and budgets
source $script_folder/channel_budgets.tcl
set ports {}
foreach pin [get_pins [lindex $partitions 0]/*] {
  dict set ports [get_property $pin lib_pin_name] [get_property $pin direction]
}
set channel_budgets [channel_budgets $::env(FLAT_CHANNEL_SDC) $ports]

# Compare the restated crossings with the partition's own
set own {}
set port_exceptions {}
foreach exception [dict get $channel_budgets exceptions] {
  set from [dict get $exception from]
  set to [dict get $exception to]
  if {[llength $from] == 1 && [lindex $from 0 0] eq "port" && ![llength $to]} {
    lappend port_exceptions $exception
    continue
  }
  if {[llength $from] != 1 || [llength $to] != 1 || [lindex $from 0 0] ne "clock" || [lindex $to 0 0] ne "clock"} {
    puts "Flat: FAIL the partition exception $exception is not restated here"
    incr faults
    continue
  }
  set value [expr {[dict exists $exception value] ? [dict get $exception value] : "-"}]
  lappend own [list [dict get $exception kind] $value [dict get $exception sides] [dict get $exception ignore_latency] \
    [lindex $from 0 1] [lindex $to 0 1]]
}
foreach entry [lsort -unique $own] {
  if {$entry ni $restated} { puts "Flat: FAIL the partition's $entry is not restated"; incr faults }
}
foreach entry $restated {
  if {$entry ni $own} { puts "Flat: FAIL $entry is restated but the partition's $mode SDC has no such exception"; incr faults }
}
puts "Flat: [llength $restated] partition crossing exceptions restated, [llength $port_exceptions] on ports"

# The restated crossings must not reach past the copies: paths between these clocks end inside a partition
foreach pair {{phy0_rx_clk core_clk} {phy1_rx_clk core_clk} {phy2_rx_clk core_clk} {phy3_rx_clk core_clk} {ring_clk core_clk}} {
  lassign $pair from to
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![regexp {^u_ch[0-3]/} $endpoint]} {
      puts "Flat: FAIL the restated $from to $to exception covers $endpoint in the spine"
      incr faults
    }
  }
}

# A port exception of the partition must hold in the flat design too: the top bounds the pin's
# paths by a max delay of its own and gives them no hold check, or holds the pin constant
foreach exception $port_exceptions {
  set port [lindex [dict get $exception from] 0 1]
  foreach instance $partitions {
    set pin [get_pins $instance/$port]
    if {[dict get $exception kind] eq "max_delay"} {
      foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {![$path_end is_path_delay]} {
          puts "Flat: FAIL $instance/$port reaches [get_full_name [get_property $path_end endpoint]] without a max delay"
          incr faults
        }
      }
    } else {
      set hold_ends [find_timing_paths -through $pin -path_delay min -group_path_count 1000 -endpoint_path_count 1]
      if {[llength $hold_ends]} {
        puts "Flat: FAIL $instance/$port has hold checks on [llength $hold_ends] endpoints"
        incr faults
      }
    }
  }
}

# Report the clocks
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Summary figures
set figures [list $mode $corner]
foreach side {max min} {
  lappend figures [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] [sta::endpoint_violation_count $side]
}
puts "Flat: figures [join $figures { }]"

# Worst path of each check, and where the failing endpoints lie: inside one copy, across a copy's edge,
# or in the spine
proc flat_region {pin} {
  if {[regexp {^(u_ch[0-3])/} [get_full_name $pin] -> instance]} { return $instance }
  return spine
}
foreach side {max min} check {setup hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "Flat: worst $check $mode $corner none"
  } else {
    puts [format "Flat: worst %s %s %s %.1f ps from %s to %s" $check $mode $corner \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
  set counts [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set from [flat_region [get_property $path_end startpoint]]
    set to [flat_region [get_property $path_end endpoint]]
    dict incr counts [expr {$from eq $to ? "inside $from" : "$from to $to"}]
  }
  dict for {key count} $counts {
    puts "Flat: $mode $corner failing $check endpoints, $key: $count"
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# Clock arrival at every register of both levels. Register files are left out, as the mean arrival
# leaves out macros in OpenROAD, and so are clock gates.
set register_latencies [::clock_arrival::latencies {fakeregfile_64x64}]
source $script_folder/clock_spread.tcl

# Partition pin times for the budget check
sta::find_requireds
source $script_folder/budget_measure.tcl

if {$faults} {
  puts "Flat: FAIL $faults faults in the restated exceptions"
  exit 1
}
puts "Flat: $mode at $corner took [expr {[clock seconds] - $started}] s"
puts "Flat: done"
