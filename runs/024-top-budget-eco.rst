Run 024: top of run 023 with the routed ECO against the port budgets
=====================================================================

Run 024 is run 023's top (views of channel run 022) with one stage more, the routed ECO against the
partitions' port budgets of commit c7248e6 (``flow/ssc_top/budget_views.tcl`` and
``flow/ssc_top/budget_eco.tcl``, review item P22). The stages up to the routed ECO have the same inputs as
run 023's, so ``make top-final NUM_CORES=10`` ran only the budget views, the budget ECO, the final report
and the GDS on run 023's routed database. The budget ECO changes no wire: every swap keeps the cell's
footprint and pins, so the layout picture is run 023's (``images/top_r023.png``).

Budget views and ECO
--------------------

The budget views count from the partition's mean register arrival, measured on channel run 022's final
database and parasitics as the views were written: core_clk 209.7 ps at SS and 131.4 ps at FF from the
``core_clk`` pin, ring_clk 71.6 and 45.0 ps, phy_rx_clk 98.8 and 62.3 ps. With a late and an early margin
of 5 ps they set 294 core_clk, 49 ring_clk and 1 phy_rx_clk inputs and 569, 48 and 1 outputs to their
budgets, and write the outputs' late budgets as maximum delays through the pins (200 ps for the
responses, 700 ps for the scan outputs, 1,050 ps for the ring).

.. code-block:: text

   Budget ECO before: late WNS -98.0 ps on 3929 endpoints, early WNS -75.2 ps on 3286 endpoints
   Budget ECO: 1273 cells swapped on late paths
   Budget ECO after the late swaps: late WNS -79.2 ps on 3699 endpoints, early WNS -75.2 ps on 3446 endpoints
   Budget ECO: 92 cells swapped on early paths
   Budget ECO after the early swaps: late WNS -79.2 ps on 3731 endpoints, early WNS -64.8 ps on 3393 endpoints
   Budget ECO: 32 cells swapped on late paths
   Budget ECO after the late swaps: late WNS -79.2 ps on 3701 endpoints, early WNS -64.8 ps on 3426 endpoints
   Budget ECO: 0 slew and 0 load misses

In all 1,397 swaps on 1,343 cells: 1,305 to SLVT, 51 to LVT and 41 to RVT. Registers keep their Vt:
swapping a flop with the timer's ``replace_cell`` stopped this OpenSTA in the next path search. The
ECO's figures are those of the budget views with the sign-off derates, which count the derated clock
paths against the midpoint mean and read 20 to 40 ps worse than the budget check below. Stage times:
budget views 4 sessions of about 30 s, budget ECO 96 s, final report 255 s, GDS 15 s.

Sign-off
--------

One whole sign-off run (signoff 1.6d, ``-j 9``, ``--record``, 42 minutes):

.. code-block:: text

   figures: synth_cells=40226 die_area_um2=78001 cell_area_um2=10184 wire_length_um=1.0893e+06
            power_mw=316.93 setup_slack_ns=3.2e-05 hold_slack_ns=0.005997
   OPEN  ir           drop/VDD 3.25 % at u_ch3, drop/VSS 2.724 % at u_ch2 (tool: row)
   OPEN  levels       the partition's run is open on its goal (F1)
   SIGNOFF OPEN ssc_top (not signed off): 27 passed; open: ir, levels

Slack passes as in run 023: setup +0.03 ps at SS on the same response crossbar path, hold +16.1 ps at
SS and +6.0 ps at FF. Power is 316.93 mW (316.90 in run 023). The drop analysis's ``tool:`` row was tried
again and gives the same 3.25% and 2.724%.

Flat timing
-----------

``make flat-timing`` gives the same table as run 023: setup 0.0 ps at SS with no failing endpoint, hold
+17.4 ps at SS and +5.7 ps at FF, clean in both modes.

Port budgets
------------

``make budget-check`` fails with 15 failures and 1,698 pin margins outside (run 023: 16 and 1,866).
Worst margins of the functional mode in ps, late then early, against run 023:

==============================================  ==================  ==================  ==================  ==================
Group                                           u_ch0 (MX)          u_ch1 (MX)          u_ch2 (R0)          u_ch3 (R0)
==============================================  ==================  ==================  ==================  ==================
spine-side inputs, run 023                      -62.8 / -11.3       -33.3 / 6.3         -40.8 / 8.8         -72.7 / 4.2
spine-side inputs, run 024                      -38.9 / -11.3       -11.0 / 6.3         -21.3 / 8.8         -54.0 / 4.2
pins outside, run 023 / 024                     113 / 109           9 / 3               15 / 3              6 / 2
scan_in[5:0], run 024                           19.5 / 19.1         9.1 / 11.4          21.5 / 22.6         21.5 / 14.5
req_credit, rsp_*, run 023                      -46.7 / -20.7       -47.4 / -15.6       -38.3 / -24.8       -44.9 / -20.8
req_credit, rsp_*, run 024                      -27.3 / -20.7       -28.1 / -15.6       -18.1 / -24.8       -34.1 / -20.8
==============================================  ==================  ==================  ==================  ==================

``u_ch1/scan_in[0]`` is within its budget (9.1 ps, from -4.9). ``u_ch0/ring_rst_n`` is 13.3 ps early at FF
(17.0 ps in run 023; the ECO's early swaps took 3.7 ps of it), and the receive inputs keep their thin late margin (0.3 ps at worst). Cause of what remains, and
the two tree stage trials (on run 023's placement, and run 025, stopped in global routing) that gave the
repairs the budget views before this stage: review item P22.
