# Channel partition clock tree preparation

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# Take the register files off their clock nets until the tree is built. The tree builder would
# otherwise give them a macro tree of their own, clocked well ahead of the registers they talk to.
set ::channel_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {![sta::is_clock [get_pins $pin_name]]} continue
    lappend ::channel_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::channel_macro_clocks] register file clock pins taken off their nets"
if {[llength $::channel_macro_clocks] != 16} {
  error "cts.tcl: expected the 16 clock pins of 8 register files, found [llength $::channel_macro_clocks]"
}
