# Clock tree procedures

# Move every clock gate to the middle of the registers that it clocks, so that its branch is a short
# leaf tree. A gate named in the dictionary goes to the point given there, in database units.
proc place_clock_gates {{fixed_points {}}} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set point ""
    dict for {pattern location} $fixed_points {
      if {[string match $pattern [$inst getName]]} { set point $location }
    }
    if {$point eq ""} {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach sink [$gclk getITerms] {
        if {[$sink getInst] eq $inst || [$sink getIoType] ne "INPUT"} continue
        set box [[$sink getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      if {$count == 0} continue
      set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    lassign $point x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
  }
  return $moved
}

# Take the clock pins of the named instances off their nets until the tree is built, and return
# {instance pin net} for each
proc detach_clock_pins {instance_names} {
  set block [ord::get_db_block]
  set detached {}
  foreach name $instance_names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin_name $name/[[$iterm getMTerm] getName]
      if {![sta::is_clock [get_pins $pin_name]]} continue
      lappend detached [list $name [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}
