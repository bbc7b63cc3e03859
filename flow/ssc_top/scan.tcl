# Spine scan chains

# Stitch each clock domain of the spine into its planned number of chains by location. The spine's
# chains follow the partitions' on the top's scan ports, so numbering starts at first_chain.
proc stitch_spine_chains {plan first_chain scan_in scan_out async_ports} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[$inst findITerm SI] eq "NULL"} { error "stitch_spine_chains: [$inst getName] is not a scan flop" }
    dict lappend domains [clock_port_of $inst] $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $plan $clock]} { error "stitch_spine_chains: registers on '$clock' have no chain in the plan" }
  }

  set chain $first_chain
  foreach {clock count} $plan {
    set registers {}
    foreach inst [dict get $domains $clock] {
      lassign [instance_centre $inst] x y
      lappend registers [list $x $inst]
    }
    set registers [lsort -integer -index 0 $registers]
    set total [llength $registers]
    for {set part 0} {$part < $count} {incr part} {
      set members {}
      foreach entry [lrange $registers [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]] {
        lappend members [lindex $entry 1]
      }
      set order [chain_order $members]

      # Keep a synchronizer's first stage off the end of the chain
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_synchronizer_first_stage [lindex $order $index] $clock $async_ports]} break
      }
      if {$index < 0} { error "stitch_spine_chains: chain $chain holds only synchronizer first stages" }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      connect_chain $order "$scan_in\[$chain\]" "$scan_out\[$chain\]"
      puts "Scan chain $chain: [llength $order] registers on $clock"
      incr chain
    }
  }
  return [expr {$chain - $first_chain}]
}
