# Routed top ECO against the partitions' port budgets
#
# The top's repairs time the partition pins against the real timing views, whose arcs leave the spine-side
# inputs more than 500 ps of setup slack, so nothing holds the spine to the port budgets. A trial on run
# 023's placement that gave the tree stage's repairs the budget views ended at setup -86.3 ps and hold
# -72.4 ps against the budgets: its setup repair stopped at -36.0 ps (the spine-side inputs' paths need
# more than resizing), and its hold repair found 10,773 endpoints early, inserted 2,641 hold buffers and
# stopped, held back by the outputs' late budgets. This stage works on the routed database with the
# routed ECO's extracted parasitics instead, and changes no wire. It loads the budget views (the flow
# reads them from the budget views' folder here), holds each partition output
# group to its latest time by the maximum delays written beside the views, and swaps threshold voltage on
# the paths that miss: a path that arrives late gets one cell a round to SLVT, the one with the most
# early slack; a path that arrives early gets one cell a round to the next slower Vt (SLVT to LVT, LVT to
# RVT), the one with the most late slack. Every Vt of a cell has the same footprint and pins, so the
# routing stays as it is. The changes are made with the timer's replace_cell, and the database is written
# from this session, whose parasitics come from a SPEF file and leave the router's wires in place.
#
# Registers are swapped in a pass of their own (BUDGET_ECO_PASS=registers), since replace_cell on a flop
# stopped this OpenSTA in its next path search with the parasitics loaded. That pass reads the same views
# and parasitics, takes the spine registers that launch or capture the late paths that miss and those
# that launch the early ones (the boundary flops' clock to output is most of a spine-side input's late
# miss, review item P22), and writes their
# swaps: a register on late paths alone goes to SLVT when every one of its pins keeps more than the guard
# of early slack, and one on early paths alone goes to the next slower Vt when every pin keeps more than
# the guard of late slack; its output pins keep the guard plus the swap's own clock-to-output step. The cells pass then makes these swaps with odb's swapMaster before it reads
# the parasitics, as the routed ECO's apply stage does, and goes on as above.
#
# The register pass also takes the spine registers of the top's own paths that miss or keep less than
# the margin, guarded by the margin alone. The cells pass also moves the read data buffers beside the
# partition pins to SLVT, to centre the receive inputs in their window (see below).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set pass [expr {[info exists ::env(BUDGET_ECO_PASS)] ? $::env(BUDGET_ECO_PASS) : "cells"}]
if {$pass ni {registers cells}} { error "budget_eco.tcl: unknown pass $pass" }
set register_swaps $::env(RESULTS_DIR)/5_6_budget_registers.tcl

# The cells pass first makes the register pass's swaps, before any parasitics are read
set registers_swapped {}
if {$pass eq "cells"} {
  if {![file exists $register_swaps]} { error "budget_eco.tcl: $register_swaps is missing" }
  set file [open $register_swaps]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line name from to
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $to]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "budget_eco.tcl: cannot make $name a $to"
    }
    $inst swapMaster $master
    lappend registers_swapped $line
  }
  close $file
  puts "Budget ECO: [llength $registers_swapped] registers swapped before the parasitics were read"
}

# The read data and valid buffers beside the partition pins (post_clock.tcl, review item P15) go from
# LVT to SLVT, which centres the receive inputs in their window. The budget check of runs 027 and 029
# put them at -0.3 to +0.2 ps of their late budget at SS and 6.6 to 7.1 ps inside their early one, and
# flat timing found eight receive capture registers 1.6 to 3.1 ps late at SS, where partition run 027
# keeps only +0.85 ps of its own. On run 029's sign-off parasitics the swap takes 2.6 to 3.2 ps off the
# latest arrival at the partition pin at SS, 2.3 to 2.9 ps off the earliest, and about 0.8 ps at FF.
if {$pass eq "cells"} {
  set block [ord::get_db_block]
  set rd_buffers 0
  foreach inst [$block getInsts] {
    if {![regexp {^phy[0-3]_rd_buffer_[0-9]+$} [$inst getName]]} continue
    set from [[$inst getMaster] getName]
    if {$from ne "BUFx6f_ASAP7_75t_L"} { error "budget_eco.tcl: [$inst getName] is a $from, not the BUFx6f_ASAP7_75t_L placed" }
    $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    lappend registers_swapped [list [$inst getName] $from BUFx6f_ASAP7_75t_SL]
    incr rd_buffers
  }
  if {$rd_buffers != 4 * 257} { error "budget_eco.tcl: $rd_buffers read data buffers, expected [expr {4 * 257}]" }
  puts "Budget ECO: $rd_buffers read data and valid buffers swapped to SLVT before the parasitics were read"
}
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} { error "budget_eco.tcl: $spef is missing" }
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

