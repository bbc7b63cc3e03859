Run 022: channel rebuilt for the scan stitch of commit f67f4f4
==============================================================

Run 022 rebuilt the channel from its floorplan to GDS by ``make channel-final`` at 8 threads. The scan
stitch's first-stage search (``flow/lib/scan.tcl``, commit f67f4f4) is an input of the partition's
floorplan stage, so the whole backend ran again; the partition's other flow files are those of runs 014
to 018 (commit 11cb170). Detailed routing took 57 minutes. The routed ECO stage found nothing to swap:
setup +7.7 ps and hold +8.8 ps over both corners of its own extraction, no slew or load misses.

One step went wrong afterwards and is written down here. A change to the shared clock leaf file
``flow/lib/clock_leaves.tcl``, made for the top, is an input of the partition's tree stage, so the next
``make views-final`` started the partition again from its tree stage at 4 threads. It was stopped in
detailed routing, and the top's new procedure moved to a file of its own (``flow/ssc_top/own_leaves.tcl``),
which brought the partition's tree stage inputs back to those of this run. The tree stage stamp was then
written again by its own rule. The final database, SPEF, GDS and netlist (``6_final.*``, ``5_2_route``
onwards) are this run's; ``4_cts.odb``, ``4_cts.sdc``, ``5_1_grt.odb`` and their logs are from the
stopped rerun of the same tree stage scripts at 4 threads, so the "after the tree" rows below come from
that rerun, not from this run's own tree stage.

``make channel-clock-report`` (ps):

=====================  ==========================  ========================
Clock, corner          After the tree (see above)  Final, with the SPEF
=====================  ==========================  ========================
core_clk, SS           237.5 (216.9 to 284.6)      229.2 (206.8 to 269.8)
core_clk, FF           143.1 (128.0 to 191.4)      140.1 (122.9 to 184.6)
phy_rx_clk, SS         121.3 (86.4 to 127.0)       119.5 (76.8 to 127.6)
capture, SS            117.8 to 127.0              115.1 to 127.6
capture, FF            66.6 to 76.2                65.7 to 78.7
ring_clk, SS           89.5 (88.5 to 91.2)         86.5 (84.9 to 88.1)
hold cells             3,310                       3,487
=====================  ==========================  ========================

The whole sign-off run (signoff 1.6d, ``-j 4``, ``--record``, 16 minutes beside the top's first
stages; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=23570 die_area_um2=10582 core_area_um2=10094 cell_area_um2=4186.7
            wire_length_um=1.9297e+05 power_mw=68.634 setup_slack_ns=0.007724 hold_slack_ns=0.008808
   PASS  ir           drop/VDD 0.574 % (at most 0.6) at u_read_fifo/u_slice1/u_macro
                      drop/VSS 0.54143 % (at most 0.6) at u_write_queue/u_slice3/u_macro
   PASS  clocks       port_skew/func/SS/core_clk 0.021344 ns, phy_rx_clk 0.040874 ns;
                      slew/func/TT 52.894 ps (at most 60), 0 of 5350 pins over
   SIGNOFF OPEN ssc_channel (not signed off): 27 passed; open: goals

Every check but ``goals`` passed, slack, clocks, electrical, ir, drc, lvs, crossings, equiv, gatesim and
mutants (the two listed survivors of P12) among them. ``goals`` stays open on its pending row, the
aspect ratio that the lock misstates (review item F1). Setup is +7.7 ps at SS and hold +8.8 ps at FF;
the final database has 28,231 cells (run 018: 28,374). The partition's views for the top of run 023
were written from this database by ``make views-final``.

.. figure:: images/channel_r022.png

   Run 022's final database (``scripts/layout_picture.sh``): the eight register files in the middle
   rows, the PHY strip along the south edge and the spine-side pins along the north edge.
