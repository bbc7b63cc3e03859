# Floorplan procedures

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round a length in um to a whole number of steps
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Instances of a master pattern whose names match a pattern, in name order
proc find_instances {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc core_box_um {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
}

proc is_buffer_or_inverter {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && [$master getType] eq "CORE"}]
}

# Registers joined to the named ports through buffers and inverters only, with the cells on the way
proc port_path_cells {port_names {depth 4}} {
  set registers {}
  set cells {}
  set block [ord::get_db_block]
  foreach name $port_names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port_path_cells: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set path {}
    if {[$bterm getIoType] eq "INPUT"} {
      set frontier [list $net]
      for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
              lappend registers $inst
              lappend cells {*}$path
            } elseif {[is_buffer_or_inverter $master]} {
              lappend path $inst
              set out [[$inst getFirstOutput] getNet]
              if {$out ne "NULL"} { lappend next $out }
            }
          }
        }
        set frontier $next
      }
    } else {
      for {set level 0} {$level <= $depth && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend registers $inst
          lappend cells {*}$path
          break
        }
        if {![is_buffer_or_inverter $master]} break
        lappend path $inst
        set net [[$inst getFirstInput] getNet]
      }
    }
  }
  return [list [lsort -unique $registers] [lsort -unique $cells]]
}

# Ports of the block whose names match any of the patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Fix an instance with its lower left corner at a point, in the given orientation
proc place_fixed {inst x_um y_um orient} {
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x_um] [um_to_dbu $y_um]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [um_to_dbu $x_um] || [$box yMin] != [um_to_dbu $y_um]} {
    error "place_fixed: [$inst getName] landed at [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]"
  }
}

# Exclusive fence: members must lie inside the box and every other cell outside
proc create_fence {name box_um insts} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box_um x0 y0 x1 y1
    odb::dbBox_create $region [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
    odb::dbGroup_create $region $name
  }
  add_to_fence $name $insts
  return $region
}

proc add_to_fence {name insts} {
  set group [[ord::get_db_block] findGroup $name]
  set added 0
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  return $added
}

# Pins in the given order, evenly spread over a stretch of one edge, on the layer's track grid
# (a pin's location is its centre)
proc place_pin_row {names edge from_um to_um layer} {
  set count [llength $names]
  if {$count == 0} return
  set die [[ord::get_db_block] getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge eq "north" || $edge eq "south"} {
    lassign [$tracks getGridPatternX 0] origin lines spacing
  } else {
    lassign [$tracks getGridPatternY 0] origin lines spacing
  }
  set grid [dbu_to_um $spacing]
  set offset [dbu_to_um $origin]
  set step [expr {($to_um - $from_um) / $count}]
  if {$step < $grid} { error "place_pin_row: $count pins do not fit between $from_um and $to_um um on $layer" }
  set width [dbu_to_um [$tech_layer getWidth]]
  set length [expr {max(4 * $width, 0.2)}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from_um + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $grid) * $grid}]
    set inset [expr {$length / 2}]
    switch $edge {
      north { set location [list $along [expr {[dbu_to_um [$die yMax]] - $inset}]] }
      south { set location [list $along [expr {[dbu_to_um [$die yMin]] + $inset}]] }
      west { set location [list [expr {[dbu_to_um [$die xMin]] + $inset}] $along] }
      east { set location [list [expr {[dbu_to_um [$die xMax]] - $inset}] $along] }
    }
    if {$edge eq "north" || $edge eq "south"} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# Bus bits in index order, as port names
proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
