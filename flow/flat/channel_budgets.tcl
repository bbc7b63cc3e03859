# Partition budgets from the channel SDC

# Evaluate the channel SDC of one mode in an interpreter of its own, against the partition's ports
# (a dict of name and direction), and return what it sets: clocks, uncertainty, case analysis, the
# input and output delays of each port, and the exceptions. Commands that only shape the partition's
# own analysis (drivers, loads, derates) are accepted and dropped. Any other command is an error, so
# that a new kind of constraint stops the check instead of slipping past it.
proc channel_budgets {sdc ports} {
  set sandbox [interp create]
  set ::channel_budgets::sandbox $sandbox
  set ::channel_budgets::ports $ports
  set ::channel_budgets::result [dict create clocks {} uncertainty {} case {} input {} output {} exceptions {}]
  $sandbox eval { rename source {} }
  foreach command {source create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
                   set_load get_ports get_clocks get_lib_cells all_inputs all_outputs all_clocks at_mean_arrival
                   set_input_delay set_output_delay set_max_delay set_false_path} {
    interp alias $sandbox $command {} ::channel_budgets::$command
  }
  try {
    $sandbox eval [::channel_budgets::read $sdc]
  } finally {
    interp delete $sandbox
  }
  return $::channel_budgets::result
}

namespace eval ::channel_budgets {
  proc read {path} {
    if {![file exists $path]} { error "channel_budgets: $path is missing" }
    set channel [open $path]
    set text [::read $channel]
    close $channel
    return $text
  }

  # Skip the constraint helper, which the SDC loads for at_mean_arrival, and read any other file here
  proc source {path} {
    variable sandbox
    if {$path eq "/opt/signoff/sdc.tcl"} return
    $sandbox eval [read $path]
  }

  # Bus bits are literal in SDC names, so escape the brackets before matching
  proc match {patterns names kind} {
    set found {}
    foreach pattern $patterns {
      set glob [string map {[ \\[ ] \\]} $pattern]
      set matched [lsearch -all -inline -glob $names $glob]
      if {![llength $matched]} { error "channel_budgets: $kind $pattern matches nothing" }
      lappend found {*}$matched
    }
    return [lsort -unique $found]
  }

  proc get_ports {args} {
    variable ports
    set patterns [lindex $args end]
    return [lmap name [match $patterns [dict keys $ports] port] { list port $name }]
  }

  proc all_inputs {} {
    variable ports
    return [lmap name [dict keys $ports] { expr {[dict get $ports $name] eq "input" ? [list port $name] : [continue]} }]
  }

  proc all_outputs {} {
    variable ports
    return [lmap name [dict keys $ports] { expr {[dict get $ports $name] eq "output" ? [list port $name] : [continue]} }]
  }

  proc get_clocks {args} {
    variable result
    return [lmap name [match [lindex $args end] [dict keys [dict get $result clocks]] clock] { list clock $name }]
  }

  proc all_clocks {} {
    variable result
    return [lmap name [dict keys [dict get $result clocks]] { list clock $name }]
  }

  proc get_lib_cells {args} { return [list [list lib_cell [lindex $args end]]] }
  proc set_timing_derate {args} {}
  proc set_driving_cell {args} {}
  proc set_load {args} {}

  proc create_clock {args} {
    variable result
    set options [dict create -name "" -period ""]
    set objects [lindex [parse $args {-name -period -waveform} options] end]
    dict set result clocks [dict get $options -name] [dict create period [dict get $options -period] \
      port [lindex $objects 0 1]]
  }

  proc set_clock_uncertainty {args} {
    variable result
    set options {}
    set words [parse $args {} options]
    lassign $words value objects
    foreach side {-setup -hold} {
      if {[dict exists $options $side] || (![dict exists $options -setup] && ![dict exists $options -hold])} {
        foreach object $objects { dict set result uncertainty [lindex $object 1] [string range $side 1 end] $value }
      }
    }
  }

  proc set_case_analysis {value objects} {
    variable result
    foreach object $objects { dict set result case [lindex $object 1] $value }
  }

  # The words of a mean reference; the check reads the mean itself from the flat layout
  proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin mean] }

  proc set_input_delay {args} { delay input $args }
  proc set_output_delay {args} { delay output $args }

  proc delay {kind words} {
    variable result
    set options {}
    lassign [parse $words {-clock -reference_pin} options] value objects
    if {![dict exists $options -clock]} { error "channel_budgets: a $kind delay without a clock" }
    set against [expr {[dict exists $options -reference_pin] ? "mean" : "pin"}]
    set sides [lmap side {max min} { expr {[dict exists $options -$side] ? $side : [continue]} }]
    if {![llength $sides]} { set sides {max min} }
    foreach object $objects {
      foreach side $sides {
        set entry [dict create clock [dict get $options -clock] against $against value $value]
        if {[dict exists $options -add_delay] && [dict exists $result $kind [lindex $object 1] $side]} {
          dict set result $kind [lindex $object 1] $side [concat [dict get $result $kind [lindex $object 1] $side] [list $entry]]
        } else {
          dict set result $kind [lindex $object 1] $side [list $entry]
        }
      }
    }
  }

  proc set_max_delay {args} { exception max_delay $args }
  proc set_false_path {args} { exception false_path $args }

  proc exception {kind words} {
    variable result
    set options {}
    set rest [parse $words {-from -to -through} options]
    set entry [dict create kind $kind sides {max min} ignore_latency [dict exists $options -ignore_clock_latency]]
    if {$kind eq "max_delay"} { dict set entry value [lindex $rest 0]; dict set entry sides max }
    if {[dict exists $options -hold]} { dict set entry sides min }
    if {[dict exists $options -setup]} { dict set entry sides max }
    foreach key {from to through} {
      dict set entry $key [expr {[dict exists $options -$key] ? [dict get $options -$key] : {}}]
    }
    dict with result { lappend exceptions $entry }
  }

  # Split words into options and the rest; options in valued take the next word
  proc parse {words valued optionsVar} {
    upvar $optionsVar options
    set rest {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {[string match -* $word] && ![string is double -strict $word]} {
        if {$word in $valued || $word in {-from -to -through}} {
          dict set options $word [lindex $words [incr i]]
        } else {
          dict set options $word 1
        }
      } else {
        lappend rest $word
      }
    }
    return $rest
  }
}
