Run 041: top on run 040's views, with port hold repaired at global routing
===========================================================================

Run 041 is the top that ``make top-final NUM_CORES=12`` built from synthesis on partition run 040's
views, at commit 214c9d7, in an empty build folder. Against run 037 it carries the hub's new ready
(commit 09e453f: ``ring_cmd_ready`` waits for every channel's first request credit after a core reset)
and commit 19457e0: global routing's repair now works against a minimum input delay 20 ps below budget
on the fabric request inputs and the spine's core clock scan inputs, which the tree stage's hold repair
also gives the scan inputs now (review item P28). Run 037 had missed hold at FF by 11.7 ps on
``scan_in[36]`` and by 1.6 ps on ``fab0_req_addr[10]``. Synthesis 61 s, floorplan 73 s, global placement
373 s, repair and detailed placement 216 s, tree 1,042 s, global route 777 s, detailed route 3,282 s (0
violations), filler cells 19 s, routed ECO 108 s and 14 s, budget ECO 83 s and 97 s, final report 258
s, GDS 17 s.

.. image:: images/top_r041.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Clock: 2 registers on 2 trunk nets moved to leaf buffers
   Clock: core_clk ungated registers now at 388.9 ps, gated at 381.6 ps at SS
       final |       0 |      72 |       28 |      0 |     0 |    +0.0% |    0.525 | ...      (tree stage setup repair)
       final |       0 |    2444 |            0 |    +0.5% |  10.001 |   0.000 | ...      (tree stage hold repair)
   Route: hold repair margin of 20 ps on 1151 inputs
   [INFO GRT-0096] Final congestion report: ... Total ... 37.64%   0 /  0 /  0
       final |       0 |     110 |       15 |      0 |     1 |    +0.0% |    0.335 | ...      (global route setup repair, from -64.2 ps)
   [INFO RSZ-0046] Found 560 endpoints with hold violations.         (global route, against the margin)
   ECO before: setup WNS -57.7 ps, hold WNS 2.6 ps over both corners, 0 slew, 0 load misses
   ECO after: setup WNS 0.7 ps, hold WNS 2.6 ps over both corners, 0 slew, 0 load misses
   Budget ECO before: late WNS -6.5 ps on 1 endpoints, early WNS -65.9 ps on 3843 endpoints
   Budget ECO after the late swaps: late WNS -6.5 ps on 2 endpoints, early WNS -51.2 ps on 3842 endpoints

The tree stage ended at setup WNS +0.5 ps with 2,444 hold buffers (run 037: -2.7 ps and 3,199 on run
036's placement; run 039, lost at global routing, had -41.6 ps on run 038's views). The routed
database has 55,520 cells of the top's own (run 037: 55,903), 2,973 of them hold cells.

Sign-off
--------

Whole sign-off run (signoff 1.6d, ``-j 6``, ``--record``, about 45 minutes beside flat timing; figures
in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=40203 die_area_um2=78001 placed_cells=55520 wire_length_um=1.0931e+06
            power_mw=317.55 setup_slack_ns=0.002728 hold_slack_ns=0.002605 clock_slew_ps=44.177
   FAIL  slack        30 of 31 items passed
                      fail pending/hold/*: nothing fails under the pending row ssc_top:slack:hold/*: remove the row
                      setup/func/SS 0.002728 ns, u_fab2/head_valid to u_fab1/u_skid_data_gate/u_icg/ENA
                      hold/func/FF 0.002605 ns, u_request_xbar/g_channel[3].priority_mask[0] to u_response_xbar/g_port[2].priority_mask[0]/SI
                      hold/func/TT 0.014478 ns
   PASS  clocks       slew/func/TT 44.177 ps, 0 of 15569 pins over; port_skew/func/SS core_clk 0.027973 ns
   PASS  electrical   slew/func/SS worst 0.3104 ns (at most 0.32)
   OPEN  ir           drop/VDD 3.2564 %, drop/VSS 2.73 % (the tool: row, review item P13)
   OPEN  levels       ssc_channel: build/signoff/ssc_channel/report.json says OPEN
   SIGNOFF FAIL ssc_top (not signed off): 26 passed; failed: slack; open: ir, levels

Hold now passes at every corner, so the pending row for run 037's hold misses was stale and was removed.
``signoff run signoff/ssc_top.toml --only slack`` on the same database, in its own output folder (``-j
4``), then gives ``PASS slack 30 of 30 items passed``. With the row gone the top's only open items are
``ir`` (the ``tool:`` row, tried again) and ``levels``, which follows the partition's open clock slew
(run 040, review item P30). Against partition run 042's whole sign-off run (SIGNOFF PASS),
``--only levels`` passes, and that row was removed too.

Checks of the pair
------------------

.. code-block:: text

   Flat timing is clean in every mode at SS and FF                    (make flat-timing NUM_CORES=3)
   Flat: worst setup func slow 2.7 ps from u_fab2/head_valid to u_fab1/u_skid_data_gate/u_icg/ENA
   Flat: worst hold func fast 2.6 ps from u_request_xbar/g_channel[3].priority_mask[0] to u_response_xbar/g_port[2].priority_mask[0]/SI
   Budget check: FAIL, 1 failures, 1 pin margins outside the budget   (make budget-check)
   func SS u_ch1/scan_in[0] late margin -1.9 ps
   IR spread: VDD 0.666 %, VSS 0.683 % (at most 1.4): PASS            (make top-ir-spread)
   scan-shift: PASS (274 s)                                           (make scan-shift-top)

============================  =============================  ==============================
Figure                        Runs 035 and 037               Runs 040 and 041
============================  =============================  ==============================
Top hold at FF (sign-off)     -11.7 ps                       +2.6 ps
Top setup at SS (sign-off)    +1.6 ps                        +2.7 ps
Flat hold at FF               -4.9 ps (func), -1.0 (shift)   +2.6 ps
Budget check                  2 failures                     1 failure
Top clock slew at TT          47.8 ps                        44.2 ps
Block power at TT             316.93 mW                      317.55 mW
============================  =============================  ==============================

The budget check's one miss is the top's path from ``scan_in[8]`` to ``u_ch1/scan_in[0]``, which the
routed budget ECO saw at -6.5 ps against the budget views; it swapped no cell on it, since no cell of
the path met its conditions (not yet SLVT and more than 20 ps of hold slack). The path was not traced
further. ``make figures`` (7 of 7), ``make cell-accounting`` and ``make pin-plan`` (pins unchanged) also
ran on this pair; ``make handoff`` did not.
