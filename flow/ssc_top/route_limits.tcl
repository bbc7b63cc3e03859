# Top level design limits for global routing's repairs

# No net drives more than 32 pins, as in the placement repair and the tree stage (see clock.tcl). The stage
# reads the tree stage's SDC, which does not carry the limit.
set_max_fanout 32 [current_design]

# Count the port budgets from this placement's mean arrival again, and repair hold on the fabric
# request inputs and the spine's core clock scan inputs against a minimum input delay 20 ps below their
# budget of 0 ps (review item P28). Run 037 repaired them only at the tree stage, where the request
# inputs had the same margin and the scan inputs none, and sign-off found scan_in[36] 11.7 ps and
# fab0_req_addr[10] 1.6 ps short of hold at FF. route_release.tcl restores the budgets after the repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_max_fanout 32 [current_design]
set_propagated_clock [all_clocks]
set margin_inputs [concat [get_ports -filter "direction == input" fab*_req_*] \
  [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38]}]]
set_input_delay {*}$core_reference -min -20 $margin_inputs
puts "Route: hold repair margin of 20 ps on [llength $margin_inputs] inputs"
