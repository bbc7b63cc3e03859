# Scan replacement and stitching

# Clock port that reaches a register, through clock gates, buffers and inverters
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 64 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match ICG* [$master getName]]} {
      set iterm [$source findITerm CLK]
    } elseif {[is_buffer_or_inverter $master]} {
      set iterm [$source getFirstInput]
    } else {
      return ""
    }
  }
  return ""
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port_net: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, with the scan input tied to the flop's own output until stitching
proc scan_replace {twins scan_enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set replaced 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set old_name [$old_master getName]
    set new_name ""
    foreach {plain scan} $twins {
      if {[regsub "^$plain" $old_name $scan new_name]} break
    }
    if {$new_name eq "" || $new_name eq $old_name} continue
    set new_master [[ord::get_db] findMaster $new_name]
    if {$new_master eq "NULL"} { error "scan_replace: no master $new_name for [$inst getName]" }

    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $new_master $name]
    [$inst findITerm CLK] connect $clock
    if {$data ne "NULL"} { [$inst findITerm D] connect $data }
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_scan_out"]
    }
    [$inst findITerm QN] connect $output
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $output
    incr replaced
  }
  return $replaced
}

# Registers whose data comes from another clock domain or an asynchronous port through any logic, or
# straight from a constant. The search goes through every combinational cell of the data input's cone,
# up to eight levels: a synchronizer's first stage with a synchronous reset has an AND gate in front of
# its data pin, which a search through buffers and inverters alone does not pass (run 019 ended the
# spine's ring chain on u_ring_hub.u_core_ready_sync.meta_q, and sign-off's crossings check failed).
proc is_synchronizer_first_stage {inst clock async_ports} {
  set start [[$inst findITerm D] getNet]
  if {$start eq "NULL"} { return 0 }
  set frontier [list [list $start 1]]
  set seen [dict create]
  for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach entry $frontier {
      lassign $entry net direct
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $async_ports} { return 1 }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[string match TIE* [$master getName]]} {
        if {$direct} { return 1 }
        continue
      }
      if {[is_flop $source]} {
        if {[clock_port_of $source] ne $clock} { return 1 }
        continue
      }
      # A hardened partition or a macro registers its outputs on its own clock pins
      if {[$master isBlock] || [$master isSequential]} continue
      set still_direct [expr {$direct && [is_buffer_or_inverter $master]}]
      foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal]} continue
        set input_net [$iterm getNet]
        if {$input_net ne "NULL"} { lappend next [list $input_net $still_direct] }
      }
    }
    set frontier $next
  }
  return 0
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers down the west half of their strip and back up the east half
proc chain_order {registers} {
  set placed {}
  foreach inst $registers {
    lassign [instance_centre $inst] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set row [lindex [[ord::get_db_block] getRows] 0]
  set band [expr {4 * [[$row getSite] getHeight]}]
  set down {}
  foreach entry [lrange $placed 0 [expr {$half - 1}]] {
    lassign $entry x y inst
    lappend down [list [expr {-($y / $band)}] $x $inst]
  }
  set up {}
  foreach entry [lrange $placed $half end] {
    lassign $entry x y inst
    lappend up [list [expr {$y / $band}] $x $inst]
  }
  set serpentine {}
  foreach entry [concat [lsort -integer -index 0 [lsort -integer -index 1 $down]] [lsort -integer -index 0 [lsort -integer -index 1 $up]]] {
    lappend serpentine [lindex $entry 2]
  }

  # Keep the registers of one clock net together, in the order in which the path first meets each net.
  # A link from a gated register to a free one crosses the gate's skew and needs hold cells, so run 009's
  # first tree, whose chains changed net at most links, put 2,986 of its 10,254 hold cells on scan links.
  set groups [dict create]
  foreach inst $serpentine {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {net members} $groups { lappend order {*}$members }
  return $order
}

# Stitch each clock domain into its planned number of chains by location, chain numbers in plan order
proc stitch_scan_chains {plan scan_in scan_out async_ports} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[$inst findITerm SI] eq "NULL"} { error "stitch_scan_chains: [$inst getName] is not a scan flop" }
    dict lappend domains [clock_port_of $inst] $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $plan $clock]} { error "stitch_scan_chains: registers on '$clock' have no chain in the plan" }
  }

  set chain 0
  foreach {clock count} $plan {
    set registers {}
    foreach inst [dict get $domains $clock] {
      lassign [instance_centre $inst] x y
      lappend registers [list $x $inst]
    }
    set registers [lsort -integer -index 0 $registers]
    set total [llength $registers]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set members {}
      foreach entry [lrange $registers $first $last] { lappend members [lindex $entry 1] }
      set order [chain_order $members]

      # Keep a synchronizer's first stage off the end of the chain
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_synchronizer_first_stage [lindex $order $index] $clock $async_ports]} break
      }
      if {$index < 0} { error "stitch_scan_chains: chain $chain holds only synchronizer first stages" }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      connect_chain $order "$scan_in\[$chain\]" "$scan_out\[$chain\]"
      puts "Scan chain $chain: [llength $order] registers on $clock"
      incr chain
    }
  }
  return $chain
}

proc connect_chain {order in_port out_port} {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move the scan output off its placeholder tie onto the last register
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver [$old getFirstOutput]
    set loads [expr {[llength [$old getITerms]] - ($driver ne "NULL")}]
    if {$loads == 0} {
      if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
      odb::dbNet_destroy $old
    }
  }
}

# Put a BUFx2 between each scan output port and a flop that drives it directly. The buffer is made in
# odb, because insert_buffer crashed in the name uniquifier of the hierarchical netlist.
proc buffer_scan_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[regexp {^BUF} [$driver_master getName]] || [$driver_master isBlock]} continue

    set name "scan_out_buffer_[regsub -all {[^0-9]} [$bterm getName] {}]"
    set buffer [odb::dbInst_create $block $master $name]
    set flop_net [odb::dbNet_create $block "${name}_in"]
    foreach iterm [$net getITerms] { $iterm connect $flop_net }
    [$buffer findITerm A] connect $flop_net
    [$buffer findITerm Y] connect $net
    set pin_box [$bterm getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "Scan: [$bterm getName] buffered"
    incr buffered
  }
  global_connect
  return $buffered
}
