# Power bump feed points

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set output [open $::env(BUMP_OUTPUT) w]
puts $output "# Feed points of the assumed power bumps"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "bumps.tcl: no net $net_name" }

  # Find the rail's M9 columns with their extent, and its M8 rows
  set columns [dict create]
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M9 { dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]] }
        M8 { lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
  }
  set rows [lsort -unique -integer $rows]
  if {[dict size $columns] == 0 || [llength $rows] == 0} { error "bumps.tcl: $net_name has no M8 or M9 straps" }

  # A bump sits where a column of its rail crosses a row of its rail. Feed the M9 strap at the bump's
  # centre and 6 um to either side, inside the bump's pad, because one point per bump overstates the drop.
  set points {}
  set bumps 0
  dict for {x extent} $columns {
    lassign $extent low high
    foreach y $rows {
      incr bumps
      foreach along {-6.0 0.0 6.0} {
        set point [expr {$y + round($along * $units)}]
        if {$point < $low || $point > $high} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $units}] [expr {double($point) / $units}]]
      }
    }
  }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  puts "Bumps: $net_name has $bumps bumps, [llength $points] feed points"
}
close $output
puts "Bumps: wrote $::env(BUMP_OUTPUT)"
