# Budget views of the partition, for the top's timing repairs
#
# The partition's own timing view carries its real arcs, whose setup checks at the spine-side inputs leave
# more than 500 ps of slack, so the top's repairs hold nothing to the port budgets (run 023's budget check:
# spine-side inputs up to 72.7 ps late at SS, responses 47.4 ps late and 24.8 ps early). A budget view is
# the same view with each budgeted pin's arcs replaced by its budget, counted from the partition's mean
# register clock arrival at this corner, so that the top's repairs see the budgets of the floorplan
# document ("Port budgets") as constraints. Sign-off and flat timing still read the real views.
#
# * Inputs counted from the mean arrival: the setup arc becomes period - setup uncertainty - mean - late
#   budget + late margin, so that the top's setup check asks for an arrival no later than the mean plus the
#   budget less the margin; the hold arc becomes mean + early budget - hold uncertainty + early margin.
# * Outputs counted from the mean arrival: clock to output becomes mean - early budget, the earliest time
#   the budget lets the output change, so that the top's hold checks see the budget's minimum. The latest
#   time is kept by a maximum delay through the pins (written to the exceptions file), whose value is
#   late budget - early budget + setup uncertainty - late margin, the same at every corner.
# * Pins counted from a clock pin (the receive inputs) and pins without a budget keep their real arcs.
#
# The mean comes from the partition's final database and parasitics, timed as the view was written: this
# corner's Liberty, the view's SDC (without the input driver) and propagated clocks.

foreach name {BUDGET_ODB BUDGET_SPEF BUDGET_LIBERTY BUDGET_SDC BUDGET_CHANNEL_SDC BUDGET_LAYER_RC BUDGET_VIEW
              BUDGET_OUTPUT BUDGET_CORNER BUDGET_LATE_MARGIN BUDGET_EARLY_MARGIN BUDGET_FLAT_LIB} {
  if {![info exists ::env($name)]} { error "budget_views.tcl: $name is not set" }
}
foreach name {BUDGET_ODB BUDGET_SPEF BUDGET_SDC BUDGET_CHANNEL_SDC BUDGET_VIEW} {
  if {![file exists $::env($name)]} { error "budget_views.tcl: $::env($name) is missing" }
}
set late_margin $::env(BUDGET_LATE_MARGIN)
set early_margin $::env(BUDGET_EARLY_MARGIN)

# The partition, timed as its view was written
read_db $::env(BUDGET_ODB)
foreach library $::env(BUDGET_LIBERTY) { read_liberty $library }
read_sdc $::env(BUDGET_SDC)
source $::env(BUDGET_LAYER_RC)
read_spef $::env(BUDGET_SPEF)
set_propagated_clock [all_clocks]

# The budgets, read from the partition's functional SDC
source $::env(BUDGET_FLAT_LIB)/channel_budgets.tcl
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getIoType]
  if {$type eq "INPUT"} { dict set ports [$bterm getName] input }
  if {$type eq "OUTPUT"} { dict set ports [$bterm getName] output }
}
set budgets [channel_budgets $::env(BUDGET_CHANNEL_SDC) $ports]

# Mean register clock arrival of each clock at this corner, in ps from its port
set means {}
dict for {clock settings} [dict get $budgets clocks] {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  if {[dict size $corner_means] != 1} { error "budget_views.tcl: no single mean arrival of $clock" }
  dict set means $clock [sta::time_sta_ui [lindex [dict values $corner_means] 0]]
  puts [format "Budget views: %s %s registers at %.1f ps mean from the %s pin" $::env(BUDGET_CORNER) $clock \
    [dict get $means $clock] [dict get $settings port]]
}

