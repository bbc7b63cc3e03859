# Clock leaf edits after the tree

# Split every leaf net of the built tree whose registers spread wider than max_span_um in x or y. The
# registers are sorted along the wider axis and cut into equal groups; the leaf buffer keeps the first
# group and moves to its middle, and each other group gets a buffer of the same cell, fed from the same
# net as the leaf buffer, at the middle of its registers. Returns the number of buffers added.
proc split_wide_leaves {max_span_um} {
  set block [ord::get_db_block]
  set max_span [ord::microns_to_dbu $max_span_um]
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
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[$inst getMaster] eq "" || [[$inst getMaster] isBlock] || ![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
        set leaf 0
        break
      }
      set box [$inst getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {!$leaf || [llength $sinks] < 2} continue
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {max($width, $height)}]
    if {$span <= $max_span} continue
    incr leaves
    set groups [expr {int(ceil(double($span) / $max_span))}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
    for {set group 0} {$group * $size < [llength $sinks]} {incr group} {
      set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set x [expr {$sum_x / [llength $members] - [[$buffer getMaster] getWidth] / 2}]
      set y [expr {$sum_y / [llength $members]}]
      if {$group == 0} {
        $buffer setLocation $x $y
        continue
      }
      set index [incr ::clock_split_count]
      set new [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$index]
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      [$new findITerm A] connect $feed
      set new_net [odb::dbNet_create $block clknet_split_$index]
      $new_net setSigType CLOCK
      [$new findITerm Y] connect $new_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      incr added
    }
  }
  puts "Clock: $leaves leaf nets wider than $max_span_um um split, $added buffers added"
  return $added
}
if {![info exists ::clock_split_count]} { set ::clock_split_count 0 }
