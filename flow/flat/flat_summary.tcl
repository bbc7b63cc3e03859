# Flat timing summary

set require_clean 0
set output ""
set logs {}
for {set i 0} {$i < $argc} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    --require-clean { set require_clean [lindex $argv [incr i]] }
    --output { set output [lindex $argv [incr i]] }
    default { lappend logs $word }
  }
}
set corner_names {slow SS fast FF}
set faults {}
set table {}
set worst_lines {}
set region_lines {}
set spread_lines {}
set sources {}
set violations {}

# Read each session's figures
foreach log $logs {
  if {![file exists $log]} { lappend faults "$log is missing"; continue }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set session [file rootname [file tail $log]]
  if {![regexp -line {^Flat: (\S+) mode at (\S+), top (\S+), partition (\S+)$} $text -> mode corner top partition]} {
    lappend faults "$log does not name its session"
    continue
  }
  set corner_name [dict get $corner_names $corner]
  lappend sources "Read the top's $top with the partition's $partition"
  foreach line [regexp -all -inline -line {^Flat: FAIL.*$} $text] { lappend faults "$mode $corner_name: [string range $line 6 end]" }
  if {![regexp -line {^Flat: done$} $text]} { lappend faults "the $mode session at $corner did not finish (see $log)" }
  set pattern {^Flat: figures (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$}
  if {![regexp -line $pattern $text -> - - setup_wns setup_tns setup_count hold_wns hold_tns hold_count]} {
    lappend faults "$mode $corner_name has no figures line"
    continue
  }
  foreach figure [list $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count] {
    if {![string is double -strict $figure]} { lappend faults "$mode $corner_name has the figure '$figure'" }
  }
  lappend table [format "%-6s %-6s %10s %11s %9s %10s %11s %9s" $mode $corner_name $setup_wns $setup_tns $setup_count \
    $hold_wns $hold_tns $hold_count]
  foreach check {setup hold} wns [list $setup_wns $hold_wns] count [list $setup_count $hold_count] {
    if {[string is double -strict $wns] && $wns < 0} { lappend violations "$mode $corner_name $check $wns ps on $count endpoints" }
    if {![regexp -line "^Flat: worst $check $mode $corner (.*)$" $text -> worst]} {
      lappend faults "$mode $corner_name has no worst $check path line"
    } else {
      lappend worst_lines [format "%-6s %-3s %-6s %s" $mode $corner_name $check $worst]
    }
  }
  foreach {- line} [regexp -all -inline -line "^Flat: $mode $corner (failing .*)$" $text] {
    lappend region_lines "$mode $corner_name $line"
  }
  set spread [regexp -all -inline -line {^Spread: .*$} $text]
  if {[llength $spread] < 3} { lappend faults "$mode $corner_name has no clock spread table" }
  foreach line $spread { lappend spread_lines [string range $line 8 end] }
}

# Write the summary
set lines [list "Flat timing of ssc_top with its four partition copies, written by flow/flat/flat_summary.tcl" ""]
lappend lines {*}[lsort -unique $sources] ""
lappend lines "Slack in ps; failing counts endpoints with negative slack"
lappend lines [format "%-6s %-6s %10s %11s %9s %10s %11s %9s" Mode Corner "Setup WNS" "Setup TNS" Failing "Hold WNS" \
  "Hold TNS" Failing]
lappend lines {*}$table "" "Worst paths" {*}$worst_lines "" "Failing endpoints by region" {*}$region_lines ""
lappend lines "Register clock arrival" {*}$spread_lines ""
if {[llength $faults]} {
  foreach fault $faults { lappend lines "FAIL: $fault" }
} elseif {[llength $violations]} {
  lappend lines "Flat timing is not clean: [join $violations {, }]"
} else {
  lappend lines "Flat timing is clean in every mode at SS and FF"
}
if {$output ne ""} {
  set channel [open $output w]
  puts $channel [join $lines \n]
  close $channel
}
puts [join $lines \n]

if {[llength $faults]} { exit 1 }
if {[llength $violations]} {
  if {$require_clean} {
    puts "FAIL: flat timing is not clean, and FLAT_REQUIRE_CLEAN=1 asks for it"
    exit 1
  }
  puts "Flat timing: violations reported, not enforced (FLAT_REQUIRE_CLEAN=1 fails on them)"
}
