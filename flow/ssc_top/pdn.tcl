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

# M7 straps cross the whole die, over the partitions too
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# M8 and M9 carry the bump array, one strap of each rail under every row and column of its bumps
set bump_pitch $::env(TOP_BUMP_PITCH_UM)
set strap_width 1.6
add_pdn_stripe -grid core_grid -layer M8 -width $strap_width -spacing [expr {$bump_pitch / 2 - $strap_width}] \
  -pitch $bump_pitch -offset $::env(TOP_BUMP_OFFSET_UM)
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -spacing [expr {$bump_pitch / 2 - $strap_width}] \
  -pitch $bump_pitch -offset $::env(TOP_BUMP_OFFSET_UM)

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
