Run 027: channel rebuilt from a clean build folder on a new machine
===================================================================

Run 027 built the channel from synthesis to GDS by ``make channel-final NUM_CORES=8`` at commit 09ed801,
whose channel flow files are those of run 022, from an empty build folder: the machine that held runs
022 to 026 was replaced and its build folder lost. The run is not a bit-for-bit repeat of run 022. It
has the same 28,231 routed cells, but detailed routing took 7,661 s (run 022: 57 minutes) and the
routed figures differ in the last picoseconds, so it is recorded as a run of its own. Stage times at 8
threads: clock tree 228 s, global route 354 s, detailed route 7,661 s (10,683 violations after the first
iteration, 0 after the stubborn-tile iterations), routed ECO 68 s, final report 135 s, GDS 10 s. The
routed ECO found nothing to swap: setup +0.8 ps and hold +9.3 ps over both corners of its own
extraction, no slew or load misses.

``make channel-clock-report`` (ps):

=====================  ==========================  ========================
Clock, corner          After the tree              Final, with the SPEF
=====================  ==========================  ========================
core_clk, SS           236.9 (216.1 to 287.9)      229.2 (207.6 to 268.8)
core_clk, FF           142.7 (126.9 to 194.8)      139.9 (123.3 to 182.5)
phy_rx_clk, SS         121.1 (83.6 to 127.0)       116.4 (75.3 to 123.7)
capture, SS            118.0 to 127.0              112.6 to 123.7
capture, FF            66.8 to 76.3                64.5 to 76.1
ring_clk, SS           89.1 (87.8 to 90.9)         85.8 (84.1 to 88.4)
hold cells             3,327                       3,488
=====================  ==========================  ========================

The whole sign-off run (signoff 1.6d, ``-j 4``, ``--record``, 29 minutes beside the top's first stages;
figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=23570 die_area_um2=10582 core_area_um2=10094 cell_area_um2=4187.5
            wire_length_um=1.9299e+05 power_mw=68.606 setup_slack_ns=0.000848 hold_slack_ns=0.009305
   PASS  slack        setup/func/SS 0.000848 ns, phy_rd_data[144] to u_read_fifo/capture_data[144]
                      hold/func/FF 0.009305 ns
   PASS  ir           drop/VDD 0.574 % (at most 0.6) at u_read_fifo/u_slice1/u_macro
                      drop/VSS 0.54157 % (at most 0.6) at u_read_fifo/u_slice3/u_macro
   PASS  clocks       port_skew/func/SS/core_clk 0.021098 ns, phy_rx_clk 0.039714 ns;
                      slew/func/TT 50.76 ps (at most 60), 0 of 5350 pins over
   SIGNOFF OPEN ssc_channel (not signed off): 27 passed; open: goals

Every check but ``goals`` passed, as in run 022; ``goals`` stays open on its pending row, the aspect
ratio that the lock misstates (review item F1). Setup is +0.85 ps at SS, on a receive capture input
(run 022: +7.7 ps), hold +9.3 ps at FF (run 022: +8.8 ps), and power 68.61 mW (68.63 mW). The top of
run 028 is built from this run's final views.

.. figure:: images/channel_r027.png

   Run 027's final database (``scripts/layout_picture.sh``), laid out as run 022's.

``make top-budget-registers-probe`` ran the budget ECO's new register pass on this run's final database
and parasitics with core_clk tightened to 800 ps (SS only): 366 registers on late paths and 292 on early
ones, 656 swapped, worst late path from -385.7 to -361.7 ps. ``make top-budget-registers-probe-bad`` fails
as it must on a script without the pass.
