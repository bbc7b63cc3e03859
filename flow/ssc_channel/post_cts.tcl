# Channel partition timing repair after the tree

# Give each register file a leaf buffer of its own for each of its clocks, fed from the net that feeds
# the leaf buffer of that clock's register tree nearest to its clock pin, so that the macro is clocked
# with the registers around it. Run 009 hung the pins on that leaf net itself, and the two 25 fF pins
# slowed its registers' clock edge to 112 ps at TT (review item P8).
set block [ord::get_db_block]
set macro_buffers [dict create]
foreach entry $::channel_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Walk the tree's buffers down from the old net to the nets that reach registers
  set leaves {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      set sink_inst [$sink getInst]
      if {[regexp {^(BUF|INV)} [[$sink_inst getMaster] getName]]} {
        set output [[$sink_inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[regexp {^S?DFF|^SDF} [[$sink_inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }

  # Pick the leaf whose buffer is nearest, or the clock's own net where the tree has no buffer
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" && [llength $leaves] == 1} { set best [lindex $leaves 0] }
  if {$best eq ""} { error "post_cts.tcl: no register tree below $net_name for $inst_name/$pin_name" }
  if {[$best getFirstOutput] eq "NULL"} {
    $iterm connect $best
    puts "Clock: $inst_name/$pin_name on [$best getName], which has no tree buffer"
    continue
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  if {$feed eq "NULL"} { error "post_cts.tcl: leaf buffer [$leaf_driver getName] has no input net" }

  # One buffer for each register file and clock, of the leaf's own cell, beside the clock pin
  set key "$inst_name $net_name"
  if {![dict exists $macro_buffers $key]} {
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] register_file_clk_buffer_$index]
    set macro_box [[$block findInst $inst_name] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set buffer_x [expr {[$macro_box xMin] - [[$buffer getMaster] getWidth] - [ord::microns_to_dbu 0.5]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + [ord::microns_to_dbu 0.5]}]
    }
    $buffer setLocation $buffer_x [expr {$pin_y - $pin_y % [ord::microns_to_dbu 0.27]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block register_file_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set macro_buffers $key $net
  }
  set net [dict get $macro_buffers $key]
  $iterm connect $net
  puts [format "Clock: %s/%s on %s, a buffer fed from %s beside the leaf %s (%.1f um away)" $inst_name $pin_name \
    [$net getName] [$feed getName] [$leaf_driver getName] [expr {[ord::dbu_to_microns $best_distance]}]]
}
if {[dict size $macro_buffers] < 8 || [dict size $macro_buffers] > 16} {
  error "post_cts.tcl: [dict size $macro_buffers] register file clock buffers, expected one for each file and clock"
}

# Split the leaf nets whose registers the tree builder spread over more than 40 um. In run 012 one leaf of
# the gated u_ingress/data_clk held 16 registers over 113 um, and its clock edge reached 61.8 ps at TT.
# The receive capture tree below is built by this script with leaves of its own and is not split.
source $::env(PROJECT_FLOW_LIB)/clock_leaves.tcl
split_wide_leaves 40

# Move each register that hangs on a trunk net, beside the leaf buffers that the net drives, onto the
# nearest of those leaves within 20 um that drives fewer than 17 registers. Run 040's tree left
# u_trainer/window_last[181] on clknet_4_0__leaf_core_clk_regs beside 16 leaf buffers spread over 37 um,
# and sign-off found 89.6 ps of clock slew at TT on it against 60 ps (review item P30).
proc is_clock_register {master} {
  return [regexp {^S?DFF|^SDF} [$master getName]]
}

set limit [ord::microns_to_dbu 20]
set leaf_sinks [dict create]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_clock_register [$inst getMaster]]} {
      lappend registers $iterm
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set leaf_net [[$inst findITerm Y] getNet]
    if {$leaf_net eq "NULL"} continue
    set sinks 0
    foreach load [$leaf_net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      if {![is_clock_register [[$load getInst] getMaster]]} { set sinks -1; break }
      incr sinks
    }
    if {$sinks > 0} {
      lappend leaves [list $inst $leaf_net]
      dict set leaf_sinks [$leaf_net getName] $sinks
    }
  }
  if {[llength $leaves] == 0} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best -1
    set target {}
    foreach leaf $leaves {
      lassign $leaf buffer leaf_net
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      set sinks [dict get $leaf_sinks [$leaf_net getName]]
      if {$sinks < 17 && $distance <= $limit && ($best < 0 || $distance < $best)} {
        set best $distance
        set target $leaf
      }
    }
    if {$target eq {}} {
      error "post_cts.tcl: no leaf within 20 um for [[$iterm getInst] getName] on trunk [$net getName]"
    }
    lassign $target buffer leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    dict incr leaf_sinks [$leaf_net getName]
    incr moved
    puts [format "Clock: %s moved from trunk %s to leaf %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$buffer getName] [ord::dbu_to_microns $best]]
  }
}
puts "Clock: $moved registers moved off trunk nets"

# Build the receive capture tree: the gate on the phy_rx_clk pin's own net, one driver beside it and a
# leaf buffer for every 32 registers in x order, each at the middle of its registers
set block [ord::get_db_block]
set capture_gate [$block findInst u_read_fifo/u_capture_gate/u_icg]
[$capture_gate findITerm CLK] connect [[$block findBTerm phy_rx_clk] getNet]
set gate_box [$capture_gate getBBox]
set capture_net [[$capture_gate findITerm GCLK] getNet]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] capture_clk_driver]
$driver setLocation [$gate_box xMax] [$gate_box yMin]
$driver setPlacementStatus PLACED
[$driver findITerm A] connect $capture_net
set trunk [odb::dbNet_create $block capture_clk_trunk]
$trunk setSigType CLOCK
[$driver findITerm Y] connect $trunk

set ordered {}
foreach inst $::channel_capture_registers {
  set box [$inst getBBox]
  lappend ordered [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set ordered [lsort -integer -index 0 $ordered]
set leaf_count [expr {([llength $ordered] + 31) / 32}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set group [lrange $ordered [expr {32 * $leaf}] [expr {32 * $leaf + 31}]]
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] capture_clk_leaf_$leaf]
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
  set net [odb::dbNet_create $block capture_clk_leaf_$leaf]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $group { [[lindex $entry 2] findITerm CLK] connect $net }
}

# capture_valid: a branch of its own from the pin's net, a BUFx16f beside the gate in place of the gate
# and a leaf buffer beside the register, in place of the capture tree's driver and leaf
set rx_net [[$block findBTerm phy_rx_clk] getNet]
set valid_box [$::channel_capture_valid getBBox]
set stage_net $rx_net
set valid_stages {}
foreach {master x y} [list BUFx16f_ASAP7_75t_L [$gate_box xMax] [expr {[$gate_box yMin] + [ord::microns_to_dbu 0.54]}] \
    BUFx12f_ASAP7_75t_L [$valid_box xMin] [$valid_box yMin]] {
  set index [llength $valid_stages]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] capture_valid_clk_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $stage_net
  set stage_net [odb::dbNet_create $block capture_valid_clk_$index]
  $stage_net setSigType CLOCK
  [$buffer findITerm Y] connect $stage_net
  lappend valid_stages $buffer
}
[$::channel_capture_valid findITerm CLK] connect $stage_net
global_connect
puts "Clock: receive capture tree of $leaf_count leaves for [llength $ordered] registers, capture_valid on a branch of [llength $valid_stages] buffers"

