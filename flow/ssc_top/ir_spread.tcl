# Top level static drop with each partition's current spread along its supply pins
#
# The sign-off command's drop analysis draws a hardened partition's whole current at the middle of each
# of its supply pin shapes. A partition's M6 pins run its full width (162 um), and its own grid takes the
# current from them at every M5 crossing, every 2.7 um. This script repeats the analysis with OpenROAD's
# analyze_power_grid on the same database, with each partition pin shape cut into segments of the
# partition's strap pitch in memory, so that the current enters along the whole pin. Everything else is
# as the sign-off configuration states it: the feed points of the assumed bumps, the workload power of
# every top cell from the sign-off power check, and each partition at its own sign-off run's power.
#
# Inputs (environment):
#   IR_ODB          the top's final database
#   IR_SOURCES      a TOML file whose sources.VDD and sources.VSS lines give the feed points
#   IR_INSTANCES    the sign-off power check's instances.tsv (instance, cell, ..., total_w)
#   IR_PARTITION_MW the partition's power in mW from its own sign-off run
#   IR_RC           the platform's setRC.tcl, for the kit's layer and via resistance
#   IR_LIMIT_PCT    the top's share of the drop limit
#   IR_SEGMENT_UM   the length of a pin segment
#   IR_OUTPUT       folder for the voltage and current files
# It prints one line per supply net and "IR spread: PASS" or "IR spread: FAIL", and stops with an error
# when an input is missing or cannot be read.

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "ir_spread.tcl: $name is not set" }
  return $::env($name)
}
foreach name {IR_ODB IR_SOURCES IR_INSTANCES IR_RC} {
  if {![file readable [require_env $name]]} { error "ir_spread.tcl: $name file $::env($name) cannot be read" }
}
set partition_watts [expr {[require_env IR_PARTITION_MW] / 1000.0}]
set limit_pct [require_env IR_LIMIT_PCT]
set segment_um [require_env IR_SEGMENT_UM]
set output [require_env IR_OUTPUT]
file mkdir $output
set supply_volts 0.7

read_db $::env(IR_ODB)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sheet resistance of each layer: the platform's wire resistance per um (kohm) at the layer's minimum
# width. The kit gives M8 and M9 none; they take M7's. Vias take the platform's resistance per cut.
set rc [open $::env(IR_RC)]
set ohms [dict create]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer per_um]} {
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $units}]
    dict set ohms $layer [expr {$per_um * 1000.0 * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer per_cut]} {
    dict set ohms $layer [expr {$per_cut * 1000.0}]
  }
}
close $rc
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $ohms $layer]} { error "ir_spread.tcl: no resistance for $layer in $::env(IR_RC)" }
}
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# Workload power of every top cell, and the partitions at their own run's power
set tsv [open $::env(IR_INSTANCES)]
set header [gets $tsv]
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  error "ir_spread.tcl: $::env(IR_INSTANCES) does not start with instance ... total_w"
}
set powers [dict create]
while {[gets $tsv line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] < 3} { error "ir_spread.tcl: unreadable line in $::env(IR_INSTANCES): $line" }
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $tsv
set partitions 0
set given 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set watts $partition_watts
    incr partitions
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
  incr given
}
if {$partitions == 0} { error "ir_spread.tcl: the database holds no partition" }
puts [format "IR spread: %d instances with power, %d partitions at %.2f mW, %.1f mW in all" \
  $given $partitions [expr {$partition_watts * 1000}] [expr {$total * 1000}]]

# Cut each partition pin shape into segments. The original shape stays, as one more segment.
set segment [expr {round($segment_um * $units)}]
set cut 0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
        set low [expr {$horizontal ? $x0 : $y0}]
        set high [expr {$horizontal ? $x1 : $y1}]
        for {set at $low} {$at < $high} {incr at $segment} {
          set end [expr {min($at + $segment, $high)}]
          set mpin [odb::dbMPin_create $mterm]
          if {$horizontal} {
            odb::dbBox_create $mpin $layer $at $y0 $end $y1
          } else {
            odb::dbBox_create $mpin $layer $x0 $at $x1 $end
          }
          incr cut
        }
      }
    }
  }
}
if {$cut == 0} { error "ir_spread.tcl: no partition supply pin to cut" }
puts "IR spread: partition supply pins cut into $cut segments of $segment_um um"

# Feed points of the assumed bumps
set file [open $::env(IR_SOURCES)]
set text [read $file]
close $file
set failed 0
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name\\s*=\\s*\\\[(\[^\n\]*)\\\]" $text -> list]} {
    error "ir_spread.tcl: no sources.$net_name in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\[\s*"(M\d)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list]
  if {[llength $points] == 0} { error "ir_spread.tcl: sources.$net_name names no feed point" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "ir_spread.tcl: no net $net_name" }

  # The analysis feeds a net over its block pins: the net's own pins become plain wires, and a pin of
  # 1.6 um square at each feed point takes their place
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net ${net_name}_bump] }
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {round(0.8 * $units)}]
  foreach {all layer x y} $points {
    set cx [expr {round($x * $units)}]
    set cy [expr {round($y * $units)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $bpin setPlacementStatus FIRM

  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply_volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
  set voltages $output/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # The worst pin voltage gives the drop
  set csv [open $voltages]
  gets $csv
  set worst 0.0
  set where ""
  set count 0
  while {[gets $csv line] >= 0} {
    lassign [split $line ","] inst terminal layer x y volts
    if {![string is double -strict $volts]} { error "ir_spread.tcl: unreadable line in $voltages: $line" }
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} { set worst $drop; set where "$inst ($x, $y)" }
    incr count
  }
  close $csv
  if {$count == 0} { error "ir_spread.tcl: $voltages holds no pin" }
  set pct [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { set failed 1 }
  puts [format "IR spread: %s %.3f %% (at most %s), %.1f mV at %s, %d feed points, %d pins: %s" \
    $net_name $pct $limit_pct [expr {$worst * 1000}] $where [expr {[llength $points] / 4}] $count $verdict]
}
puts "IR spread: [expr {$failed ? {FAIL} : {PASS}}]"
if {$failed} { exit 1 }
