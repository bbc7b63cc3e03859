# Top level clock balance after the tree's leaf edits

# The spine registers of a clock, split into those whose clock passes a clock gate and those that do
# not: {gated {{sta_pin iterm} ...} ungated {...}}, register files and partitions left out.
proc spine_register_groups {clock_port} {
  set block [ord::get_db_block]
  set groups [dict create gated {} ungated {}]
  set root_net [[$block findBTerm $clock_port] getNet]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "spine_register_groups: no database pin for [get_full_name $pin]" }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^S?DFF|^SDF} [$master getName]]} continue
    # Walk up the clock path to the port
    set gated 0
    set reached 0
    set node $iterm
    for {set depth 0} {$depth < 40} {incr depth} {
      set net [$node getNet]
      if {$net eq "NULL"} break
      if {$net eq $root_net} { set reached 1; break }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
        set node [$cell findITerm CLK]
      } else {
        set node [$cell findITerm A]
      }
      if {$node eq "NULL"} break
    }
    if {!$reached} continue
    dict lappend groups [expr {$gated ? "gated" : "ungated"}] [list $pin $iterm]
  }
  return $groups
}

# Arrival in ps of a clock at a pin at a corner (the midpoint of early and late)
proc clock_pin_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { error "clock_pin_arrival: no $clock arrival at $pin_name" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Mean arrival in ps of a list of {sta_pin iterm} register clock pins at a corner (the midpoint of early
# and late)
proc mean_pin_arrival {pins clock corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach entry $pins {
    set pin [lindex $entry 0]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} continue
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times $clock $corner]]}]
    incr count
  }
  if {$count == 0} { error "mean_pin_arrival: no arrival of $clock at $corner" }
  return [expr {$sum / $count}]
}

# The tree builder balances the registers behind clock gates against those without one through a chain
# of single-sink delay buffers on the ungated registers' branch. The leaf edits after the tree load that
# branch's wide leaves and move its leaf buffers, so the ungated registers end later than the gated
# ones. Remove buffers from the end of the chain, one for each stage delay of the excess at SS, rounded
# to the nearest. Returns the number removed.
proc balance_ungated_registers {clock clock_port} {
  set block [ord::get_db_block]
  set groups [spine_register_groups $clock_port]
  set gated [dict get $groups gated]
  set ungated [dict get $groups ungated]
  if {![llength $gated] || ![llength $ungated]} {
    puts "Clock: $clock has [llength $gated] gated and [llength $ungated] ungated spine registers, nothing to balance"
    return 0
  }
  set gated_mean [mean_pin_arrival $gated $clock slow]
  set ungated_mean [mean_pin_arrival $ungated $clock slow]

  # The chain: the run of single-sink buffers next to the root on the path from an ungated register to
  # the port, which every ungated register's path must pass
  set node [lindex $ungated 0 1]
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$node getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend path $cell
    set node [$cell findITerm A]
    if {$node eq "NULL"} break
  }
  set chain {}
  foreach cell [lrange [lreverse $path] 1 end] {
    set sinks 0
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { incr sinks }
    }
    if {$sinks != 1 || ![string match BUF* [[$cell getMaster] getName]]} break
    set chain [linsert $chain 0 $cell]
  }
  if {[llength $chain] >= 2} {
    set end [lindex $chain 0]
    foreach entry $ungated {
      set iterm [lindex $entry 1]
      set node $iterm
      set passes 0
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver [[$node getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        if {[$driver getInst] eq $end} { set passes 1; break }
        set node [[$driver getInst] findITerm A]
        if {$node eq "NULL"} break
      }
      if {!$passes} {
        puts "Clock: [[$iterm getInst] getName] does not pass the ungated delay chain, which is left as it is"
        set chain {}
        break
      }
    }
  }
  if {[llength $chain] < 2} {
    puts [format "Clock: %s ungated registers at %.1f ps, gated at %.1f ps at SS, no delay chain to shorten" \
      $clock $ungated_mean $gated_mean]
    return 0
  }
  # chain is ordered from the registers towards the root; its first element is the chain's last buffer
  set last [lindex $chain 0]
  set first [lindex $chain end]
  set stage [expr {([clock_pin_arrival [$last getName]/A $clock slow] - [clock_pin_arrival [$first getName]/A $clock slow]) / ([llength $chain] - 1)}]
  set remove [expr {int(floor(($ungated_mean - $gated_mean) / $stage + 0.5))}]
  set remove [expr {max(0, min($remove, [llength $chain] - 1))}]
  puts [format "Clock: %s ungated registers (%d) at %.1f ps, gated (%d) at %.1f ps at SS; chain of %d buffers, %.1f ps a stage; %d removed" \
    $clock [llength $ungated] $ungated_mean [llength $gated] $gated_mean [llength $chain] $stage $remove]
  for {set k 0} {$k < $remove} {incr k} {
    set cell [lindex $chain $k]
    set in_net [[$cell findITerm A] getNet]
    set out_net [[$cell findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
  }
  estimate_parasitics -placement
  puts [format "Clock: %s ungated registers now at %.1f ps, gated at %.1f ps at SS" $clock \
    [mean_pin_arrival $ungated $clock slow] [mean_pin_arrival $gated $clock slow]]
  return $remove
}
