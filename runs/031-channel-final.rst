Run 031: channel rebuilt from an empty build folder at 14 threads
=================================================================

Run 031 built the channel from synthesis to GDS by ``make channel-final NUM_CORES=14`` on a clean
checkout of commit 252626c, from an empty build folder: the machine that held runs 027 to 030 was
replaced and its build folder lost. The channel flow files are those of runs 022 and 027; only the
thread count differs (run 027: 8), so the routed result differs from run 027's in the last picoseconds: 28,359 routed cells
(``make cell-accounting``; run 027: 28,231), 3,559 of them hold cells.
The machine is about three times faster than the one of runs 027 to 030. Stage times at 14 threads:
clock tree 96 s, global route 119 s, detailed route 2,586 s (10,927 violations after the first
iteration, 0 at the end), routed ECO 39 s, ECO applied 12 s, final report 86 s, GDS 6 s; synthesis to
placement about 12 minutes. The routed ECO found nothing to swap: setup +0.1 ps and hold +10.2 ps over
both corners of its own extraction, no slew or load misses. The partition views were then written by
``make views-final`` (one corner a session, 51 s).

``make channel-clock-report`` (ps):

=====================  ==========================  ========================
Clock, corner          After the tree              Final, with the SPEF
=====================  ==========================  ========================
core_clk, SS           237.2 (214.3 to 280.8)      231.5 (206.5 to 271.6)
core_clk, FF           142.8 (125.6 to 188.5)      141.8 (121.5 to 186.0)
phy_rx_clk, SS         121.2 (86.3 to 126.9)       118.2 (76.2 to 126.0)
capture, SS            118.2 to 126.9              114.5 to 126.0
capture, FF            67.0 to 76.1                66.3 to 78.0
ring_clk, SS           89.8 (88.9 to 90.9)         87.7 (85.9 to 90.4)
hold cells             3,323                       3,613
=====================  ==========================  ========================

The whole sign-off run (signoff 1.6d, ``-j 4``, ``--record``, 17 minutes beside the top's first stages;
figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=23570 die_area_um2=10582 core_area_um2=10094 cell_area_um2=4195.8
            wire_length_um=1.9309e+05 power_mw=68.651 setup_slack_ns=0.000103 hold_slack_ns=0.010239
   PASS  slack        setup/func/SS 0.000103 ns, phy_rd_data[144] to u_read_fifo/capture_data[144]
                      hold/func/FF 0.010239 ns, u_formatter/phy_wr_data[127] to u_scheduler/g_entry[9].stored_row[3]/SI
   PASS  ir           drop/VDD 0.57414 % (at most 0.6) at u_read_fifo/u_slice1/u_macro
                      drop/VSS 0.54157 % (at most 0.6) at u_read_fifo/u_slice3/u_macro
   PASS  clocks       port_skew/func/SS/core_clk 0.02504 ns, phy_rx_clk 0.040106 ns;
                      slew/func/TT 54.57 ps (at most 60), 0 of 5350 pins over
   PASS  electrical   slew/func/SS worst 0.2614 ns (at most 0.32), 0 pins over
   PASS  coverage     lines 98.944 %, branches 98.944 %
   PASS  mutants      29 of 30 caught; control 19 of 20
   OPEN  goals        aspect_ratio: this run measured no figure width_um
   SIGNOFF OPEN ssc_channel (not signed off): 27 passed; open: goals

Every check but ``goals`` passes, as in runs 022 and 027; ``goals`` stays open on its pending row, the
aspect ratio that the lock misstates (review item F1). Setup is +0.10 ps at SS on the same receive
capture input as run 027 (+0.85 ps; run 022: +7.7 ps), hold +10.2 ps at FF (run 027: +9.3 ps), power
68.65 mW (68.61 mW). The read capture margin stays thin: the partition keeps only 0.1 ps of the receive
budget's setup at ``capture_data[144]``, where flat timing read such endpoints about 4 ps worse than
the partition alone in run 029. The top of run 032 is built from this run's final views.

.. figure:: images/channel_r031.png

   Run 031's final database (``scripts/layout_picture.sh``), laid out as runs 022 and 027.
