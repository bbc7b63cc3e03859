Run 043: top on partition run 042's views
==========================================

Run 043 is the top that ``make top-final NUM_CORES=12`` built from synthesis on partition run 042's
views, with run 042 the pair that ``make`` builds at the current commit. The flow of the top is that of
run 041 (commit 214c9d7); the views are new: run 042 is run 040's placement with one register moved off
a trunk net at its tree stage (review item P30). ``make`` wrote the four views (abstract, slow, typical,
fast, each corner in a session of its own) from run 042's final database into ``build/views`` first.
Synthesis 70 s, floorplan 83 s, global placement 355 s, repair and detailed placement 200 s, tree 980
s, global route 871 s, detailed route 4,067 s (0 violations, peak 32.2 GB), filler cells 25 s, routed
ECO 138 s and 16 s, budget ECO 113 s and 120 s, final report 352 s, GDS 17 s.

.. image:: images/top_r043.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Clock: u_fab0/skid_data\[255\]$_DFF_P_ moved from trunk clknet_1_1__leaf_u_fab0\/skid_data_clk to a leaf buffer of its own
   Clock: core_clk ungated registers now at 388.9 ps, gated at 387.6 ps at SS
   Clock: spine registers at 418.5 ps at SS with every feed in place
       0* | ... | -65.429 | ...        final | ... | 0.185 | ...        (tree stage setup repair, ps)
   [INFO RSZ-0046] Found 3301 endpoints with hold violations.   [INFO RSZ-0032] Inserted 2991 hold buffers.
   Route: hold repair margin of 20 ps on 1151 inputs
   Total          5024696       1891365           37.64%             0 /  0 /  0      (global route)
       0* | ... | -87.613 | ...        final | ... | 0.537 | ...        (global route setup repair, ps)
   [INFO RSZ-0046] Found 606 endpoints with hold violations.    [INFO RSZ-0032] Inserted 299 hold buffers.
   ECO before: setup WNS -40.6 ps, hold WNS 6.9 ps over both corners, 0 slew, 0 load misses
   ECO after: setup WNS 0.7 ps, hold WNS 6.9 ps over both corners, 0 slew, 0 load misses   (57 cells to SLVT)
   Budget ECO before: late WNS -0.8 ps on 1 endpoints, early WNS -74.6 ps on 5752 endpoints
   Budget ECO after the late swaps: late WNS 5.0 ps on 0 endpoints, early WNS -74.6 ps on 5752 endpoints
   Budget ECO after the early swaps: late WNS -0.3 ps on 1 endpoints, early WNS -61.2 ps on 5748 endpoints

The budget ECO's figures are against the budget views, which time every partition output at its whole
budget; ``make budget-check`` judges the pins from flat timing instead (below). Its last late pass
swapped no cell on the one path that ended 0.3 ps late after the early swaps; the log does not name its
pin. The budget check of the pair finds every pin within its budget, the thinnest
(``u_ch1/scan_in[0]``) 2.0 ps inside. The routed database has 56,167
cells of the top's own (run 041: 55,520), 3,563 of them hold cells.

Sign-off
--------

Whole sign-off run (signoff 1.6d, ``-j 6``, ``--record``, 54 minutes beside flat timing and the spine's
scan shift check; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=40203 die_area_um2=78001 cell_area_um2=10113 wire_length_um=1.0937e+06
            power_mw=317.66 setup_slack_ns=0.005025 hold_slack_ns=0.006863
   PASS  slack        setup/func/SS 0.005025 ns, u_fab2/head_valid to u_request_xbar/g_data[1].data_q[87]/D
                      hold/func/FF 0.006863 ns, u_response_xbar/g_centre_data[1].data_q[200] to u_fab1/g_queue_data[2].slot_data[200]/D
                      hold/func/TT 0.014369 ns
   PASS  clocks       slew/func/TT 50.668 ps, 0 of 15569 pins over; port_skew/func/SS core_clk 0.027843 ns
   PASS  electrical   slew/func/SS worst 0.27 ns (at most 0.32)
   OPEN  ir           drop/VDD 3.257 %, drop/VSS 2.7304 % (the tool: row, review item P13)
   PASS  levels       1 of 1 items passed
   PASS  coverage     lines 99.083 %, branches 99.005 %
   PASS  mutants      28 of 30 caught; control 20 of 20
   SIGNOFF OPEN ssc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The partition of the pair, run 042's database, had a whole sign-off run at the same commit before this
one (``-j 3``, ``--record``, 12 bench runs): ``SIGNOFF PASS ssc_channel: 28 passed``, with the figures of
record 042 unchanged, so ``levels`` passes.

Checks of the pair
------------------

.. code-block:: text

   Flat timing is clean in every mode at SS and FF                    (make flat-timing NUM_CORES=3)
   Flat: worst setup func slow 5.0 ps from u_fab2/head_valid to u_request_xbar/g_data[1].data_q[87]/D
   Flat: worst hold func fast 2.3 ps from u_ch0/u_response/rsp_data[50] to u_response_xbar/g_buffer[0].g_slot[3].data_q[50]/D
   Budget check: every pin of every copy is within its budget in every mode at SS and FF   (make budget-check)
   IR spread: VDD 0.661 %, VSS 0.651 % (at most 1.4): PASS            (make top-ir-spread)
   scan-shift: PASS (363 s)                                           (make scan-shift-top)
   figures: all 7 passed (SLVT: partition 7.6%, top 16.9%, block 10.6%)   (make figures)

============================  =============================  ==============================
Figure                        Runs 040 and 041               Runs 042 and 043
============================  =============================  ==============================
Top setup at SS (sign-off)    +2.7 ps                        +5.0 ps
Top hold at FF (sign-off)     +2.6 ps                        +6.9 ps
Flat setup at SS              +2.7 ps                        +5.0 ps
Flat hold at FF               +2.6 ps                        +2.3 ps
Budget check                  1 failure (u_ch1/scan_in[0])   none; u_ch1/scan_in[0] 2.0 ps inside
Top clock slew at TT          44.2 ps                        50.7 ps
Block power at TT             317.55 mW                      317.66 mW
Block cells, hold cells       170,436, 17,993                171,091, 18,591
============================  =============================  ==============================

The budget check's thinnest margins, in ps (func, from ``make budget-check``): spine-side inputs 42.3
late (``u_ch0/rsp_credit``) and 23.2 early (``u_ch3/req_addr[15]``); responses 66.9 late and 5.8 early
(``u_ch0/rsp_data[57]``); core clock scan inputs 2.0 late (``u_ch1/scan_in[0]``) and 13.3 early; read
data 2.1 late and 4.6 early. In flat timing the spine's core clock registers sit 8.5 ps before the common
mean at SS and the copies 1.3 to 10.6 ps after it (5.5 ps before, and -0.4 to +7.7 ps, at FF).

``make cell-accounting`` (the block and hold cell counts above), ``make pin-plan
PIN_PLAN_CHANNEL_RUN=042 PIN_PLAN_TOP_RUN=043`` (every pin where the databases put it; only the
generator's header changed) and ``make handoff`` (24 views under ``build/handoff``) also ran on this
pair.
