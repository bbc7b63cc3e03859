# Bad input for the budget views (make top-budget-views-bad): the partition's functional constraints with
# the minimum input delay of req_valid moved to ring_clk, so that its two budgets name two clocks. The
# budget view generator must stop on it.
source constraints/ssc_channel.func.sdc
set_input_delay -clock ring_clk -min -5 [get_ports req_valid]
