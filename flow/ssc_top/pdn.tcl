# Top level power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and strip cells: rails on M1 and M2, straps on M5 and M6 as in the partitions
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width $::env(TOP_M6_STRAP_WIDTH_UM) -spacing 0.096 \
  -pitch $::env(TOP_M6_STRAP_PITCH_UM) -offset 0.513

# M7 straps cross the whole die, over the partitions too, and take the current from M8 down to the
# partitions' M6 pins and the spine's M6 straps
add_pdn_stripe -grid core_grid -layer M7 -width $::env(TOP_M7_STRAP_WIDTH_UM) -spacing $::env(TOP_M7_STRAP_WIDTH_UM) -pitch $::env(TOP_M7_STRAP_PITCH_UM) -offset $::env(TOP_M7_STRAP_OFFSET_UM)

# M8 and M9 spread each bump's current: one strap of each rail every TOP_UPPER_STRAP_PITCH_UM, an odd
# fraction of the bump pitch, so that a bump of either rail lands on a strap crossing of its own rail
# (flow/ssc_top/bumps.tcl). The straps stay under the 2 um width limit of both layers.
set upper_pitch $::env(TOP_UPPER_STRAP_PITCH_UM)
set upper_width $::env(TOP_UPPER_STRAP_WIDTH_UM)
set per_bump [expr {$::env(TOP_BUMP_PITCH_UM) / $upper_pitch}]
if {abs($per_bump - round($per_bump)) > 1e-6 || int(round($per_bump)) % 2 == 0} {
  error "pdn.tcl: the bump pitch $::env(TOP_BUMP_PITCH_UM) um is not an odd multiple of the strap pitch $upper_pitch um"
}
foreach layer {M8 M9} {
  add_pdn_stripe -grid core_grid -layer $layer -width $upper_width -spacing [expr {$upper_pitch / 2 - $upper_width}] \
    -pitch $upper_pitch -offset $::env(TOP_BUMP_OFFSET_UM)
}

# Default via arrays break the V6 and V8 spacing rules, so those cuts are spread out
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins take the M7 straps that pass over them
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells ssc_channel
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078
