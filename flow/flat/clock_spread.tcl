# Clock arrival spread across both levels

# Group each clock's register arrivals by level: the spine, or the partition copy that holds them.
# Each arrival is the latency of the register's active edge midway between early and late, which is
# what the budgets' mean counts from.
puts "Spread: $mode mode at $corner, clock arrival at the registers in ps, register files and clock gates left out,\
  against the mean of all of the clock's registers"
puts [format "Spread: %-12s %-6s %9s %8s %8s %8s %9s %8s" clock group registers min mean max offset spread]
dict for {clock pins} $register_latencies {
  set groups [dict create]
  set all {}
  dict for {pin scenes} $pins {
    set group [flat_region $pin]
    dict for {scene time} $scenes {
      set time [sta::time_sta_ui $time]
      dict lappend groups $group $time
      lappend all $time
    }
  }
  set common [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  if {[dict size $groups] > 1} { dict set groups all $all }
  foreach group [concat spine $partitions all] {
    if {![dict exists $groups $group]} continue
    set times [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {max($common - $low, $high - $common)}]
    puts [format "Spread: %-12s %-6s %9d %8.1f %8.1f %8.1f %+9.1f %8.1f" $clock $group [llength $times] \
      $low $mean $high [expr {$mean - $common}] $spread]
  }
}
