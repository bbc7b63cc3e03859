Run 035: channel with the receive hold trim at the tree stage
=============================================================

Run 035 is channel run 031's placement (the same synthesis, floorplan, placement and check stamps)
taken by ``make channel-final CHANNEL_BUILD=build/channel_y NUM_CORES=4`` through the tree stage of
commit af3a7d2 and on to GDS, beside the top's detailed routing of run 034. The only flow change against
run 031 is the trim of the receive inputs' hold delay after the tree stage's legalization (review item
P25). The build folder was then renamed ``build/channel`` for its sign-off run; the views were written by
``make views-final VIEWS_BUILD=build/views_035`` (LEF identical to run 031's). Stage times at 4 threads:
clock tree 160 s, global route 378 s, detailed route 7,887 s (10,897 violations after the first
iteration, 0 at the end), filler cells 16 s, routed ECO 48 s and 16 s, final report 109 s, GDS 9 s.

.. image:: images/channel_r035.png
   :width: 70%

Tree stage
----------

.. code-block:: text

   Clock: receive capture before hold repair, slow setup slack 360.5 ps at u_read_fifo/capture_data[96]$_DFF_P_/D
   Clock: receive capture before hold repair, slow hold slack -143.3 ps at u_read_fifo/capture_data[192]$_DFF_P_/D
   Clock: receive capture before hold repair, fast hold slack -96.9 ps at u_read_fifo/capture_data[192]$_DFF_P_/D
   Clock: receive capture after hold repair, slow setup slack 35.3 ps at u_read_fifo/capture_data[96]$_DFF_P_/D
   Clock: receive capture after hold repair, fast hold slack 15.3 ps at u_read_fifo/capture_data[120]$_DFF_P_/D
   Clock: receive capture after legalization, slow setup slack 8.5 ps at u_read_fifo/capture_data[88]$_DFF_P_/D
   Clock: receive capture after legalization, fast hold slack 15.9 ps at u_read_fifo/capture_data[120]$_DFF_P_/D
   Clock: receive hold trim on 141 inputs with less than 25 ps of setup, 78 hold cells removed and 63 made smaller (0 not removable)
   Clock: receive capture after the receive hold trim, slow setup slack 25.0 ps at u_read_fifo/capture_data[218]$_DFF_P_/D
   Clock: receive capture after the receive hold trim, fast hold slack 15.9 ps at u_read_fifo/capture_data[120]$_DFF_P_/D
   Timing: slow setup WNS 25.0 ps TNS 0.0 ps, hold WNS 31.2 ps TNS 0.0 ps
   Timing: fast setup WNS 149.4 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps

Run 031's tree stage ended at setup WNS +8.5 ps at SS on these inputs. Two tries came before this one
on the same placement, both stopped at the tree stage or in detailed routing: a hold repair with a setup
margin of 20 ps (identical result, since the receive setup was still 35.3 ps when the repair ended) and a
trim that only removed cells while keeping 20 ps of hold (8 cells, setup unchanged at 8.5 ps). Global
routing's repair inserted 288 hold buffers (207 endpoints; run 031: 290); its log, which prints every tenth
iteration, names no receive capture data input.

``make channel-clock-report CHANNEL_BUILD=build/channel_y`` (ps, final with the SPEF): core_clk 231.9
(207.0 to 273.1) at SS and 142.1 at FF; capture registers 114.5 to 127.1 at SS and 65.9 to 79.0 at
FF; 3,245 hold cells after the tree and 3,533 final (run 031: 3,323 and 3,613; this script counts
differently from ``make cell-accounting``, which gives 3,191 and 3,479 against 3,269 and 3,559).

Sign-off
--------

Whole sign-off run (signoff 1.6d, ``-j 4``, ``--record``, 15 minutes; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=23570 die_area_um2=10582 core_area_um2=10094 cell_area_um2=4184.6
            wire_length_um=1.9289e+05 power_mw=68.641 setup_slack_ns=0.022814 hold_slack_ns=0.007671
   PASS  slack        setup/func/SS 0.022814 ns, phy_rd_data[34] to u_read_fifo/capture_data[34]
                      hold/func/FF 0.007671 ns, u_scheduler/bank_timer[43] to u_scheduler/bank_timer[42]/SI
   PASS  ir           drop/VDD 0.57414 %, drop/VSS 0.54143 % (at most 0.6)
   PASS  clocks       slew/func/TT 51.131 ps (at most 60), 0 of 5350 pins over;
                      port_skew/func/SS core_clk 0.024859 ns, phy_rx_clk 0.040096 ns
   PASS  coverage     lines 98.944 %, branches 98.944 %
   PASS  mutants      29 of 30 caught; control 19 of 20
   OPEN  goals        aspect_ratio (F1)
   SIGNOFF OPEN ssc_channel (not signed off): 27 passed; open: goals

Setup at SS rises from +0.10 ps (run 031) to +22.8 ps, on the same receive capture group; hold at FF
falls from +10.2 ps to +7.7 ps, on a scan input inside the scheduler, not on a receive input (the worst
receive capture data hold at FF is 15.5 ps). Power 68.64 mW (run 031: 68.65 mW). ``make
cell-accounting``: 28,275 routed cells (run 031: 28,359), 3,479 of them hold cells.

Trial flat timing
-----------------

No top has been built on this run's views yet. As a trial, ``make flat-timing
FLAT_BUILD=build/flat_trial`` timed this run's final netlist and parasitics in the four copies of top run
034, which was built and routed on run 031's views (the partition's LEF is the same). The pair is not a
product of ``make``, so its figures stand only as a measurement of the partition change:

.. code-block:: text

   func   SS  setup    2.3 ps from fab3_rsp_ready to u_fab3/g_queue_data[2].u_gate/u_icg/ENA
   func   SS  hold    20.4 ps
   func   FF  hold     5.1 ps from u_response_xbar/g_centre_data[0].data_q[85] to u_fab0/g_queue_data[1].slot_data[85]
   shift  SS  setup  537.0 ps;  shift FF hold 5.1 ps

Every mode is clean at SS and FF; run 031 in the same top misses by 1.4 and 0.5 ps on two endpoints
(record 034). The port path into the clock gate's enable moves with the partitions' registers, since
flat timing takes the top SDC's reference register from the mean of both levels.
