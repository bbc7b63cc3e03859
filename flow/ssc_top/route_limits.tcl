# Top level design limits for global routing's repairs

# No net drives more than 32 pins, as in the placement repair and the tree stage (see clock.tcl). The stage
# reads the tree stage's SDC, which does not carry the limit.
set_max_fanout 32 [current_design]