# Each partition output group's latest time, through its pins to the spine's registers. OpenSTA counts
# the partitions' input pins among the register data pins, and paths into another partition's inputs are
# left to that partition's input budget, so those pins are taken out.
set capture_pins {}
foreach pin [all_registers -data_pins] {
  if {![regexp {^u_ch[0-3]/} [get_full_name $pin]]} { lappend capture_pins $pin }
}
set file [open $::env(TOP_BUDGET_EXCEPTIONS)]
set groups 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line key names
  lassign $key clock limit
  set pins {}
  foreach instance {u_ch0 u_ch1 u_ch2 u_ch3} {
    foreach name $names { lappend pins [get_pins $instance/$name] }
  }
  set_max_delay $limit -through $pins -to $capture_pins
  puts "Budget ECO: [llength $pins] partition outputs on $clock held to $limit ps through the pin"
  incr groups
}
close $file
if {!$groups} { error "budget_eco.tcl: no output budgets in $::env(TOP_BUDGET_EXCEPTIONS)" }

proc budget_misses {label} {
  puts [format "Budget ECO %s: late WNS %.1f ps on %d endpoints, early WNS %.1f ps on %d endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

proc is_fixed_cell {cell} {
  set name [get_property $cell ref_name]
  if {$name eq "ssc_channel"} { return 1 }
  # Registers keep theirs: replace_cell on a flop stopped this OpenSTA in the next path search
  if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG|fakeregfile|TAPCELL|FILLER|DECAP)} $name]} { return 1 }
  # Clock tree cells keep their Vt, so that the tree stays as built
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# One path for each failing endpoint. Run 028 had 6,097 late endpoints failing, more than the 5,000 paths
# that an earlier version searched, so the least failing of them (a top path at -1.4 ps among them) were
# never treated.
proc failing_count {side} {
  return [expr {max(1, [sta::endpoint_violation_count $side])}]
}

# The register pass: the spine registers at either end of the paths that miss, and their swaps
proc spine_register {pin} {
  # A path that starts or ends at a port has no register there
  if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} { return "" }
  if {[regexp {^u_ch[0-3]$} [get_full_name $cell]]} { return "" }
  if {![regexp {^(S?DFF|SDF)} [get_property $cell ref_name]]} { return "" }
  return $cell
}

# A late path takes the registers at both ends: the launch's clock to output and the capture's setup
# time both count. An early path takes only its launch: the capture register's own Vt moves neither the
# data nor the clock at its data pin. Up to run 034 the capture registers of early paths were taken
# too, and the pass slowed the response buffer's data slots against the responses' early budgets (run
# 034: 3,203 registers from LVT to RVT), which left the misses where they were (late -101.3 ps on 3,058
# endpoints and early -65.5 ps on 4,098 before, -101.3 ps on 3,058 and -65.5 ps on 4,096 after). On run
# 034's routed database this version slows none, and the cells pass ends at late -86.2 ps on 3,058
# endpoints and early -61.3 ps on 4,094 (run 034: -86.2 ps on 3,058 and -60.5 ps on 4,093).
proc path_registers {side} {
  set cells {}
  set ends [expr {$side eq "max" ? {startpoint endpoint} : {startpoint}}]
  foreach path [find_timing_paths -path_delay $side -group_path_count [failing_count $side] -endpoint_path_count 1 -slack_max 0] {
    foreach end $ends {
      set cell [spine_register [get_property $path $end]]
      if {$cell ne ""} { dict set cells [get_full_name $cell] $cell }
    }
  }
  return $cells
}

# A register's clock-to-output delay at its slowest (max) or fastest (min) output edge, in ps
proc clock_to_output {cell side} {
  set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {$clock eq ""} { return 0 }
  set start [get_property $clock arrival_${side}_rise]
  set delay 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {$arrival eq "" || abs($arrival) > 1e6 || abs($start) > 1e6} continue
      set delay [expr {max($delay, $arrival - $start)}]
    }
  }
  return $delay
}