# Count the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report capture_valid's clock against the capture registers' mean at SS
proc channel_clock_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { error "post_cts.tcl: no $clock arrival at $pin_name" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}
set capture_sum 0.0
foreach inst $::channel_capture_registers {
  set capture_sum [expr {$capture_sum + [channel_clock_arrival [$inst getName]/CLK phy_rx_clk slow]}]
}
set capture_mean [expr {$capture_sum / [llength $::channel_capture_registers]}]
set valid_pin [$::channel_capture_valid getName]/CLK

# The branch has no gate and no trunk, so it gains a buffer beside the register until it arrives within
# 10 ps of the capture registers' mean. The first try without them arrived 54.6 ps early.
set valid_box [$::channel_capture_valid getBBox]
set valid_iterm [$::channel_capture_valid findITerm CLK]
while {[channel_clock_arrival $valid_pin phy_rx_clk slow] < $capture_mean - 10 && [llength $valid_stages] < 10} {
  set index [llength $valid_stages]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] capture_valid_clk_buffer_$index]
  $buffer setLocation [$valid_box xMin] [$valid_box yMin]
  $buffer setPlacementStatus PLACED
  $valid_iterm disconnect
  [$buffer findITerm A] connect $stage_net
  set stage_net [odb::dbNet_create $block capture_valid_clk_$index]
  $stage_net setSigType CLOCK
  [$buffer findITerm Y] connect $stage_net
  $valid_iterm connect $stage_net
  lappend valid_stages $buffer
  estimate_parasitics -placement
}
global_connect
estimate_parasitics -placement
puts [format "Clock: capture registers at %.1f ps at SS on average, capture_valid at %.1f ps through %d buffers" \
  $capture_mean [channel_clock_arrival $valid_pin phy_rx_clk slow] [llength $valid_stages]]

# Buffer the scan enable and the test mode. The functional mode holds both at 0, so placement left
# them unbuffered (scan_en as one net of 5,350 pins, and test_mode at 339 ps of slew in run 007).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Buffer each scan output that the last flop of its chain drives directly
source $::env(PROJECT_FLOW_LIB)/scan.tcl
buffer_scan_outputs
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Repair setup at both corners
repair_timing_helper -setup

