# Spine boundary bands
#
# The partition port budgets (floorplan document, Port budgets) assume that the spine keeps each
# partition's boundary registers in a band at most 10 um deep along the partition's spine edge, each within
# one slice of its pin. Runs 010 and 013 left them to the placer, which spread the response buffer slots
# up to 189 um from their pins, and the budget check found the spine-side groups up to 342 ps late.
#
# Each band is cut into one exclusive fence per 64-bit slice of the partition's width. A register belongs
# to the slice of the partition pin that it drives or is driven by, through buffers and inverters (the
# request crossbar's output registers, the response buffer slots and the credit registers). Registers that
# a response control pin reaches through at most two gates (the slots' tag, error and write bits behind
# their enables) go to the slice of that pin unless a data pin has placed them already. A register that
# pins of more than one partition reach (the shared reset stage) is left out. The buffers and inverters
# between the pins and the registers join the fence. The fences hold through global placement and are
# released before legalization (see release_spine_bands).

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

set ::band_depth_um 10.26
set ::band_slices 4
set ::band_partitions {u_ch0 u_ch1 u_ch2 u_ch3}
set ::band_pins {req_* rsp_* core_rst_n}

proc band_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

# Registers and buffers behind one pin of a partition: driver for an input, sinks for an output
proc band_trace {iterm gate_levels} {
  set registers {}
  set path {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list {} {}] }
  if {[$iterm isInputSignal]} {
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[band_is_register $inst]} {
        lappend registers $inst
        break
      }
      if {![is_buffer_or_inverter [$inst getMaster]]} break
      lappend path $inst
      set net [[$inst getFirstInput] getNet]
    }
    return [list $registers $path]
  }
  set frontier [list [list $net 0 {}]]
  for {set step 0} {$step < 16 && [llength $frontier]} {incr step} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gates cells
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[band_is_register $inst]} {
          lappend registers $inst
          if {$gates == 0} { lappend path {*}$cells }
          continue
        }
        set out [$inst getFirstOutput]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        if {[is_buffer_or_inverter $master]} {
          lappend next [list [$out getNet] $gates [concat $cells [list $inst]]]
        } elseif {$gates < $gate_levels} {
          lappend next [list [$out getNet] [expr {$gates + 1}] {}]
        }
      }
    }
    set frontier $next
  }
  return [list $registers $path]
}

# The band of one partition: its box in um, and the slice width
proc band_box {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [dbu_to_um [$box xMin]]
  set x1 [dbu_to_um [$box xMax]]
  if {[$inst getOrient] eq "MX"} {
    set y1 [dbu_to_um [$box yMin]]
    set y0 [expr {$y1 - $::band_depth_um}]
  } else {
    set y0 [dbu_to_um [$box yMax]]
    set y1 [expr {$y0 + $::band_depth_um}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# An x position on the rows' site grid, which the detailed placer needs at a fence's edges (DPL-0400)
proc band_snap_x {x_um} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set origin [dbu_to_um [lindex [$row getOrigin] 0]]
  set site [dbu_to_um [[$row getSite] getWidth]]
  return [expr {$origin + round(($x_um - $origin) / $site) * $site}]
}

# Assign every boundary register to one slice fence. Returns a dict of fence name to register list
# and a dict of fence name to path cells.
proc band_members {} {
  set block [ord::get_db_block]
  set owner [dict create]
  set slice_of [dict create]
  set direct [dict create]
  set paths [dict create]
  foreach name $::band_partitions {
    set inst [$block findInst $name]
    lassign [band_box $name] x0 y0 x1 y1
    set slice_width [expr {($x1 - $x0) / $::band_slices}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set wanted 0
      foreach pattern $::band_pins {
        if {[string match $pattern $pin]} { set wanted 1 }
      }
      if {!$wanted || [$iterm getNet] eq "NULL"} continue
      set pin_box [$iterm getBBox]
      set pin_x [dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set slice [expr {min($::band_slices - 1, max(0, int(($pin_x - $x0) / $slice_width)))}]
      set fence ${name}_band_$slice
      lassign [band_trace $iterm 0] registers path
      set is_direct [llength $registers]
      if {!$is_direct && [$iterm isOutputSignal]} {
        lassign [band_trace $iterm 2] registers path
      }
      foreach reg $registers {
        set key [$reg getName]
        dict lappend owner $key $name
        if {$is_direct} {
          if {![dict exists $direct $key]} {
            dict set direct $key 1
            dict set slice_of $key [list $fence $reg]
          }
        } elseif {![dict exists $slice_of $key]} {
          dict set slice_of $key [list $fence $reg]
        }
      }
      foreach cell $path { dict lappend paths $fence $cell }
    }
  }
  set members [dict create]
  set shared 0
  dict for {key entry} $slice_of {
    if {[llength [lsort -unique [dict get $owner $key]]] > 1} {
      incr shared
      continue
    }
    lassign $entry fence reg
    dict lappend members $fence $reg
  }
  return [list $members $paths $shared]
}

# Create the fences, once, after the scan flops are in place
proc create_spine_bands {} {
  lassign [band_members] members paths shared
  set total 0
  foreach name $::band_partitions {
    lassign [band_box $name] x0 y0 x1 y1
    set slice_width [expr {($x1 - $x0) / $::band_slices}]
    for {set slice 0} {$slice < $::band_slices} {incr slice} {
      set fence ${name}_band_$slice
      set regs [expr {[dict exists $members $fence] ? [dict get $members $fence] : {}}]
      set cells [expr {[dict exists $paths $fence] ? [dict get $paths $fence] : {}}]
      set sx0 [band_snap_x [expr {$x0 + $slice * $slice_width}]]
      set sx1 [band_snap_x [expr {$x0 + ($slice + 1) * $slice_width}]]
      create_fence $fence [list $sx0 $y0 $sx1 $y1] [concat $regs $cells]
      set area 0.0
      foreach inst [concat $regs $cells] {
        set master [$inst getMaster]
        set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
      }
      puts [format "Band: %s %.2f-%.2f x %.2f-%.2f um, %d registers and %d path cells, %.0f%% of its area" \
        $fence $sx0 $sx1 $y0 $y1 [llength $regs] [llength $cells] \
        [expr {100.0 * $area / (($sx1 - $sx0) * ($y1 - $y0))}]]
      incr total [llength $regs]
    }
  }
  puts "Band: $total boundary registers fenced, $shared reached from more than one partition left out"
  if {$total < 4 * 1800} { error "bands.tcl: only $total boundary registers found" }
}

# Release the fences after global placement. This OpenROAD's placement check indexes the rows as if they
# covered the whole core, which the partitions cut, so any fence at the top stops it (vector range check
# 603 >= 375 in check_placement, and DPL-0400 in the placement improver). The global placer has put every
# member inside its band by then, and the legalizer only moves cells by fractions of a micron.
proc release_spine_bands {} {
  set block [ord::get_db_block]
  set inside 0
  set outside 0
  set released 0
  foreach name $::band_partitions {
    for {set slice 0} {$slice < $::band_slices} {incr slice} {
      set group [$block findGroup ${name}_band_$slice]
      if {$group eq "NULL"} { error "bands.tcl: no fence ${name}_band_$slice" }
      set region [$group getRegion]
      set box [lindex [$region getBoundaries] 0]
      foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          incr inside
        } else {
          incr outside
        }
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
      odb::dbRegion_destroy $region
      incr released
    }
  }
  puts "Band: $released fences released, $inside members inside their band and $outside outside"
  if {$outside > 0} { error "bands.tcl: $outside fence members outside their band after global placement" }
}