# The swap changes the register's own clock-to-output delay, which the guard alone did not cover: in
# run 028 a register moved from LVT to RVT on an early path kept 20.8 ps of late slack at its output
# and then missed by 9.0 ps at sign-off, a step of 29.8 ps. Across the kit's slow and fast Liberty of
# the DFFH and SDFH registers (every value of their clock-to-output tables), one Vt step multiplies the
# clock-to-output delay by at most 1.548 between LVT and RVT (1.548 at SS, 1.495 at FF) and by at most
# 1.425 between SLVT and LVT (1.425 at SS, 1.306 at FF); RVT to SLVT takes both steps. So an output pin
# keeps the guard plus that step: ratio - 1 of its present delay going slower, 1 - 1/ratio going faster.
set ::register_vt_ratio {R-L 1.548 L-SL 1.425 R-SL 2.206}

proc vt_ratio {from to} {
  if {[dict exists $::register_vt_ratio $from-$to]} { return [dict get $::register_vt_ratio $from-$to] }
  return [dict get $::register_vt_ratio $to-$from]
}

# Every pin of the register keeps more than the guard on the named side, its output pins more than the
# guard and the swap's own step from Vt suffix `from` to `to`
proc register_keeps {cell property guard from to} {
  set ratio [vt_ratio $from $to]
  if {$property eq "slack_max"} {
    set step [expr {[clock_to_output $cell max] * ($ratio - 1)}]
  } else {
    set step [expr {[clock_to_output $cell min] * (1 - 1 / $ratio)}]
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    # In ps; a pin on no constrained path has no finite slack
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
    set needed [expr {[get_property $pin direction] eq "output" ? $guard + $step : $guard}]
    if {$slack <= $needed} { return 0 }
  }
  return 1
}

# The spine registers at either end of the top's own paths, from a spine register to a spine register,
# that miss setup or keep less than the margin. These paths are timed here as sign-off times them (no
# partition view is on them), and the swap's own step is counted above, so their registers are guarded
# by the margin alone rather than four times it. Run 029 missed setup at sign-off by 1.35 ps on two such
# paths, from u_fab2/head_valid (LVT, 15.7 ps of hold left at FF on its scan output) to two request
# crossbar registers, with every cell between them already SLVT; the register pass kept head_valid
# under the 20 ps guard.
proc own_registers {margin} {
  set spine {}
  foreach cell [all_registers -cells] {
    if {[regexp {^u_ch[0-3]$} [get_full_name $cell]]} continue
    if {[regexp {^(S?DFF|SDF)} [get_property $cell ref_name]]} { lappend spine $cell }
  }
  set cells {}
  if {![llength $spine]} { return $cells }
  foreach path [find_timing_paths -path_delay max -from $spine -to $spine -group_path_count [llength $spine] \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach end {startpoint endpoint} {
      set cell [spine_register [get_property $path $end]]
      if {$cell ne ""} { dict set cells [get_full_name $cell] $cell }
    }
  }
  return $cells
}