# Report the receive capture inputs' worst setup slack at SS and hold slack at SS and FF
proc receive_capture_report {stage} {
  set pins {}
  foreach inst $::channel_capture_registers { lappend pins [get_pins [$inst getName]/D] }
  foreach {corner delay} {slow max slow min fast min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1]
    if {[llength $paths] != 1} { error "post_cts.tcl: no receive capture path at $corner ($delay)" }
    set path [lindex $paths 0]
    puts [format "Clock: receive capture %s, %s %s slack %.1f ps at %s" $stage $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path slack]] [get_full_name [[$path vertex] pin]]]
  }
}

# Repair hold with the kit's hold buffers in LVT and SLVT alone. Each ps that they add at FF costs 1.75
# to 1.9 ps at SS (HB4xp67 in SLVT: 38.6 ps at FF, 67.5 ps at SS with 1.5 fF), and each gives two to
# three times the delay of a BUFx2, which the repair took when it was free: eleven BUFx2 on every receive
# input and 8,311 hold cells in all in run 009's first tree.
receive_capture_report "before hold repair"
set_dont_use [get_lib_cells */BUFx*]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL}]
repair_timing_helper -hold -max_buffer_percent 40
receive_capture_report "after hold repair"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells */BUFx*]

# Legalize with port buffers kept in their edge strips
source $::env(PROJECT_ROOT)/flow/ssc_channel/fences.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
receive_capture_report "after legalization"

# Trim the hold delay of the receive inputs whose setup at SS is thin. The repair sizes that delay on
# overlapping cells at its own estimate, and legalization moves the estimate: on run 031's placement the
# receive inputs' worst setup went from 35.3 to 8.5 ps at SS, and 90 of them ended under 25 ps of setup
# with 46 to 54 ps of hold, where the repair had aimed at 15 (a diagnostic probe on the stage's database).
# Routing moved run 031's phy_rd_data[144] a further 9 ps the same way, to 0.1 ps of setup at SS and
# 62.2 ps of hold at FF behind four HB4xp67, cells that fall about 1.4 times slower than they rise at SS.
# While a path has less than 25 ps of setup, it loses the hold cell whose own delay (the larger of its
# rise and fall at the early corner) its hold slack can spare above the repair's margin of 15 ps; failing
# that, a hold cell takes the smallest size of its kind that keeps the hold slack at 15 ps. Swaps and
# removals change no other cell's place.
proc receive_hold_cells {register} {
  set cells {}
  set net [[$register findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB|BUF)} $master]} break
    if {[string match HB* $master]} { lappend cells $inst }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}
proc early_cell_delay {inst} {
  sta::worst_slack_cmd min
  set delay 0
  foreach rf {rise fall} {
    set times {}
    foreach pin {A Y} {
      set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf min]
      if {$path eq "NULL"} { error "post_cts.tcl: no early arrival at [$inst getName]/$pin" }
      lappend times [sta::time_sta_ui [$path arrival]]
    }
    set delay [expr {max($delay, [lindex $times 1] - [lindex $times 0])}]
  }
  return $delay
}
proc try_smaller_hold_cell {inst d_pin hold_floor} {
  if {![regexp {^HB([1-4])xp67_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} { return 0 }
  set old [$inst getMaster]
  for {set smaller 1} {$smaller < $size} {incr smaller} {
    $inst swapMaster [[ord::get_db] findMaster HB${smaller}xp67_ASAP7_75t_$vt]
    if {[get_property $d_pin slack_min] >= $hold_floor} { return 1 }
    $inst swapMaster $old
  }
  return 0
}
set trim_setup 25
set trim_hold 15
set trim_removed 0
set trim_resized 0
set trim_paths 0
set kept {}
foreach register $::channel_capture_registers {
  set d_pin [get_pins [$register getName]/D]
  set changed 0
  while {[get_property $d_pin slack_max] < $trim_setup} {
    set hold [get_property $d_pin slack_min]
    set cells [receive_hold_cells $register]
    set best ""
    set best_delay 0
    foreach cell $cells {
      if {[lsearch -exact $kept [$cell getName]] >= 0} continue
      set delay [early_cell_delay $cell]
      if {$hold - $delay >= $trim_hold && $delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best ne ""} {
      set name [$best getName]
      remove_buffers [list [get_cells $name]]
      if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        lappend kept $name
        continue
      }
      incr trim_removed
      incr changed
      continue
    }
    set resized 0
    foreach cell $cells {
      if {[try_smaller_hold_cell $cell $d_pin $trim_hold]} {
        set resized 1
        break
      }
    }
    if {!$resized} break
    incr trim_resized
    incr changed
  }
  if {$changed > 0} { incr trim_paths }
}
estimate_parasitics -placement
puts "Clock: receive hold trim on $trim_paths inputs with less than $trim_setup ps of setup, $trim_removed hold cells removed and $trim_resized made smaller ([llength $kept] not removable)"
receive_capture_report "after the receive hold trim"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