# The arcs of each budgeted pin: {kind clock port-of-clock values-by-arc}
set plan {}
set exceptions {}
foreach kind {input output} {
  dict for {port sides} [dict get $budgets $kind] {
    if {[dict exists $budgets case $port]} continue
    if {![dict exists $sides max] || ![dict exists $sides min]} continue
    set late [dict get $sides max]
    set early [dict get $sides min]
    if {[llength $late] != 1 || [llength $early] != 1} { error "budget_views.tcl: $port has more than one budget" }
    set late [lindex $late 0]
    set early [lindex $early 0]
    if {[dict get $late clock] ne [dict get $early clock]} { error "budget_views.tcl: $port is budgeted on two clocks" }
    if {[dict get $late against] ne "mean" || [dict get $early against] ne "mean"} continue
    set clock [dict get $late clock]
    set mean [dict get $means $clock]
    set period [dict get $budgets clocks $clock period]
    set setup_uncertainty [dict get $budgets uncertainty $clock setup]
    set hold_uncertainty [dict get $budgets uncertainty $clock hold]
    set late_budget [dict get $late value]
    set early_budget [dict get $early value]
    set clock_port [dict get $budgets clocks $clock port]
    if {$kind eq "input"} {
      set setup [expr {$period - $setup_uncertainty - $mean - $late_budget + $late_margin}]
      set hold [expr {$mean + $early_budget - $hold_uncertainty + $early_margin}]
      dict set plan $port [list input $clock_port [dict create setup_rising $setup hold_rising $hold]]
    } else {
      set output_delay [expr {$mean - $early_budget}]
      dict set plan $port [list output $clock_port [dict create rising_edge $output_delay]]
      set limit [format %.1f [expr {$late_budget - $early_budget + $setup_uncertainty - $late_margin}]]
      dict lappend exceptions [list $clock $limit] $port
    }
  }
}

# Rewrite the view: the values of each budgeted pin's constraint and delay tables become the budget's
# constant; its transition tables, capacitances and the clock pins' tree paths stay as they are.
set file [open $::env(BUDGET_VIEW)]
set lines [split [read $file] "\n"]
close $file
set pin ""
set related ""
set type ""
set table ""
set rewritten {}
set output_lines {}
foreach line $lines {
  if {[regexp {^library \((\S+)\) \{} $line -> library]} {
    set line "library (${library}_budget) \{"
  } elseif {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s+(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^(\s+)values\("([^"]*)"\);} $line -> indent numbers] && [dict exists $plan $pin]} {
    lassign [dict get $plan $pin] kind clock_port values
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
    } elseif {$related ne $clock_port} {
      error "budget_views.tcl: $pin has a $type arc from $related, and its budget is on $clock_port"
    } elseif {![dict exists $values $type]} {
      error "budget_views.tcl: $kind $pin has a $type arc, which its budget does not set"
    } elseif {$table in {rise_constraint fall_constraint cell_rise cell_fall}} {
      set value [format %.5f [dict get $values $type]]
      set count [llength [split $numbers ,]]
      set line "${indent}values(\"[join [lrepeat $count $value] ,]\");"
      dict set rewritten $pin $type 1
    }
  }
  lappend output_lines $line
}

# Every budgeted pin has each of its arcs rewritten
set counts {}
dict for {pin entry} $plan {
  lassign $entry kind clock_port values
  foreach type [dict keys $values] {
    if {![dict exists $rewritten $pin $type]} { error "budget_views.tcl: $kind $pin has no $type arc in the view" }
  }
  dict incr counts "$kind on $clock_port"
}
set file [open $::env(BUDGET_OUTPUT) w]
puts -nonewline $file [join $output_lines "\n"]
close $file
dict for {group count} $counts { puts "Budget views: $::env(BUDGET_CORNER) $count ${group} pins set to their budgets" }

# The maximum delays through the outputs, the same at every corner
if {[info exists ::env(BUDGET_EXCEPTIONS)] && $::env(BUDGET_EXCEPTIONS) ne ""} {
  set file [open $::env(BUDGET_EXCEPTIONS) w]
  puts $file "# Maximum delays through the partition's outputs for the top's repairs, in ps: {clock limit} {ports}."
  puts $file "# Written by flow/ssc_top/budget_views.tcl from the partition's functional SDC."
  dict for {key names} $exceptions {
    puts $file [list $key [lsort -dictionary $names]]
    puts "Budget views: outputs on [lindex $key 0] limited to [lindex $key 1] ps through the pin, [llength $names] pins"
  }
  close $file
}
puts "Budget views: wrote $::env(BUDGET_OUTPUT)"
