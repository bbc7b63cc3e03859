Run 042: channel with registers moved off trunk nets at the tree stage
=======================================================================

Run 042 is run 040's placement taken through the partition's tree stage of commit 7f5f977, which moves
each register that hangs on a trunk net onto the nearest leaf of that trunk with room within 20 um
(review item P30). Run 040's sign-off had found 89.6 ps of clock slew at TT on
``u_trainer/window_last[181]``, which the tree builder had hung on ``clknet_4_0__leaf_core_clk_regs``
beside 16 leaf buffers. ``make channel-final CHANNEL_BUILD=build/channel_tree`` ran the tree stage at 3
threads and the rest at 6: global route 146 s, detailed route 3,223 s (0 violations), filler cells 13 s,
routed ECO 37 s and 11 s, final report 77 s, GDS 5 s.

.. image:: images/channel_r042.png
   :width: 70%

.. code-block:: text

   Clock: u_trainer/window_last\[181\]$_DFFE_PP_ moved from trunk clknet_4_0__leaf_core_clk_regs to leaf clkbuf_leaf_168_core_clk_regs, 2.0 um away
   Clock: 1 registers moved off trunk nets
   Timing: slow setup WNS 24.4 ps TNS 0.0 ps, hold WNS 27.0 ps TNS 0.0 ps     (tree stage, as run 040)
   Timing: fast setup WNS 150.2 ps TNS 0.0 ps, hold WNS 11.1 ps TNS 0.0 ps
   Timing: slow setup WNS 20.9 ps TNS 0.0 ps, hold WNS 33.7 ps TNS 0.0 ps     (final, SPEF)
   Timing: fast setup WNS 154.8 ps TNS 0.0 ps, hold WNS 11.9 ps TNS 0.0 ps

The project's own timing report of the routed database, with its own extraction before the final
stage, reads hold -30.8 ps at FF here and in run 040, where the final SPEF and sign-off read +11.9 and
+9.7 ps. The cause was traced after this run (review item P31): that session's in-memory extraction
never reached the timer, so its paths carried pin loads alone.

Sign-off
--------

The first whole sign-off run (``-j 5``, own output folder) failed only on the pending row for run 040's
clock slew, under which nothing failed any more: clock slew at TT is 39.6 ps, none of 5,363 pins over.
The row was removed, and with it the top's ``levels`` row, which followed the partition. The second
whole run (``-j 6``, ``--record``, the default output folder) gives:

.. code-block:: text

   figures: synth_cells=23765 die_area_um2=10582 placed_cells=28731 power_mw=68.80
            setup_slack_ns=0.0209 hold_slack_ns=0.011862 clock_slew_ps=39.592 aspect_ratio=2.52
   PASS  slack        setup/func/SS 0.0209 ns, phy_rd_data[13] to u_read_fifo/capture_data[13]/D
                      hold/func/FF 0.011862 ns, u_ingress/line_write_data[140] to u_write_queue/u_slice2/u_macro/wdata_in[12]
   PASS  ir           drop/VDD 0.574 %, drop/VSS 0.54157 % (at most 0.6)
   PASS  clocks       slew/func/TT 39.592 ps, 0 of 5363 pins over; port_skew/func/SS core_clk 0.026781 ns, phy_rx_clk 0.040789 ns
   PASS  goals        die_area_um2 10582, aspect_ratio 2.52
   PASS  mutants      29 of 30 caught; control 20 of 20
   SIGNOFF PASS ssc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With this run in the default output folder, ``signoff run signoff/ssc_top.toml --only levels`` (own
output folder) gives ``PASS levels``, so the top's ``levels`` pending row was removed as well.

============================  ==============  ==============
Figure                        Run 040         Run 042
============================  ==============  ==============
Clock slew at TT              89.6 ps         39.6 ps
Setup at SS                   +21.2 ps        +20.9 ps
Hold at FF                    +9.7 ps         +11.9 ps
Port skew, core_clk at SS     26.4 ps         26.8 ps
Routed cells                  28,729          28,731
Power at TT                   68.79 mW        68.80 mW
============================  ==============  ==============

No top has been built on run 042's views. Run 041, the top of the recorded pair, is built on run 040's;
``make top-final`` at commit 7f5f977 builds the top on run 042's.