if {$pass eq "registers"} {
  budget_misses "before the register swaps"
  set guard [expr {4 * $::env(ECO_HOLD_MARGIN)}]
  set late [path_registers max]
  set early [path_registers min]
  set own [own_registers $::env(ECO_HOLD_MARGIN)]
  set file [open $register_swaps w]
  puts $file "# Register swaps of the budget ECO's register pass, written by flow/ssc_top/budget_eco.tcl"
  set counts {late 0 own 0 early 0 kept 0}
  # Each swap names the database instance, as the routed ECO's changes do
  dict for {name cell} [dict merge $late $own] {
    if {[dict exists $early $name]} { dict incr counts kept; continue }
    set ref [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $ref -> stem vt]} continue
    set own_path [dict exists $own $name]
    # An RVT register whose hold cannot take the two steps to SLVT may still take the one to LVT. Run
    # 029 counted RVT to SLVT as one step and swapped g_data[3].data_q[231] so, which took 14 ps off the
    # late budget misses; counted as two steps, that swap no longer keeps the guard.
    set target ""
    foreach to [expr {$vt eq "R" ? {SL L} : {SL}}] {
      if {[register_keeps $cell slack_min [expr {$own_path ? $::env(ECO_HOLD_MARGIN) : $guard}] $vt $to]} {
        set target $to
        break
      }
    }
    if {$target eq ""} {
      dict incr counts kept
      continue
    }
    puts $file [list [[sta::sta_to_db_inst $cell] getName] $ref $stem$target]
    dict incr counts [expr {$own_path ? "own" : "late"}]
  }
  dict for {name cell} $early {
    if {[dict exists $late $name] || [dict exists $own $name]} continue
    set ref [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $ref -> stem vt]} continue
    set slower [expr {$vt eq "SL" ? "L" : "R"}]
    if {![register_keeps $cell slack_max $guard $vt $slower]} { dict incr counts kept; continue }
    puts $file [list [[sta::sta_to_db_inst $cell] getName] $ref $stem$slower]
    dict incr counts early
  }
  close $file
  puts [format "Budget ECO: %d registers on late paths, %d on the top's own paths within %s ps, %d on early paths" \
    [dict size $late] [dict size $own] $::env(ECO_HOLD_MARGIN) [dict size $early]]
  puts [format "Budget ECO: %d to a faster Vt on late paths, %d on the top's own paths, %d to a slower Vt, %d kept" \
    [dict get $counts late] [dict get $counts own] [dict get $counts early] [dict get $counts kept]]
  puts "Budget ECO: register pass done"
  exit
}

set changes [open $::env(RESULTS_DIR)/5_6_budget_eco_changes.tcl w]
puts $changes "# Threshold swaps of the budget ECO, written by flow/ssc_top/budget_eco.tcl"
foreach line $registers_swapped { puts $changes $line }

# Swap to the Vt named by the suffix; returns 1 when the cell changed
proc swap_to {cell suffix} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt] || $vt eq $suffix} { return 0 }
  if {[get_lib_cells -quiet */$stem$suffix] eq ""} { return 0 }
  puts $::changes [list [get_full_name $cell] $name $stem$suffix]
  replace_cell $cell $stem$suffix
  return 1
}

# One round: for each missing path on a side, the cell whose slack on the other side is largest, if it
# keeps more than the guard there
proc budget_round {side guard} {
  set other [expr {$side eq "max" ? "slack_min" : "slack_max"}]
  # Take every path's output pins before asking any slack: a slack query runs the search again and
  # leaves the found paths behind (this OpenSTA stopped on them)
  set paths {}
  foreach path [find_timing_paths -path_delay $side -group_path_count [failing_count $side] -endpoint_path_count 1 -slack_max 0] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    lappend paths $outputs
  }
  set chosen {}
  foreach outputs $paths {
    set best ""
    set best_slack $guard
    foreach pin $outputs {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [is_fixed_cell $cell]} continue
      if {[dict exists $chosen [get_full_name $cell]]} { set best ""; break }
      set name [get_property $cell ref_name]
      if {$side eq "max" && [string match *_SL $name]} continue
      if {$side eq "min" && [string match *_R $name]} continue
      # The pin's slack property is in the user's time unit (ps) already
      set slack [get_property $pin $other]
      if {$slack > $best_slack} {
        set best $cell
        set best_slack $slack
      }
    }
    if {$best ne ""} { dict set chosen [get_full_name $best] $best }
  }
  set count 0
  foreach cell [dict values $chosen] {
    set name [get_property $cell ref_name]
    if {$side eq "max"} {
      incr count [swap_to $cell SL]
    } else {
      incr count [swap_to $cell [expr {[string match *_SL $name] ? "L" : "R"}]]
    }
  }
  return $count
}

budget_misses before
set guard [expr {4 * $::env(ECO_HOLD_MARGIN)}]
foreach side {max min max} {
  set swapped 0
  for {set round 0} {$round < 8 && [sta::worst_slack_cmd $side] < 0} {incr round} {
    set count [budget_round $side $guard]
    incr swapped $count
    if {$count == 0} break
  }
  puts "Budget ECO: $swapped cells swapped on [expr {$side eq "max" ? "late" : "early"}] paths"
  budget_misses "after the [expr {$side eq "max" ? "late" : "early"}] swaps"
}
close $changes

# The slew and load limits still hold
puts [format "Budget ECO: %d slew and %d load misses" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "Budget ECO: done"
