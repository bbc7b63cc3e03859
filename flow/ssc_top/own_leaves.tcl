# Top level clock leaf edits after the tree, beside flow/lib/clock_leaves.tcl

# Create a clock buffer of the given master at (x, y), fed from input_net, driving a new clock net, and
# return that net. Instances and nets are named clkbuf_KIND_N and clknet_KIND_N.
proc ::place_clock_buffer {master x y input_net kind} {
  set block [ord::get_db_block]
  set index [incr ::clock_split_count]
  set new [odb::dbInst_create $block $master clkbuf_${kind}_$index]
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  [$new findITerm A] connect $input_net
  set net [odb::dbNet_create $block clknet_${kind}_$index]
  $net setSigType CLOCK
  [$new findITerm Y] connect $net
  return $net
}

# Give every register that the tree builder left more than max_um (Manhattan) from its leaf buffer, or on
# a leaf net that also feeds a buffer more than max_um away, a leaf of its own. For each such register the buffer of the leaf's path from the root that lies nearest
# to it is taken as the feed, and a chain of buffers of the given master runs from the feed to the
# register, one buffer every step_um at most, the last one beside the register. The chain follows one
# of the two L-shaped paths between feed and register, the first whose buffers all lie outside the blocks;
# detailed placement then legalizes them. A register within 15 um of the end of a chain already built from
# the same feed shares that chain's last buffer.
# Returns the number of registers moved.
proc give_far_sinks_own_leaves {max_um step_um master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "give_far_sinks_own_leaves: no master $master_name" }
  set max_dist [ord::microns_to_dbu $max_um]
  set step [ord::microns_to_dbu $step_um]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
  }
  proc ::far_sink_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lassign [::far_sink_centre $buffer] bx by
    # A buffer far out on the net continues a wire that the tree builder's wire repair buffered; the
    # registers near the net's driver share that wire's slew and move too
    set wire_repaired 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lassign [::far_sink_centre $inst] sx sy
      if {abs($sx - $bx) + abs($sy - $by) > $max_dist} { set wire_repaired 1 }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} continue
      lassign [::far_sink_centre $inst] sx sy
      if {$wire_repaired || abs($sx - $bx) + abs($sy - $by) > $max_dist} { lappend far [list $iterm $buffer] }
    }
  }
  set moved 0
  set chains {}
  foreach entry $far {
    lassign $entry iterm leaf
    set inst [$iterm getInst]
    lassign [::far_sink_centre $inst] sx sy
    # The nearest buffer on the path from the root
    set feed $leaf
    set best -1
    set node $leaf
    while {1} {
      lassign [::far_sink_centre $node] nx ny
      set dist [expr {abs($sx - $nx) + abs($sy - $ny)}]
      if {$best < 0 || $dist < $best} {
        set best $dist
        set feed $node
      }
      set input [$node findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set upstream [[$input getNet] getFirstOutput]
      if {$upstream eq "NULL"} break
      set node [$upstream getInst]
      # The root's delay buffers balance the whole tree and are never skipped
      if {![string match BUF* [[$node getMaster] getName]] || [string match delaybuf* [$node getName]]} break
    }
    # Share the last buffer of a chain from the same feed that ends within 15 um, up to 16 registers
    set shared 0
    foreach chain $chains {
      lassign $chain chain_feed cx cy chain_net
      if {$chain_feed eq $feed && abs($sx - $cx) + abs($sy - $cy) <= [ord::microns_to_dbu 15] &&
          [llength [$chain_net getITerms]] <= 16} {
        $iterm disconnect
        $iterm connect $chain_net
        set shared 1
        break
      }
    }
    if {$shared} {
      puts "Clock: [$inst getName] moved from [$leaf getName] to the leaf of a chain from [$feed getName] beside it"
      incr moved
      continue
    }
    lassign [::far_sink_centre $feed] fx fy
    set count [expr {max(1, int(ceil(double(abs($sx - $fx) + abs($sy - $fy)) / $step)))}]
    set sites {}
    foreach order {xy yx} {
      set sites {}
      set clear 1
      for {set k 1} {$k <= $count} {incr k} {
        # Walk the L-shaped path to k/count of its length
        set along [expr {double(abs($sx - $fx) + abs($sy - $fy)) * $k / $count}]
        set first [expr {$order eq "xy" ? abs($sx - $fx) : abs($sy - $fy)}]
        if {$order eq "xy"} {
          set px [expr {$fx + ($sx >= $fx ? 1 : -1) * min($along, $first)}]
          set py [expr {$fy + ($sy >= $fy ? 1 : -1) * max(0, $along - $first)}]
        } else {
          set py [expr {$fy + ($sy >= $fy ? 1 : -1) * min($along, $first)}]
          set px [expr {$fx + ($sx >= $fx ? 1 : -1) * max(0, $along - $first)}]
        }
        set px [expr {int($px)}]
        set py [expr {int($py)}]
        foreach box $blocks {
          if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} { set clear 0 }
        }
        lappend sites [list $px $py]
      }
      if {$clear} break
    }
    if {!$clear} { error "give_far_sinks_own_leaves: no path clear of the blocks to [$inst getName]" }
    set net [[$feed findITerm Y] getNet]
    foreach site $sites {
      lassign $site px py
      set net [::place_clock_buffer $master [expr {$px - [$master getWidth] / 2}] $py $net own]
    }
    $iterm disconnect
    $iterm connect $net
    lappend chains [list $feed $sx $sy $net]
    puts [format "Clock: %s moved from %s, %.1f um away, to %d buffers from %s" [$inst getName] [$leaf getName] \
      [expr {[ord::dbu_to_microns [expr {abs($sx - [lindex [::far_sink_centre $leaf] 0]) + abs($sy - [lindex [::far_sink_centre $leaf] 1])}]]}] \
      $count [$feed getName]]
    incr moved
  }
  puts "Clock: [llength $far] registers far from their leaf buffer or on a long wire given leaves of their own"
  return $moved
}

