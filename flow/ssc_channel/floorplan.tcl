# Channel partition macros and edge fences

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set row_height 0.27
set site_width 0.054

# Find the boundary registers of each edge
set spine_ports [port_names {req_* rsp_* ring_in_* ring_out_* core_rst_n ring_rst_n}]
set transmit_ports [port_names {phy_cmd_* phy_wr_data* phy_sb_*}]
set receive_ports [port_names {phy_rd_*}]
lassign [port_path_cells $spine_ports] spine_registers
lassign [port_path_cells $transmit_ports] transmit_registers
lassign [port_path_cells $receive_ports] receive_registers
puts "Edge registers: [llength $spine_registers] spine, [llength $transmit_registers] transmit, [llength $receive_registers] receive"

# Size each strip for half fill, counting a port buffer per register and four hold cells per receive register
proc strip_rows {registers extra_area core_width} {
  set area 0.0
  foreach inst $registers {
    set master [$inst getMaster]
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] + $extra_area}]
  }
  return [expr {max(8, int(ceil($area / (0.5 * $core_width * 0.27))))}]
}
set buffer_area 0.0729
set north_rows [strip_rows $spine_registers $buffer_area $core_width]
set south_rows [strip_rows [concat $transmit_registers $receive_registers] $buffer_area $core_width]
set south_rows [expr {$south_rows + int(ceil([llength $receive_registers] * 4 * $buffer_area / (0.5 * $core_width * 0.27)))}]
set north_y0 [expr {$core_y1 - $north_rows * $row_height}]
set south_y1 [expr {$core_y0 + $south_rows * $row_height}]
puts [format "Edge strips: north %d rows from %.2f um, south %d rows to %.2f um" $north_rows $north_y0 $south_rows $south_y1]

# Fence the edge registers into their strips
create_fence spine_edge [list $core_x0 $north_y0 $core_x1 $core_y1] $spine_registers
create_fence phy_edge [list $core_x0 $core_y0 $core_x1 $south_y1] [concat $transmit_registers $receive_registers]

# Find the macros of each slice, slice 0 first
set write_macros [find_instances fakeregfile_64x64 *u_write_queue*]
set read_macros [find_instances fakeregfile_64x64 *u_read_fifo*]
if {[llength $write_macros] != 4 || [llength $read_macros] != 4} {
  error "floorplan.tcl: expected four write-queue and four read-FIFO macros, found [llength $write_macros] and [llength $read_macros]"
}

# Centre the macro band between the strips, on the row grid
set macro_master [[lindex $write_macros 0] getMaster]
set macro_width [dbu_to_um [$macro_master getWidth]]
set macro_height [dbu_to_um [$macro_master getHeight]]
set band_y [expr {($north_y0 + $south_y1 - $macro_height) / 2}]
set band_y [expr {$core_y0 + [snap_down [expr {$band_y - $core_y0}] $row_height]}]

# Put the band on a row whose origin is a multiple of the M4 pitch. The pin centres lie 12 nm above
# a multiple of 48 nm in the macro, as the M4 tracks do in the die, so the pins then sit on tracks.
# Run 005 placed them 6 nm off, and detailed routing stalled at 14,500 M4 and M5 violations.
set m4_pitch_nm 48
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
  set y [expr {$band_y + $step * $row_height}]
  if {round($y * 1000) % $m4_pitch_nm == 0} {
    set band_y $y
    break
  }
}
if {round($band_y * 1000) % $m4_pitch_nm != 0} { error "floorplan.tcl: no row near the band centre is on the M4 pitch" }
puts [format "Macro band at %.3f um, on the M4 tracks" $band_y]

# The register file's pins are 24 nm squares on M4 in one column at its west edge. Where a vertical
# M5 track (24 nm wide, at x = 12 + 48 k nm) runs over the middle of a pin, the router finds no
# access point (DRT-0255): run 004 failed with pin centres 2 to 10 nm from a track centre and passed
# with 14 to 24 nm. Each pin column of a pair, the west one of the R0 macro and the east one of the
# MY macro, is kept within 8 nm of midway between two tracks. Steps of one site (54 nm) move the
# columns by 6 nm against the tracks.
set ::m5_track_offset_nm 12
set ::m5_track_pitch_nm 48
set ::macro_pin_width_nm 24
set ::pin_phase_window {4 20}
proc track_phase {x_um} {
  set x_nm [expr {round($x_um * 1000)}]
  return [expr {($x_nm - $::m5_track_offset_nm) % $::m5_track_pitch_nm}]
}
proc align_pin_columns {centre macro_width site_width} {
  set pin_width [expr {$::macro_pin_width_nm / 1000.0}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
    set x [expr {$centre + $step * $site_width}]
    set west_phase [track_phase [expr {$x - $macro_width}]]
    set east_phase [track_phase [expr {$x + $macro_width - $pin_width}]]
    lassign $::pin_phase_window low high
    if {$west_phase >= $low && $west_phase <= $high && $east_phase >= $low && $east_phase <= $high} {
      puts [format "Macro pair at %.3f um: pin left edges %d nm and %d nm right of an M5 track centre" $x $west_phase $east_phase]
      return $x
    }
  }
  error "floorplan.tcl: no site near $centre um puts both pin columns between M5 tracks"
}

# Pair the macros beneath each slice's pins, back to back with their pin edges facing out
set block [ord::get_db_block]
for {set slice 0} {$slice < 4} {incr slice} {
  set first [$block findBTerm "req_data\[[expr {64 * $slice}]\]"]
  set last [$block findBTerm "rsp_data\[[expr {64 * $slice + 63}]\]"]
  set west [[[lindex [$first getBPins] 0] getBBox] xMin]
  set east [[[lindex [$last getBPins] 0] getBBox] xMax]
  set centre [dbu_to_um [expr {($west + $east) / 2}]]
  set centre [expr {$core_x0 + [snap_down [expr {$centre - $core_x0}] $site_width]}]
  set centre [align_pin_columns $centre $macro_width $site_width]
  place_fixed [lindex $write_macros $slice] [expr {$centre - $macro_width}] $band_y R0
  place_fixed [lindex $read_macros $slice] $centre $band_y MY
}
