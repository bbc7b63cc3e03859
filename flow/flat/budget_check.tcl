# Partition port budget check

set script_folder [file dirname [file normalize [info script]]]
source $script_folder/channel_budgets.tcl

set sdcs {}
set orientation_file ""
set report_file ""
set times_files {}
for {set i 0} {$i < $argc} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    --sdc { lassign [split [lindex $argv [incr i]] =] mode path; dict set sdcs $mode $path }
    --orientation { set orientation_file [lindex $argv [incr i]] }
    --report { set report_file [lindex $argv [incr i]] }
    default { lappend times_files $word }
  }
}
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Read the partitions' orientation in the top
set orientation {}
if {![file exists $orientation_file]} {
  puts "FAIL: the orientation file '$orientation_file' is missing"
  exit 1
}
set channel [open $orientation_file]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "orientation"} { dict set orientation [lindex $line 1] [lindex $line 2] }
}
close $channel

# Read the pin times of each flat session
set sessions {}
foreach path $times_files {
  if {![file exists $path]} {
    puts "FAIL: $path is missing; run make flat-timing first"
    exit 1
  }
  puts "Budget: reading $path"
  set session [dict create clocks {} ports {} means {} clock_pins {} pins {} states {}]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      session { lassign $fields - mode corner top partition; dict set session mode $mode; dict set session corner $corner }
      clock { dict set session clocks [lindex $fields 1] [lindex $fields 2] }
      port { dict set session ports [lindex $fields 1] [lindex $fields 2] }
      mean { dict set session means [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
      clock_pin { dict set session clock_pins [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] [lrange $fields 4 5] }
      pin { dict set session pins [lindex $fields 1] [lindex $fields 2] [lindex $fields 4] [lrange $fields 5 6] }
      constant - unused - untimed {
        dict set session states [lindex $fields 1] [lindex $fields 2] [list [lindex $fields 0] [lindex $fields end]]
      }
      default { puts "FAIL: $path has a line that the check does not read: $line"; exit 1 }
    }
  }
  close $channel
  if {![dict exists $session mode]} { puts "FAIL: $path names no session"; exit 1 }
  dict set sessions "[dict get $session mode] [dict get $session corner]" $session
}
foreach mode [dict keys $sdcs] {
  foreach corner {slow fast} {
    if {![dict exists $sessions "$mode $corner"]} { fail "no pin times of the $mode mode at $corner" }
  }
}
if {$failures} { exit 1 }

# Name a group of pins: bus bits as a range, and three or more names of one family as family_*
proc group_label {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} { dict lappend bits $base $index } else { dict set bits $name {} }
  }
  set families {}
  dict for {base indices} $bits {
    set label $base
    if {[llength $indices]} {
      set indices [lsort -integer $indices]
      set low [lindex $indices 0]
      set high [lindex $indices end]
      if {$high == $low} {
        set label "$base\[$high\]"
      } elseif {$high - $low + 1 == [llength $indices]} {
        set label "$base\[$high:$low\]"
      } else {
        set label "$base\[...\]"
      }
    }
    set family [expr {[string first _ $base] > 0 ? [string range $base 0 [string last _ $base]-1] : $base}]
    dict lappend families $family $label
  }
  set parts {}
  dict for {family labels} $families {
    if {[llength $labels] >= 3} { lappend parts "${family}_*" } else { lappend parts {*}$labels }
  }
  return [join $parts ", "]
}