# Split every leaf net that drives more than max_sinks registers into ceil(count / max_sinks) groups of
# neighbouring registers, cut along the wider axis; the leaf buffer keeps the first group, and each other
# group gets a buffer of the same cell beside it, fed from the leaf buffer's own input net. The tree
# builder's clusters hold 16 registers, but run 032 had 18 leaf nets of 17 to 22: the ring clock leaf
# clknet_4_3__leaf_ring_clk_regs, a BUFx12f on 22 ring hub registers over 27 um, reached 63.39 ps of
# clock slew at TT against sign-off's 60 ps. Returns the number of buffers added.
proc split_crowded_leaves {max_sinks} {
  set block [ord::get_db_block]
  set added 0
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set feed [[$buffer findITerm A] getNet]
    if {$feed eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^S?DFF|^SDF} [$master getName]]} { set sinks {}; break }
      lappend sinks [concat [::far_sink_centre [$iterm getInst]] [list $iterm]]
    }
    if {[llength $sinks] <= $max_sinks} continue
    incr leaves
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {int(ceil(double([llength $sinks]) / $max_sinks))}]
    set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
    for {set start $size} {$start < [llength $sinks]} {incr start $size} {
      set members [lrange $sinks $start [expr {$start + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members] - [[$buffer getMaster] getWidth] / 2}]
      set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
      set new_net [::place_clock_buffer [$buffer getMaster] $x $y $feed crowd]
      foreach member $members {
        [lindex $member 2] disconnect
        [lindex $member 2] connect $new_net
      }
      incr added
    }
  }
  puts "Clock: $leaves leaf nets of more than $max_sinks registers split, $added buffers added"
  return $added
}

# Move every register that hangs on a trunk net of the tree, a clock net that also drives leaf buffers
# (buffers whose own net drives registers alone), onto the nearest of those leaf buffers that drives fewer
# than max_sinks registers and lies within max_um (Manhattan); a register with no such leaf gets a new
# buffer of the leaf buffers' cell beside it, fed from the trunk, which the trunk's other such registers
# within 15 um share. On a trunk the register sees the slew of a wire that runs to every leaf buffer: in
# run 036, u_fab3/head_data[197] hung on clknet_1_0__leaf_u_fab3/head_data_clk beside nine leaf buffers
# spread over about 35 by 42 um, and sign-off found 71.7 ps of clock slew at TT on it against 60 ps; it
# was also the spine's earliest port register, one buffer ahead of its neighbours. Nets whose buffers drive
# anything other than registers (the partitions' ring clock pins) are not trunks here and are left be.
# Returns the number of registers moved.
proc move_registers_off_trunks {max_sinks max_um} {
  set block [ord::get_db_block]
  set max_dist [ord::microns_to_dbu $max_um]
  set share_dist [ord::microns_to_dbu 15]
  set moved 0
  set trunks 0
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^S?DFF|^SDF} [$master getName]]} {
        lappend registers $iterm
        continue
      }
      if {![string match BUF* [$master getName]]} continue
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set count 0
      foreach load [[$out getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set load_master [[$load getInst] getMaster]
        if {[$load_master isBlock] || ![regexp {^S?DFF|^SDF} [$load_master getName]]} { set count -1; break }
        incr count
      }
      if {$count > 0} { lappend leaves [list $inst [$out getNet] $count] }
    }
    if {[llength $registers] == 0 || [llength $leaves] == 0} continue
    incr trunks
    lappend moves [list $net $registers $leaves]
  }
  foreach entry $moves {
    lassign $entry net registers leaves
    set counts [dict create]
    foreach leaf $leaves { dict set counts [[lindex $leaf 1] getName] [lindex $leaf 2] }
    set own {}
    foreach iterm $registers {
      set inst [$iterm getInst]
      lassign [::far_sink_centre $inst] sx sy
      set best -1
      set target NULL
      foreach leaf $leaves {
        lassign $leaf buffer leaf_net
        if {[dict get $counts [$leaf_net getName]] >= $max_sinks} continue
        lassign [::far_sink_centre $buffer] bx by
        set dist [expr {abs($sx - $bx) + abs($sy - $by)}]
        if {$dist <= $max_dist && ($best < 0 || $dist < $best)} {
          set best $dist
          set target $leaf
        }
      }
      if {$target ne "NULL"} {
        lassign $target buffer leaf_net
        $iterm disconnect
        $iterm connect $leaf_net
        dict incr counts [$leaf_net getName]
        puts [format "Clock: %s moved from trunk %s to leaf %s, %.1f um away" [$inst getName] [$net getName] \
          [$buffer getName] [ord::dbu_to_microns $best]]
        incr moved
        continue
      }
      set shared 0
      foreach chain $own {
        lassign $chain cx cy chain_net
        if {abs($sx - $cx) + abs($sy - $cy) <= $share_dist && [llength [$chain_net getITerms]] <= $max_sinks} {
          $iterm disconnect
          $iterm connect $chain_net
          set shared 1
          break
        }
      }
      if {!$shared} {
        set master [[lindex [lindex $leaves 0] 0] getMaster]
        set new_net [::place_clock_buffer $master [expr {$sx - [$master getWidth] / 2}] $sy $net trunk]
        $iterm disconnect
        $iterm connect $new_net
        lappend own [list $sx $sy $new_net]
      }
      puts "Clock: [$inst getName] moved from trunk [$net getName] to a leaf buffer of its own"
      incr moved
    }
  }
  puts "Clock: $moved registers on $trunks trunk nets moved to leaf buffers"
  return $moved
}
