# Power bump feed points

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bump_pitch [expr {round($::env(TOP_BUMP_PITCH_UM) * $units)}]
set output [open $::env(BUMP_OUTPUT) w]
puts $output "# Feed points of the assumed power bumps, written by flow/ssc_top/bumps.tcl"

# Find each rail's M9 columns with their extent, and its M8 rows
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "bumps.tcl: no net $net_name" }
  set columns($net_name) [dict create]
  set rows($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M9 { dict set columns($net_name) [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]] }
        M8 { lappend rows($net_name) [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
  }
  set rows($net_name) [lsort -unique -integer $rows($net_name)]
  if {[dict size $columns($net_name)] == 0 || [llength $rows($net_name)] == 0} {
    error "bumps.tcl: $net_name has no M8 or M9 straps"
  }
}

# The bump array starts at the first M9 column and the first M8 row of either rail. Each rail's bumps
# lie on a grid of the bump pitch, and the two rails' grids are offset by half of it in x and in y.
set x0 [lindex [lsort -integer [concat [dict keys $columns(VDD)] [dict keys $columns(VSS)]]] 0]
set y0 [lindex [lsort -integer [concat $rows(VDD) $rows(VSS)]] 0]
set first_rail [expr {[dict exists $columns(VDD) $x0] ? "VDD" : "VSS"}]
proc on_grid {value origin pitch} {
  return [expr {(($value - $origin) % $pitch) == 0}]
}

foreach net_name {VDD VSS} {
  set shift [expr {$net_name eq $first_rail ? 0 : $bump_pitch / 2}]
  # A bump feeds the M9 strap at its centre and 6 um to either side, inside the bump's pad, because one
  # point per bump overstates the drop
  set points {}
  set bumps 0
  dict for {x extent} $columns($net_name) {
    if {![on_grid $x [expr {$x0 + $shift}] $bump_pitch]} continue
    lassign $extent low high
    foreach y $rows($net_name) {
      if {![on_grid $y [expr {$y0 + $shift}] $bump_pitch]} continue
      incr bumps
      foreach along {-6.0 0.0 6.0} {
        set point [expr {$y + round($along * $units)}]
        if {$point < $low || $point > $high} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $units}] [expr {double($point) / $units}]]
      }
    }
  }
  if {$bumps == 0} { error "bumps.tcl: no bump of $net_name lands on a crossing of its own straps" }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  puts "Bumps: $net_name has $bumps bumps, [llength $points] feed points"
}
close $output
puts "Bumps: wrote $::env(BUMP_OUTPUT)"
