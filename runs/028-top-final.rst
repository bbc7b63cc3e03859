Run 028: top from channel run 027, budget ECO with the register pass
====================================================================

Run 028 built the top from channel run 027's final views by ``make top-final`` with the flow of commit
f93f8b1, the first top run with the budget ECO's register pass (review item P22, trial 5). Its stages
ran in two sessions on the same machine: synthesis to placement at 11 threads and the tree stage at
14 (commit f93f8b1), then global routing to GDS at 14 (commit c3c5aca, whose flow files are those of
f93f8b1). The stamps of the first session were kept, so ``make`` restarted at global routing. Run 029
is this run's routed database with the register pass corrected (``runs/029-top-budget-eco.rst``).

.. image:: images/top_r028.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Band: 16 fences released, 8788 members inside their band and 0 outside
   Clock: 6 registers far from their leaf buffer or on a long wire given leaves of their own
   Clock: 191 leaf nets wider than 40 um split, 191 buffers added
   Clock: spine registers at 385.3 ps at SS, partition insertion 219.4 ps, feed target 165.9 ps
   Clock: u_ch0/core_clk fed through 2 buffers, at 191.5 ps at SS and 120.9 ps at FF
   Clock: u_ch3/core_clk fed through 2 buffers, at 213.5 ps at SS and 137.7 ps at FF
   ECO before: setup WNS -55.3 ps, hold WNS 1.0 ps over both corners, 2 slew, 0 load misses
   ECO: 62 cells on failing setup paths swapped to SLVT
   ECO: 1 drivers swapped to SLVT for slew and load
   ECO after: setup WNS -1.4 ps, hold WNS 1.0 ps over both corners, 0 slew, 0 load misses

The tree stage ended at setup WNS -41.2 ps (TNS -400.0 ps) with 3,877 hold buffers on 8,887 endpoints
(run 023: -34.9 ps, 3,545 and 6,423). Global routing's repair found 448 setup endpoints failing,
took the worst from -93.0 to -41.3 ps on its estimate, and inserted 508 hold buffers (538 endpoints);
global routing had no overflow (M2 54.5%, M4 58.0%). Detailed routing went from 30,997 violations to 0
in eight iterations. The routed ECO left setup at -1.4 ps on its own extraction: the path from
``u_fab2/head_valid`` to ``u_request_xbar/g_data[0].data_q[145]`` has SLVT cells only between its two
LVT registers, which this ECO does not swap. Stage times at 14 threads: global placement 656 s,
repair and detailed placement 383 s (both at 11), tree and repair 1,670 s, global route 1,223 s,
detailed route 7,960 s, routed ECO 263 s and 33 s, budget ECO 122 s and 199 s, final report 510 s,
GDS 52 s. Detailed routing took 2.2 times run 023's on this machine.

Budget ECO
----------

.. code-block:: text

   Budget ECO before the register swaps: late WNS -106.1 ps on 6097 endpoints, early WNS -65.7 ps on 1185 endpoints
   Budget ECO: 5000 registers on late paths, 1171 on early paths; 1188 to SLVT, 778 to a slower Vt, 4205 kept
   Budget ECO before: late WNS -91.9 ps on 6206 endpoints, early WNS -65.7 ps on 1132 endpoints
   Budget ECO: 462 cells swapped on late paths
   Budget ECO after the late swaps: late WNS -79.8 ps on 6206 endpoints, early WNS -65.7 ps on 1132 endpoints
   Budget ECO: 11 cells swapped on early paths
   Budget ECO after the early swaps: late WNS -79.8 ps on 6206 endpoints, early WNS -56.2 ps on 1131 endpoints

Against run 024 (before -98.0 / -75.2 ps, after -79.2 / -64.8 ps), the register pass took the worst
late path 14.2 ps nearer its budget and the early side ended 8.6 ps better, but more endpoints fail
late (6,206 against 3,701). The register pass searched 5,000 paths, fewer than the 6,097 failing
endpoints.

Sign-off, stopped
-----------------

One whole sign-off run (signoff 1.6d, ``-j 9``, ``--record``) was stopped after 19 checks, once
``slack`` had failed and its cause was found; the checks not reached were drc, clocks, scan, mutants
and levels:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 817 s
         fail setup/func/SS: -0.008971 ns (at least 0), u_response_xbar/g_buffer[1].slot_tag[19]$_DFFE_PP_/QN
              to u_response_xbar/g_centre_data[1].u_gate/u_icg/ENA; 5 of 33604 endpoints miss, by 0.01834 ns in all
   OPEN  ir           0 of 2 items passed, 1834 s
         fail drop/VDD: 3.2489 % (at most 1.4), 22.7 mV at u_ch3 (251.424, 35.997)
         fail drop/VSS: 2.7231 % (at most 1.4), 19.1 mV at u_ch2 (82.944, 36.963)

The other 17 checks reached (lock, size, design, placement, structure, grid, crossings, bench, equiv,
parasitics, electrical, macros, corners, coverage, rtl, lvs, power, gatesim, routing) passed. The
``ir`` row, a ``tool:`` row, was tried again and gives the same result as runs 023 and 024.

Cause of the setup miss: the register pass moved ``u_response_xbar/g_buffer[1].slot_tag[19]`` from
SDFHx1 LVT to RVT for an early path. Its output kept 20.8 ps of late slack, just above the 20 ps guard,
and the swap itself added 29.8 ps of clock to output. Timed with the sign-off run's SS parasitics and
the flop put back to LVT, the path to the clock gate's enable gives +20.82 ps, and -8.97 ps as built.
Three of the five failing endpoints start at that flop; the other two (-1.4 and -0.4 ps) are the
``head_valid`` paths that the routed ECO left. ``make flat-timing`` on this database gave setup
-9.0 ps at SS on 13 endpoints (TNS -30.8 ps), hold +19.1 ps at SS and +1.0 ps at FF, shift clean.
The fix, a guard that counts the swap's own step and a search of every failing path, is run 029.