set corner_names {slow SS fast FF}
set group_failures {}
set report_lines {}
dict for {mode sdc} $sdcs {
  set ports [dict get $sessions "$mode slow" ports]
  set budgets [channel_budgets $sdc $ports]
  puts "Budget: $mode budgets from $sdc, [dict size [dict get $budgets input]] inputs and\
    [dict size [dict get $budgets output]] outputs"

  # Asynchronous pins are bounded by a max delay from the pin and have no hold check
  set asynchronous {}
  foreach exception [dict get $budgets exceptions] {
    foreach object [dict get $exception from] {
      if {[lindex $object 0] eq "port"} { dict lappend asynchronous [lindex $object 1] [dict get $exception kind] }
    }
  }
  set clock_ports [dict map {clock settings} [dict get $budgets clocks] { dict get $settings port }]

  # Group the pins by budget
  set groups {}
  dict for {port direction} $ports {
    if {$port in [dict values $clock_ports]} continue
    set kind [expr {$direction eq "input" ? "input" : "output"}]
    if {[dict exists $asynchronous $port]} {
      if {[lsort -unique [dict get $asynchronous $port]] ne {false_path max_delay}} {
        fail "$mode: $port has exceptions ([dict get $asynchronous $port]) that make it neither timed nor asynchronous"
        continue
      }
      set key [list $kind asynchronous]
    } elseif {[dict exists $budgets $kind $port]} {
      set entries [dict get $budgets $kind $port]
      if {![dict exists $entries max] || ![dict exists $entries min] || [llength [dict get $entries max]] != 1
          || [llength [dict get $entries min]] != 1} {
        fail "$mode: $port has not one max and one min $kind delay in $sdc"
        continue
      }
      set late [lindex [dict get $entries max] 0]
      set early [lindex [dict get $entries min] 0]
      if {[dict get $late clock] ne [dict get $early clock] || [dict get $late against] ne [dict get $early against]} {
        fail "$mode: the max and min $kind delays of $port count from different references"
        continue
      }
      set key [list $kind [dict get $late clock] [dict get $late against] [dict get $late value] [dict get $early value]]
    } elseif {[dict exists $budgets case $port]} {
      set key [list $kind constant]
    } else {
      fail "$mode: $port has no budget in $sdc"
      continue
    }
    dict lappend groups $key $port
  }

  set rows {}
  dict for {key names} $groups {
    set label [group_label $names]
    lassign $key kind clock against late_budget early_budget
    foreach instance [lsort [dict keys $orientation]] {
      set row [dict create compared {} outside {} late {} early {} skipped {}]
      foreach corner {slow fast} {
        set session [dict get $sessions "$mode $corner"]
        if {![dict exists $session means $instance]} { fail "$mode $corner: no register arrival of $instance"; continue }

        # The flat clock of this copy that the budget's clock becomes, and its arrival at the copy's pin
        set flat_clock ""
        if {$clock ni {asynchronous constant}} {
          set clock_port [dict get $clock_ports $clock]
          if {![dict exists $session clock_pins $instance $clock_port]} {
            fail "$mode $corner: no clock reaches $instance/$clock_port"
            continue
          }
          set arriving [dict keys [dict get $session clock_pins $instance $clock_port]]
          if {[llength $arriving] != 1} { fail "$mode $corner: $instance/$clock_port carries $arriving"; continue }
          set flat_clock [lindex $arriving 0]
          lassign [dict get $session clock_pins $instance $clock_port $flat_clock] clock_late clock_early
          if {![dict exists $session means $instance $flat_clock]} {
            fail "$mode $corner: no register of $instance on $flat_clock"
            continue
          }
          set mean [dict get $session means $instance $flat_clock]
          set period [dict get $session clocks $flat_clock]
          set own_period [dict get $budgets clocks $clock period]
          if {abs($period - $own_period) > 0.5} {
            fail "$mode $corner: $flat_clock has a period of $period ps at the top and $clock $own_period ps in the partition"
          }
          set setup_uncertainty [dict get $budgets uncertainty $clock setup]
          set hold_uncertainty [dict get $budgets uncertainty $clock hold]
        }

        foreach port $names {
          set where "$mode [dict get $corner_names $corner] $instance/$port"
          set state [expr {[dict exists $session states $instance $port] ? [dict get $session states $instance $port] : {}}]
          set timed [dict exists $session pins $instance $port]

          # Pins the budget does not apply to
          if {$clock eq "asynchronous"} { dict set row skipped "asynchronous, not compared" 1; continue }
          if {[dict exists $budgets case $port]} {
            if {$timed} { fail "$where is timed at the top, and the partition holds it at [dict get $budgets case $port]" }
            dict set row skipped "held by the partition" 1
            continue
          }
          if {[lindex $state 0] eq "untimed"} { fail "$where is not timed at the top ([lindex $state 1])"; continue }
          if {[lindex $state 0] eq "constant"} { dict set row skipped "held by the top" 1; continue }
          if {[lindex $state 0] eq "unused"} { dict set row skipped "unused at the top" 1; continue }
          if {!$timed} { fail "$where has no pin times"; continue }

          set clocks [dict get $session pins $instance $port]
          foreach other [dict keys $clocks] {
            if {$other ne $flat_clock} { fail "$where is reached from $other, and its budget is on $flat_clock" }
          }
          if {![dict exists $clocks $flat_clock]} continue
          lassign [dict get $clocks $flat_clock] late early
          if {$late eq "-" || $early eq "-"} { fail "$where lacks a [expr {$late eq "-" ? "late" : "early"}] figure"; continue }

          # Margins: positive where the top stays within the partition's budget
          set early_reference [expr {$against eq "pin" ? $clock_early : $mean}]
          set late_reference [expr {$against eq "pin" ? $clock_late : $mean}]
          if {$kind eq "input"} {
            set late_margin [expr {$early_reference + $late_budget - $late}]
            set early_margin [expr {$early - ($late_reference + $early_budget)}]
          } else {
            set late_margin [expr {$late - ($period + $early_reference - $setup_uncertainty - $late_budget)}]
            set early_margin [expr {($late_reference + $hold_uncertainty - $early_budget) - $early}]
          }
          dict set row compared $port 1
          set outside 0
          foreach side {late early} margin [list $late_margin $early_margin] {
            if {$margin < 0} {
              set outside 1
              lappend report_lines [format "%s %s margin %.1f ps" $where $side $margin]
            }
            set worst [dict get $row $side]
            if {![llength $worst] || $margin < [lindex $worst 0]} {
              dict set row $side [list $margin "$port [dict get $corner_names $corner]"]
            }
          }
          if {$outside} { dict set row outside $port 1 }
        }
      }
      dict set rows [list $label $kind $clock $against $late_budget $early_budget $instance] $row
    }
  }

  # Print the worst margin of each group and copy
  puts ""
  puts "Port budgets of the $mode mode, worst margin in ps over SS and FF, negative outside the budget"
  set shown ""
  foreach row_key [lsort -dictionary -index 2 [lsort -dictionary -index 1 [dict keys $rows]]] {
    set row [dict get $rows $row_key]
    lassign $row_key label kind clock against late_budget early_budget instance
    set group [lrange $row_key 0 end-1]
    if {$group ne $shown} {
      set shown $group
      if {$clock in {asynchronous constant}} {
        puts "\n$label, ${kind}s, $clock"
      } else {
        puts "\n$label, ${kind}s on $clock from the [expr {$against eq "pin" ? "clock pin" : "mean arrival"}],\
          max $late_budget ps, min $early_budget ps"
      }
      puts [format "  %-6s %-6s %5s %8s  %-32s %-32s" copy orient pins outside "late margin, pin, corner" \
        "early margin, pin, corner"]
    }
    set cells {}
    foreach side {late early} {
      set worst [dict get $row $side]
      lappend cells [expr {[llength $worst] ? [format "%7.1f %s" {*}$worst] : [join [dict keys [dict get $row skipped]] ", "]}]
    }
    puts [format "  %-6s %-6s %5d %8d  %-32s %-32s" $instance [dict get $orientation $instance] \
      [dict size [dict get $row compared]] [dict size [dict get $row outside]] {*}$cells]
    if {[dict size [dict get $row outside]]} {
      lappend group_failures "$mode: [dict size [dict get $row outside]] of [dict size [dict get $row compared]] pins of\
        $instance ($label) are outside the budget"
    }
  }
}

puts ""
foreach message $group_failures { fail $message }
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel "# Partition pins outside their budget, written by flow/flat/budget_check.tcl"
  puts $channel [join $report_lines \n]
  close $channel
}
puts ""
if {$failures} {
  puts "Budget check: FAIL, $failures failures, [llength $report_lines] pin margins outside the budget"
  exit 1
}
puts "Budget check: every pin of every copy is within its budget in every mode at SS and FF"
