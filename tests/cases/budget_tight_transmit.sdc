# Channel functional constraints with the PHY transmit budget cut to 600 ps

# The top's transmit port paths take about 660 ps of the partition's 730, so the budget check must fail
# every copy's transmit pins on this file.
source constraints/ssc_channel.func.sdc
set_output_delay {*}$core_reference -max 600 $phy_outputs
