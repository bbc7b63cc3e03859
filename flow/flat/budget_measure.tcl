# Partition pin timing for the budget check

# {clock {side {rf {arrival required}}}} at a leaf pin, in ps from the launching clock edge. The
# latest arrival and earliest required time are kept on the max side, the earliest arrival and
# latest required time on the min side.
proc flat_pin_times {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} { return {} }
  foreach side {max min} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark]} continue
        set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
        set required [sta::time_sta_ui [expr {[$path required] - $edge}]]
        if {[dict exists $times $clock $side $rf]} {
          lassign [dict get $times $clock $side $rf] old_arrival old_required
          if {$side eq "max"} {
            set arrival [expr {max($arrival, $old_arrival)}]
            set required [expr {min($required, $old_required)}]
          } else {
            set arrival [expr {min($arrival, $old_arrival)}]
            set required [expr {max($required, $old_required)}]
          }
        }
        dict set times $clock $side $rf [list $arrival $required]
      }
      $paths finish
    }
  }
  return $times
}

set budget_file [open $::env(FLAT_BUDGET_TIMES) w]
puts $budget_file "# Partition pin times of the flat $mode session at $corner, written by flow/flat/budget_measure.tcl"
puts $budget_file [join [list session $mode $corner $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST)] \t]

# Clocks and ports
foreach clock [all_clocks] {
  puts $budget_file [join [list clock [get_name $clock] [format %.1f [sta::time_sta_ui [$clock period]]]] \t]
}
foreach pin [get_pins [lindex $partitions 0]/*] {
  puts $budget_file [join [list port [get_property $pin lib_pin_name] [get_property $pin direction]] \t]
}

# Mean register clock arrival of each partition, from the same latencies as the spread table
dict for {clock pins} $register_latencies {
  set sums {}
  dict for {pin corners} $pins {
    if {![regexp {^(u_ch[0-3])/} [get_full_name $pin] -> instance]} continue
    dict for {scene time} $corners { dict lappend sums $instance [sta::time_sta_ui $time] }
  }
  dict for {instance times} $sums {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $budget_file [join [list mean $instance $clock [format %.2f $mean] [llength $times]] \t]
  }
}

# Every pin of every copy: inputs at the copy's first cells on the pin's net, which are its port
# buffers at the edge, and outputs at the copy's driver, with the required time taken through the
# top's loads only. A driver that also feeds cells inside the copy would otherwise pass their
# required time on as the top's.
set clock_ports [lmap name [dict keys [dict get $channel_budgets clocks]] { dict get $channel_budgets clocks $name port }]
set counts [dict create input 0 output 0 constant 0 unused 0 untimed 0]
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    set inside {}
    set outside {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] && ![$other is_top_level_port]} continue
      if {[string match $instance/* [get_full_name $other]]} { lappend inside $other } else { lappend outside $other }
    }
    $connected finish

    if {$direction eq "input"} {
      set near [lmap other $inside { expr {[$other is_load] ? $other : [continue]} }]
    } else {
      set near [lmap other $inside { expr {[$other is_driver] ? $other : [continue]} }]
    }
    if {![llength $near]} {
      puts $budget_file [join [list untimed $instance $name $direction "no cell of the copy on the net"] \t]
      dict incr counts untimed
      continue
    }
    set value [sta::pin_sim_logic_value [lindex $near 0]]
    if {$value in {0 1}} {
      puts $budget_file [join [list constant $instance $name $value] \t]
      dict incr counts constant
      continue
    }

    # Clock pins: the clock's early and late arrival at the copy's clock buffers
    if {$name in $clock_ports} {
      set found {}
      foreach other $near {
        dict for {clock sides} [flat_pin_times $other] {
          if {![dict exists $sides max rise] || ![dict exists $sides min rise]} continue
          set late [lindex [dict get $sides max rise] 0]
          set early [lindex [dict get $sides min rise] 0]
          if {[dict exists $found $clock]} {
            lassign [dict get $found $clock] old_late old_early
            set late [expr {min($late, $old_late)}]
            set early [expr {min($early, $old_early)}]
          }
          dict set found $clock [list $late $early]
        }
      }
      dict for {clock pair} $found {
        puts $budget_file [join [list clock_pin $instance $name $clock {*}[lmap t $pair {format %.2f $t}]] \t]
      }
      if {![dict size $found]} {
        puts $budget_file [join [list untimed $instance $name $direction "no clock arrives"] \t]
        dict incr counts untimed
      }
      continue
    }

    # Inputs: the latest and earliest arrival at the nearest of the copy's cells. A side that an
    # exception removes stays empty (a dash).
    set found {}
    if {$direction eq "input"} {
      foreach other $near {
        dict for {clock sides} [flat_pin_times $other] {
          foreach side {max min} {
            set times [lmap rf {rise fall} {
              expr {[dict exists $sides $side $rf] ? [lindex [dict get $sides $side $rf] 0] : [continue]}
            }]
            if {![llength $times]} continue
            set time [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
            if {[dict exists $found $clock $side]} { set time [expr {min($time, [dict get $found $clock $side])}] }
            dict set found $clock $side $time
          }
        }
      }
    } else {
      # Outputs: the required time at the driver through each of the top's loads, less the wire to it
      set loads [lmap other $outside { expr {[$other is_load] ? $other : [continue]} }]
      if {![llength $loads]} {
        puts $budget_file [join [list unused $instance $name $direction "no load outside the copy"] \t]
        dict incr counts unused
        continue
      }
      set driver [flat_pin_times [lindex $near 0]]
      foreach other $loads {
        dict for {clock sides} [flat_pin_times $other] {
          foreach side {max min} {
            foreach rf {rise fall} {
              if {![dict exists $sides $side $rf] || ![dict exists $driver $clock $side $rf]} continue
              lassign [dict get $sides $side $rf] load_arrival load_required
              if {abs($load_required) > 1e9} continue
              set wire [expr {$load_arrival - [lindex [dict get $driver $clock $side $rf] 0]}]
              set required [expr {$load_required - $wire}]
              if {[dict exists $found $clock $side]} {
                set old [dict get $found $clock $side]
                set required [expr {$side eq "max" ? min($required, $old) : max($required, $old)}]
              }
              dict set found $clock $side $required
            }
          }
        }
      }
    }
    set found [dict map {clock sides} $found {
      lmap side {max min} { expr {[dict exists $sides $side] ? [format %.2f [dict get $sides $side]] : "-"} }
    }]
    dict for {clock pair} $found {
      puts $budget_file [join [list pin $instance $name $direction $clock {*}$pair] \t]
    }
    if {[dict size $found]} {
      dict incr counts $direction
    } else {
      puts $budget_file [join [list untimed $instance $name $direction "no clocked path"] \t]
      dict incr counts untimed
    }
  }
}
close $budget_file
puts "Flat: partition pins measured, [dict get $counts input] inputs, [dict get $counts output] outputs,\
  [dict get $counts constant] held constant, [dict get $counts unused] unused at the top, [dict get $counts untimed] without timing"
