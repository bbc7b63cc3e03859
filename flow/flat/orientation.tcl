# Partition orientation in the top's layout

read_db $::env(FLAT_TOP_ODB)
set block [ord::get_db_block]
set output [open $::env(FLAT_ORIENTATION) w]
puts $output "# Partition copies of [file normalize $::env(FLAT_TOP_ODB)], written by flow/flat/orientation.tcl"
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "ssc_channel"} continue
  puts $output [join [list orientation [$instance getName] [$instance getOrient]] \t]
  puts "Flat: [$instance getName] is placed in [$instance getOrient]"
}
close $output
