# Stage checks

# Each check adds its failures here and reports its progress
set ::check_failures {}

proc check_fail {message} {
  puts "FAIL: $message"
  lappend ::check_failures $message
}

proc check_pass {message} {
  puts "ok: $message"
}

# Read an SDC and fail on every object that it names and does not find, and on every other warning
proc check_sdc_read {sdc_file} {
  if {![file exists $sdc_file]} {
    check_fail "SDC $sdc_file is missing"
    return
  }
  set output ""
  set misses 0
  if {[catch { tee -variable output [list read_sdc $sdc_file] } message]} {
    check_fail "SDC $sdc_file stopped at an error ($message)"
    incr misses
  }
  foreach line [split $output "\n"] {
    if {[regexp -nocase {not found|no matching|matches nothing|warning|error} $line]} {
      check_fail "SDC: $line"
      incr misses
    }
  }
  if {$misses == 0} { check_pass "every object named in $sdc_file exists" }
}

# Fail on unconstrained endpoints, unclocked registers, missing port delays and loops
proc check_constraints {} {
  set output ""
  tee -variable output { check_setup -verbose }
  set problems 0
  foreach line [split $output "\n"] {
    if {[regexp {^Warning|^Error} $line]} {
      check_fail "check_setup: $line"
      incr problems
    }
  }
  if {$problems == 0} { check_pass "check_setup is clean" }
}

# Macros lie inside the core on the site grid and overlap nothing, and once placement is legal no cell is in a halo
proc check_macros {halo_um legal} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [um_to_dbu $halo_um]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {[llength $macros] == 0} {
    check_fail "no macro found"
    return
  }
  set bad 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      check_fail "macro $name is not fixed ([$inst getPlacementStatus])"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fail "macro $name lies outside the core"
      incr bad
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      check_fail "macro $name is off the manufacturing grid"
      incr bad
    }
  }

  # Look for overlaps and for cells inside a halo
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || (!$legal && ![[$inst getMaster] isBlock])} continue
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      if {$macro eq $inst} continue
      set keep [$macro getBBox]
      set margin [expr {[$master isBlock] ? 0 : $halo}]
      if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
          [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
        incr bad
        if {$bad <= 20} { puts "[$inst getName] lies within $halo_um um of macro [$macro getName]" }
      }
    }
  }
  if {$bad == 0} {
    check_pass "[llength $macros] macros inside the core, on grid, clear of each other and of cells"
  } else {
    check_fail "$bad macro placement faults"
  }
}

# Every supply pin sits on a supply net, and each supply net passes check_power_grid
# (before legal placement, only the grid itself)
proc check_supplies {nets legal} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open > 0} {
    check_fail "$open supply pins are not connected"
  } else {
    check_pass "every supply pin is connected"
  }
  foreach net $nets {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch { check_power_grid -net $net {*}$options } message]} {
      check_fail "check_power_grid $net: $message"
    } else {
      check_pass "check_power_grid $net"
    }
  }
}

# Every cell on a legal site, in its fence and clear of blockages
proc check_legal_placement {} {
  if {[catch { check_placement -verbose } message]} {
    check_fail "check_placement: $message"
  } else {
    check_pass "check_placement is clean"
  }
}

proc check_summary {name} {
  set count [llength $::check_failures]
  if {$count > 0} {
    puts "$name: $count failures"
    exit 1
  }
  puts "$name: passed"
}
