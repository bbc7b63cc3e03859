Run 038: channel built to the re-derived spine-side budgets
==========================================================

Run 038 is the partition that ``make channel-cts CHANNEL_BUILD=build/channel_b NUM_CORES=4`` and then
``make channel-final CHANNEL_BUILD=build/channel_b NUM_CORES=8`` built from synthesis at commit fc1a34a,
whose spine-side port budgets count the clock path's derate and the clock port's pessimism (floorplan
document, Port budgets; review item P26): 250 ps late each way, -30 ps early on the inputs and -50 ps on
the outputs, where runs up to 035 had 150, -5 and -25 ps. Nothing else in the partition's flow changed
against run 035. Synthesis to the tree stage took about 25 minutes at 4 threads; from global routing on
at 8 threads: global route 215 s, detailed route 3,602 s (0 violations at the end), filler cells 19 s,
routed ECO 48 s and 15 s, final report 117 s, GDS 8 s. The build folder was renamed
``build/channel_038``; its views have not been written, and no top has yet been built on it.

.. image:: images/channel_r038.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Clock: receive hold trim on 144 inputs with less than 25 ps of setup, 75 hold cells removed and 69 made smaller (0 not removable)
   Clock: receive capture after the receive hold trim, slow setup slack 25.1 ps at u_read_fifo/capture_data[58]$_DFF_P_/D
   Clock: receive capture after the receive hold trim, fast hold slack 15.8 ps at u_read_fifo/capture_data[120]$_DFF_P_/D
   Timing: slow setup WNS 25.1 ps TNS 0.0 ps, hold WNS 29.9 ps TNS 0.0 ps     (tree stage)
   Timing: fast setup WNS 146.6 ps TNS 0.0 ps, hold WNS 13.2 ps TNS 0.0 ps
   Timing: slow setup WNS 19.8 ps TNS 0.0 ps, hold WNS 32.1 ps TNS 0.0 ps     (final, SPEF)
   Timing: fast setup WNS 152.5 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps

The tree stage's hold repair inserted 3,508 hold buffers on 2,508 endpoints (run 035's placement:
3,269 on 2,391), the cost of the new early budgets at the spine-side pins; global routing's repair
inserted 560 more (run 035: 288). The routed ECO found nothing to do. The final database has 28,785
cells (run 035: 28,275).

Before the run, a diagnostic probe timed run 035's final database (SPEF, one corner a session) against
the new budgets: the spine-side inputs keep 402.5 ps of setup slack at SS and the outputs 504.4 ps, and
hold at FF misses by 11.5 ps on the inputs (``u_ingress/line_write_data[229]``) and by 10 ps on the
outputs, which this run's own repairs have now met.

Sign-off
--------

Whole sign-off run (signoff 1.6d, ``-j 4``, ``--record``, own output folder, about 18 minutes; figures
in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=23570 die_area_um2=10582 core_area_um2=10094 cell_area_um2=4228.2
            wire_length_um=1.9332e+05 power_mw=68.74 setup_slack_ns=0.01983 hold_slack_ns=0.010958
   PASS  slack        setup/func/SS 0.01983 ns, phy_rd_data[104] to u_read_fifo/capture_data[104]
                      hold/func/FF 0.010958 ns, u_ingress/line_write_data[68] to u_write_queue/u_slice1/u_macro/wdata_in[4]
                      output_hold/func/FF 0.013117 ns, u_response/rsp_data[189] to rsp_data[189]
   PASS  ir           drop/VDD 0.57414 %, drop/VSS 0.54143 % (at most 0.6)
   PASS  clocks       slew/func/TT 47.074 ps (at most 60), 0 of 5350 pins over;
                      port_skew/func/SS core_clk 0.028082 ns, phy_rx_clk 0.039789 ns
   PASS  coverage     lines 98.944 %, branches 98.944 %
   OPEN  goals        1 of 2 items passed (the aspect ratio goal, review item F1)
   SIGNOFF OPEN ssc_channel (not signed off): 27 passed; open: goals

Every other check passes, as in run 035. The partition meets the new budgets in every mode at both
corners; the receive inputs keep 19.8 ps of setup at SS (run 035: 22.8 ps).

Not yet done on this run: its timing views (``make views-final``), a top built on them, flat timing and
the budget check of that pair, and ``make figures`` and ``make cell-accounting``.
