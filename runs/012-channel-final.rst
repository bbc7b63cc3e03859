Run 012: channel with register file and capture_valid clocks of their own
==========================================================================

.. image:: images/channel_r012.png
   :width: 100%

Run 012 rebuilt the channel from run 009's placement (synthesis to placement unchanged, so their stamps
stood) through the tree, routing, ECO and GDS by ``make channel-final`` at 8 threads, at the flow of
commit 3748f85. It was built in a folder of its own beside run 009's and then took its place. What
changed against run 009, both in the tree stage (``flow/ssc_channel/cts.tcl``, ``post_cts.tcl``):

* Each register file gets a leaf buffer of its own for each of its clocks (12 BUFx12f for the 16 clock
  pins), fed from the net that feeds the nearest leaf buffer of that clock, in place of hanging the
  pins on that leaf net (review item P8).
* ``capture_valid`` is taken off the tree and gets a branch of its own from the ``phy_rx_clk`` pin's
  net: a BUFx16f beside the capture gate, a BUFx12f beside the register, and BUFx4f stages until it
  arrives within 10 ps of the capture registers' mean at SS (review item P3).

.. code-block:: text

   Clock: u_read_fifo/u_slice0/u_macro/wclk on register_file_clk_0, a buffer fed from clknet_0_phy_rx_clk beside the leaf clkbuf_1_1__f_phy_rx_clk (70.2 um away)
   Clock: u_write_queue/u_slice0/u_macro/wclk on register_file_clk_8, a buffer fed from clknet_4_5__leaf_core_clk_regs beside the leaf clkbuf_leaf_31_core_clk_regs (7.7 um away)
   Clock: receive capture tree of 8 leaves for 256 registers, capture_valid on a branch of 2 buffers
   Clock: capture registers at 122.9 ps at SS on average, capture_valid at 116.7 ps through 5 buffers

A first attempt gave ``capture_valid`` the two buffers alone: it arrived at 68.3 ps against the capture
registers' 122.9 ps, so the tree stage was stopped and the BUFx4f stages were added. A second attempt
stopped in the stage's own repair (EST-0104, parasitics estimated before the last ``global_connect``).

Results
-------

Global routing used 46.8% of M2, 42.9% of M3, 27.3% of M4, 12.0% of M5 and 15.0% of M6 with no overflow.
Detailed routing went from 10,588 violations to none in seven iterations (10,588, 1,457, 943, 30, 3, 3,
0) and took 45 minutes at 8 threads beside the top's run 011, with 192,054 um of wire. The ECO found
setup +3.8 ps and hold +9.5 ps on the extracted wires and swapped nothing. The stage inserted 3,260
hold buffers at the tree and 95 at global routing.

``make channel-clock-report`` on the final database with the flow's SPEF:

==============  =======================  =======================  ============
Clock, corner   Run 009 mean (range)     Run 012 mean (range)     Spread 012
==============  =======================  =======================  ============
core_clk, SS    226.7 (204.3 to 262.8)   227.3 (203.1 to 267.6)   40.3 ps
core_clk, FF    137.9 (119.9 to 171.6)   138.3 (119.5 to 181.2)   42.9 ps
phy_rx_clk, SS  112.1 (56.2 to 121.0)    116.1 (74.3 to 124.5)    41.8 ps
phy_rx_clk, FF  66.8 (33.4 to 75.0)      69.1 (41.4 to 76.7)      27.7 ps
ring_clk, SS    87.3 (85.6 to 89.8)      86.9 (84.6 to 88.6)      2.3 ps
hold cells      3,801                    3,409
==============  =======================  =======================  ============

The capture registers lie between 110.8 and 124.5 ps at SS and between 62.7 and 76.7 ps at FF. The low
end of the receive clock's range is now the pointers and the reset synchronizer (74.3 ps), which are not
port registers.

The whole sign-off run (signoff 1.6d, ``-j 3``, about 20 minutes beside the top's run 013, figures
recorded in ``runs/signoff.csv``) gives SIGNOFF OPEN with 26 checks passed; open are ``clocks`` and
``goals``, both on pending rows.

==============  ==============================================  ==============================================
Check           Run 009                                         Run 012
==============  ==============================================  ==============================================
slack           setup +5.7 ps at SS, hold +8.0 ps at FF         setup +3.8 ps at SS (``phy_rd_data[162]``),
                                                                hold +9.5 ps at FF
clocks (slew)   112.1 ps at TT, 41 pins                         61.8 ps at TT, 6 pins (open)
clocks (skew)   ``capture_valid`` 55.7 ps from the mean         pass
ir              0.574% VDD, 0.541% VSS                          0.574% VDD, 0.541% VSS (limit 0.6%)
power           68.45 mW                                        68.50 mW
==============  ==============================================  ==============================================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 536 s
   PASS  ir           2 of 2 items passed, 656 s
   clocks fail slew/func/TT 61.802 ps (at most 60), u_ingress/line_write_data[50]$_DFF_P_/CLK; 6 of 5350 pins over
   SIGNOFF OPEN ssc_channel (not signed off): 26 passed; open: clocks, goals

Still open
----------

* Clock slew, 6 pins at up to 61.8 ps at TT. They sit on ``clknet_leaf_15_u_ingress/data_clk``, a leaf
  of a gated clock whose 16 registers the tree builder spread from x = 16.6 um to 129.8 um along the
  north edge, in spite of the 30 um cluster limit. The top splits such leaves after the tree
  (``split_wide_leaves`` in ``flow/lib/clock_leaves.tcl``); the partition does not yet, and doing so
  needs a new tree, routing and views.
* The aspect ratio goal cannot be judged as the lock writes it (review item F1).
* The receive setup margin at SS is 3.8 ps.

Run times at 8 threads: clock tree 76 s, global route 117 s, detailed route 2,697 s, ECO 49 s, final
report 85 s and GDS 7 s.
