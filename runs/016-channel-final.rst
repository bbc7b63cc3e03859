Run 016: channel rebuilt from a clean build folder
==================================================

Run 016 rebuilt the channel from synthesis to GDS by ``make channel-final`` at 8 threads, at the flow of
commit 11cb170 (the flow of run 014, unchanged), from an empty build folder, and wrote the partition's
views (``make views-final``, one session a corner). Placement differs from run 009's, which run 014
reused, so the tree and its figures differ too.

``make channel-clock-report`` on the final database with the flow's SPEF:

==============  =======================  =======================
Clock, corner   Run 014 mean (range)     Run 016 mean (range)
==============  =======================  =======================
core_clk, SS    229.8 (205.8 to 266.1)   229.3 (203.7 to 287.7)
core_clk, FF    140.6 (121.4 to 179.7)   140.0 (120.3 to 202.8)
phy_rx_clk, SS  116.6 (75.2 to 125.1)    117.7 (75.5 to 126.5)
ring_clk, SS    86.1 (84.1 to 87.7)      86.9 (85.6 to 90.2)
hold cells      3,744                    3,528
==============  =======================  =======================

The whole sign-off run (signoff 1.6d, ``-j 3``, ``--record``; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: power_mw=68.618 setup_slack_ns=0.000663 hold_slack_ns=0.003735 synth_cells=23570
            die_area_um2=10582 cell_area_um2=4189.5 wire_length_um=1.93e+05
   SIGNOFF OPEN ssc_channel (not signed off): 27 passed; open: goals

Every check but ``goals`` passed (clocks 22 of 22, slack 36 of 36, ir 2 of 2, drc, lvs, equiv,
mutants). ``goals`` stays open on its pending row, the aspect ratio that the lock misstates (review
item F1). Setup is +0.7 ps at SS and hold +3.7 ps at FF, less margin than run 014 (+2.0, +10.8).

Not done in this run's session: the top (run 017, built from these views at the flow of commit
f94ea62, which keeps each partition's reset registers apart) reached GDS as the session's landing time
came; its sign-off, flat timing, budget check, hand-off and figures were not run, and the README,
targets table and integration notes still carry runs 014 and 015.
