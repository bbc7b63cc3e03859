Run 040: channel with the core drain that waits for owed lines
================================================================

Run 040 is the partition that ``make channel-final NUM_CORES=8`` built from synthesis on an empty build
folder, with the RTL of commit 09e453f: each channel counts the read commands in its PHY transmit
register against the lines written into its read-return FIFO (eight-bit pointers that only a receive
reset clears), and its drain after a core reset ends after 64 cycles and no line owed (review item
P29). With a PHY round trip of 80 cycles, the old drain realigned the read pointer while lines of the
last reads before the reset were still on their way, and every later read returned the line of the read
before it. Nothing else in the partition's flow changed against run 038. Synthesis to the tree stage took
about 12 minutes; clock tree 101 s, global route 166 s, detailed route 3,965 s (0 violations at the
end), filler cells 15 s, routed ECO 43 s and 14 s, final report 88 s, GDS 7 s, all at 8 threads.

.. image:: images/channel_r040.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Cells: 23765                                                              (synthesis; run 038: 23570)
   Clock: receive hold trim on 102 inputs with less than 25 ps of setup, 52 hold cells removed and 50 made smaller (0 not removable)
   Timing: slow setup WNS 24.4 ps TNS 0.0 ps, hold WNS 27.0 ps TNS 0.0 ps     (tree stage)
   Timing: fast setup WNS 150.2 ps TNS 0.0 ps, hold WNS 11.1 ps TNS 0.0 ps
   ECO before: setup WNS 21.2 ps, hold WNS 9.7 ps over both corners, 0 slew, 0 load misses
   Timing: slow setup WNS 21.2 ps TNS 0.0 ps, hold WNS 34.5 ps TNS 0.0 ps     (final, SPEF)
   Timing: fast setup WNS 153.6 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps

The tree stage's hold repair inserted 3,654 hold buffers on 2,487 endpoints (run 038: 3,508 on 2,508)
and global routing's 153 more. The final database has 28,729 cells (run 038: 28,785). The routed ECO
found nothing to do.

Sign-off
--------

The first whole sign-off run (signoff 1.6d, ``-j 3``, ``--record``) gave SIGNOFF FAIL, 26 passed, on
``clocks`` and on ``goals``. ``goals`` failed only because the aspect ratio's pending row was stale: the
goal is now judged and passes at 2.52 (review item F1), so the row was removed. ``clocks`` fails on one
pin, and a pending row was added for it. The second whole run (the same settings, the default output
folder that the top's ``levels`` check reads) gives:

.. code-block:: text

   figures: synth_cells=23765 die_area_um2=10582 core_area_um2=10094 cell_area_um2=4235.8
            wire_length_um=1.9285e+05 power_mw=68.79 setup_slack_ns=0.021153 hold_slack_ns=0.009734 aspect_ratio=2.52
   PASS  slack        setup/func/SS 0.021153 ns, phy_rd_data[57] to u_read_fifo/capture_data[57]/D
                      hold/func/FF 0.009734 ns, u_ingress/line_write_data[182] to u_write_queue/u_slice2/u_macro/wdata_in[54]
                      output_hold/func/FF 0.014857 ns, u_response/rsp_data[77] to rsp_data[77]
   PASS  ir           drop/VDD 0.574 %, drop/VSS 0.54157 % (at most 0.6)
   OPEN  clocks       slew/func/TT 89.589 ps (at most 60), u_trainer/window_last[181]/CLK; 1 of 5363 pins over
                      port_skew/func/SS core_clk 0.026375 ns, phy_rx_clk 0.039981 ns
   PASS  goals        die_area_um2 10582, aspect_ratio 2.52 (2.2 to 2.8)
   PASS  mutants      29 of 30 caught; control 20 of 20
   SIGNOFF OPEN ssc_channel (not signed off): 27 passed; open: clocks

The slew miss is the top's fault of review item P27 in the partition (new item P30): the tree builder
hung ``u_trainer/window_last[181]`` on the trunk net ``clknet_4_0__leaf_core_clk_regs``, beside the 16
leaf buffers that the net drives over 37 um, so the register sees the far end of the trunk's wire. A
diagnostic probe of the final database at TT gives 43.4 ps at the trunk's driver and 89.6 ps at the
register, and 87.0 ps with the driver at the faster Vt, so a threshold swap does not mend it. A routed
ECO that moved the register onto ``clkbuf_leaf_168_core_clk_regs``, 2 um away, was tried on a copy of
the build folder: its incremental global route and the detailed router took the whole partition again
(20% of the first pass after 159 s at 4 threads), so it was stopped, and the top was kept on this run's
views. Commit 7f5f977 adds the top's move of registers off trunk nets to the partition's tree stage,
and run 042 is this placement through it; the pending row was removed once run 042 passed.

Every other check passes. ``make top-final`` wrote the views that run 041 is built on from this run's
final database, one corner a session.

Not run on this run: ``make channel-clock-report``, ``make figures`` and ``make cell-accounting`` alone
(both run with the top, see run 041).
