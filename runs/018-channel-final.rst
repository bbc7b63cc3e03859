Run 018: channel rebuilt for the top of run 019
===============================================

Run 018 rebuilt the channel from synthesis to GDS by ``make channel-final`` at 8 threads, at the flow of
commit 11cb170 (unchanged since run 014), from an empty build folder on a new machine, and wrote the
partition's views (``make views-final``, one session a corner, no driving cell on the clock ports). The
run is not a copy of run 016: the final database has 28,374 cells against 28,265, and the figures below
differ in the last digits. Detailed routing took 52 minutes (10,549 violations after the first
iteration, 0 after the stubborn-tile iterations). The routed ECO stage swapped 2 cells to SLVT and took
setup from -1.0 to +1.3 ps over both corners of its own extraction.

``make channel-clock-report`` on the final database with the flow's SPEF (ps):

==============  =======================  =======================
Clock, corner   Run 016 mean (range)     Run 018 mean (range)
==============  =======================  =======================
core_clk, SS    229.3 (203.7 to 287.7)   231.1 (206.8 to 280.8)
core_clk, FF    140.0 (120.3 to 202.8)   141.6 (122.1 to 193.6)
phy_rx_clk, SS  117.7 (75.5 to 126.5)    117.1 (76.1 to 123.6)
capture, SS     112.6 to 126.5           112.7 to 123.6
capture, FF     63.7 to 78.1             63.6 to 75.5
ring_clk, SS    86.9                     87.1 (84.0 to 91.2)
hold cells      3,528                    3,637 (3,387 after the tree)
==============  =======================  =======================

The whole sign-off run (signoff 1.6d, ``-j 4``, ``--record``, 16 minutes beside the top's first stages;
figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=23570 die_area_um2=10582 core_area_um2=10094 cell_area_um2=4197.6
            wire_length_um=1.9291e+05 power_mw=68.64 setup_slack_ns=0.001266 hold_slack_ns=0.00927
   PASS  ir           drop/VDD 0.57414 % (at most 0.6) at u_read_fifo/u_slice1/u_macro
                      drop/VSS 0.54143 % (at most 0.6) at u_write_queue/u_slice3/u_macro
   PASS  clocks       port_skew/func/SS/core_clk 0.024303 ns, phy_rx_clk 0.04016 ns; slew/func/TT 44.595 ps
   SIGNOFF OPEN ssc_channel (not signed off): 27 passed; open: goals

Every check but ``goals`` passed, slack, clocks, electrical, ir, drc, lvs, equiv and mutants (the two
listed survivors of P12) among them. ``goals`` stays open on its pending row, the aspect ratio that the
lock misstates (review item F1). Setup is +1.3 ps at SS and hold +9.3 ps at FF.
