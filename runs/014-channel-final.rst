Run 014: channel with its wide clock leaves split
==================================================

.. image:: images/channel_r014.png
   :width: 100%

Run 014 rebuilt the channel from run 009's placement (synthesis to placement unchanged, so their stamps
stood) through the tree, routing, ECO and GDS by ``make channel-final`` at 8 threads, at the flow of
commit 91d8d14. What changed against run 012:

* The tree stage splits every leaf net whose registers spread wider than 40 um
  (``split_wide_leaves`` of ``flow/lib/clock_leaves.tcl``, which the top has used since run 013). In run
  012 one leaf of the gated ``u_ingress/data_clk`` held 16 registers over 113 um, and 6 of them had a
  clock edge of 61.8 ps at TT (review item P8). The receive capture tree, which the stage builds with
  leaves of its own, is not split.
* The shift mode's minimum port budgets are those of the functional mode (floorplan document, Port
  budgets). This changes the placement checks and sign-off only.

.. code-block:: text

   Clock: 7 leaf nets wider than 40 um split, 8 buffers added
   Clock: receive capture tree of 8 leaves for 256 registers, capture_valid on a branch of 2 buffers
   Clock: capture registers at 122.9 ps at SS on average, capture_valid at 116.7 ps through 5 buffers
   ECO before: setup WNS 2.0 ps, hold WNS 10.8 ps over both corners, 0 slew, 0 load misses
   ECO after: setup WNS 2.0 ps, hold WNS 10.8 ps over both corners, 0 slew, 0 load misses

Results
-------

Global routing used 46.8% of M2, 43.1% of M3, 27.0% of M4, 11.7% of M5 and 15.3% of M6 with no
overflow. Detailed routing went from 10,327 violations to none in seven iterations (10,327, 1,631, 1,061,
26, 2, 2, 0) and took 46 minutes at 8 threads, with 192,294 um of wire. The stage inserted 3,255 hold
buffers at the tree and 435 at global routing (3,260 and 95 in run 012). The ECO found nothing to swap.

``make channel-clock-report`` on the final database with the flow's SPEF:

==============  =======================  =======================  ============
Clock, corner   Run 012 mean (range)     Run 014 mean (range)     Spread 014
==============  =======================  =======================  ============
core_clk, SS    227.3 (203.1 to 267.6)   229.8 (205.8 to 266.1)   36.3 ps
core_clk, FF    138.3 (119.5 to 181.2)   140.6 (121.4 to 179.7)   39.1 ps
phy_rx_clk, SS  116.1 (74.3 to 124.5)    116.6 (75.2 to 125.1)    41.4 ps
phy_rx_clk, FF  69.1 (41.4 to 76.7)      69.4 (42.0 to 77.1)      27.4 ps
ring_clk, SS    86.9 (84.6 to 88.6)      86.1 (84.1 to 87.7)      2.1 ps
hold cells      3,409                    3,744
==============  =======================  =======================  ============

The capture registers lie between 111.2 and 125.1 ps at SS and between 62.8 and 77.1 ps at FF.

The whole sign-off run (signoff 1.6d, ``-j 5``, beside the top's run 015) passed every check but
``goals``, whose aspect ratio item stands on its pending row (review item F1), and ``clocks``, which
passed all of its items and failed only because the pending row ``ssc_channel:clocks`` had nothing left
to cover. The row was removed and the run repeated with ``--record`` (``-j 4``); its figures are in
``runs/signoff.csv``.

==============  ==============================================  ==============================================
Check           Run 012                                         Run 014
==============  ==============================================  ==============================================
slack           setup +3.8 ps at SS, hold +9.5 ps at FF         setup +2.0 ps at SS (``phy_rd_data[162]``),
                                                                hold +10.8 ps at FF, shift hold +16.8 ps at SS
clocks (slew)   61.8 ps at TT, 6 pins (open)                    49.9 ps at TT, none over (pass)
clocks (skew)   pass                                            pass: core_clk 23.8 ps, phy_rx_clk 40.0 ps at
                                                                SS from the mean
ir              0.574% VDD, 0.541% VSS                          0.574% VDD, 0.541% VSS (limit 0.6%)
power           68.50 mW                                        68.63 mW
routed cells    28,143                                          28,485
==============  ==============================================  ==============================================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 269 s
   PASS  ir           2 of 2 items passed, 616 s
   clocks pass slew/func/TT 49.936 ps (at most 60), u_scheduler/g_entry[11].stored_bank[0]$_DFF_P_/CLK; 0 of 5350 pins over
   OPEN  goals        1 of 2 items passed, 0 s

Still open
----------

* The aspect ratio goal cannot be judged as the lock writes it (review item F1). It is the partition's
  only open item.
* The receive setup margin at SS is 2.0 ps (3.8 ps in run 012), on the same capture path.

Run times at 8 threads: clock tree 95 s, global route 150 s, detailed route 2,748 s, ECO 53 s, final
report 86 s and GDS 6 s.
