Run 034: top with the balanced spine tree and the crowded leaf split, from run 032's placement
=============================================================================================

Run 034 is run 032's placement (the same synthesis, floorplan and placement stamps) taken by ``make
top-final TOP_BUILD=build/top_y`` through the tree stage of commit 08239dc and on to GDS, on channel run
031's final views. Against run 032 its flow adds two tree stage edits: the balance of the spine's
ungated registers to the gated ones (``flow/ssc_top/balance.tcl``, review item P23) and the split of
every clock leaf of more than 16 registers (``split_crowded_leaves``, review item P24). The tree stage ran
at 6 threads; global routing was run first at 12 threads, whose detailed routing ended with the previous
session, and again at 11 threads, with detailed routing and every later stage. Stage times at 11
threads: global route 827 s, detailed route 5,280 s (beside a partition's detailed routing at 4
threads), filler cells 25 s, routed ECO 168 s and 26 s, budget ECO 139 s and 194 s, final report 453 s,
GDS 27 s. The build folder was then renamed ``build/top`` for the checks below.

.. image:: images/top_r034.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Clock: 6 registers far from their leaf buffer or on a long wire given leaves of their own
   Clock: 190 leaf nets wider than 40 um split, 191 buffers added
   Clock: 1 leaf nets of more than 16 registers split, 1 buffers added
   Clock: core_clk ungated registers (1059) at 401.2 ps, gated (14336) at 385.2 ps at SS; chain of 8 buffers, 16.2 ps a stage; 1 removed
   Clock: core_clk ungated registers now at 385.4 ps, gated at 385.2 ps at SS
   Clock: spine registers at 385.2 ps at SS, partition insertion 219.6 ps, feed target 165.6 ps
   Clock: u_ch0/core_clk at 214.3 ps at SS and 138.4 ps at FF with every feed in place
   Clock: u_ch1/core_clk at 213.5 ps at SS and 137.7 ps at FF with every feed in place
   Clock: u_ch2/core_clk at 214.4 ps at SS and 138.5 ps at FF with every feed in place
   Clock: u_ch3/core_clk at 213.6 ps at SS and 137.8 ps at FF with every feed in place
   Clock: spine registers at 416.0 ps at SS with every feed in place
   ECO before: setup WNS -46.6 ps, hold WNS 5.1 ps over both corners, 0 slew, 0 load misses
   ECO: 79 cells on failing setup paths swapped to SLVT
   ECO after: setup WNS 0.2 ps, hold WNS 5.1 ps over both corners, 0 slew, 0 load misses

The tree stage ended at setup WNS -29.9 ps (TNS -50.0 ps) with 3,445 hold buffers on 6,080 endpoints
(run 032: -48.4 ps, -115.1 ps, 3,497). Global routing had no overflow (M2 54.1%, M4 58.5%, M6 55.0%);
its repair inserted 511 hold buffers (627 endpoints). Detailed routing went from 31,579 violations
after the first iteration to 0 in eight iterations. The routed ECO swapped 79 cells to SLVT.

The feeds are unchanged from run 032: with every feed in place the partition pins are reached about
17 ps after the spine's mean less the partitions' insertion (416.0 - 219.6 = 196.4 ps), the open part
of review item P23.

Budget ECO
----------

.. code-block:: text

   Budget ECO before the register swaps: late WNS -101.3 ps on 3058 endpoints, early WNS -65.5 ps on 4098 endpoints
   Budget ECO: 3057 registers on late paths, 26 on the top's own paths within 5 ps, 4084 on early paths
   Budget ECO: 99 to a faster Vt on late paths, 19 on the top's own paths, 3203 to a slower Vt, 3824 kept
   Budget ECO: 3321 registers swapped before the parasitics were read
   Budget ECO after the late swaps: late WNS -86.2 ps on 3058 endpoints, early WNS -65.5 ps on 4096 endpoints
   Budget ECO after the early swaps: late WNS -86.2 ps on 3058 endpoints, early WNS -60.5 ps on 4093 endpoints

As in run 032 the register pass slows about 3,200 registers (run 030: 477); the cause is not traced.

Sign-off
--------

Whole sign-off run (signoff 1.6d, ``-j 6``, ``--record``, 66 minutes beside the partition's detailed
routing and the flat timing sessions; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=40226 die_area_um2=78001 core_area_um2=76680 cell_area_um2=10140
            wire_length_um=1.0842e+06 power_mw=316.83 setup_slack_ns=0.004365 hold_slack_ns=0.005113
   PASS  slack        setup/func/SS 4.4 ps, u_response_xbar/g_buffer[3].read_slot[5] to g_centre_data[1].u_gate/u_icg
                      hold/func/SS 20.4 ps; hold/func/FF 5.1 ps
   FAIL  clocks       16 of 17 items passed: every clock item passes, slew/func/TT 42.241 ps (at most 60),
                      u_ring_hub/scratch[8]/CLK, 0 of 15571 pins over; port_skew/func/SS/core_clk 0.028018 ns,
                      ring_clk 0.17035 ns; the one failure: "nothing fails under the pending row
                      ssc_top:clocks: remove the row"
   OPEN  ir           0 of 2 items passed (tool: row)
   OPEN  levels       the partition's run is open on its goal (F1)
   SIGNOFF FAIL ssc_top (not signed off): 26 passed; failed: clocks; open: ir, levels

Every other check passes: lock, placement, size, design, structure, grid, equiv, crossings, macros,
lvs, parasitics, electrical, slack, corners, rtl, coverage, bench, power (316.83 mW at TT), routing,
gatesim, mutants, drc, exceptions, constrained, sdc and goals. The clock slew at TT falls from run
032's 63.39 ps to 42.2 ps: the ring clock leaf of 22 registers is split. The only failure of
``clocks`` is the pending row written for run 032's miss, which the command requires removed once
nothing fails under it. The row is removed, and ``signoff run signoff/ssc_top.toml --only clocks``
was run again on the same database with its own output folder (``-j 2``, 82 minutes): ``PASS clocks 16
of 16 items passed``. Its timing sessions ran on run 031's views; the partition views folder was replaced
by run 035's (the same LEF) while its last audit session, started before, was still running.

Flat timing
-----------

``make flat-timing NUM_CORES=2`` on runs 031 and 034:

.. code-block:: text

   Mode   Corner  Setup WNS   Setup TNS   Failing   Hold WNS    Hold TNS   Failing
   func   SS           -1.4        -1.9         2       20.4         0.0         0
   func   FF          168.1         0.0         0        5.1         0.0         0
   shift  SS          551.6         0.0         0       20.4         0.0         0
   shift  FF          766.2         0.0         0        5.1         0.0         0

   func   SS  setup  -1.4 ps from fab3_rsp_ready to u_fab3/g_queue_data[2].u_gate/u_icg/ENA
   func   FF  hold   5.1 ps from u_response_xbar/g_centre_data[0].data_q[85]$_DFF_P_/QN to u_fab0/g_queue_data[1].slot_data[85]$_DFF_P_/D
   func   SS  setup  -0.51 ps at u_ch3/u_read_fifo/capture_data[144] (the second failing endpoint)

Flat timing is not clean, on two endpoints at SS. One is run 031's thin read capture margin inside
``u_ch3`` (as in run 032). The other is a fabric port into a spine clock gate's enable: flat timing
counts the port's input delay from a reference clock at 433.0 ps and misses by 1.4 ps, where the top
alone passes it (sign-off's worst setup is +4.4 ps elsewhere). The flat session takes the top SDC's
reference register from the mean of every core_clk register of both levels, the top alone from the
spine's; that this moves the reference is the likely cause, not confirmed by a probe.

core_clk arrival at the registers from the common mean (ps):

=========  =================  =================
Group      SS mean, offset    FF mean, offset
=========  =================  =================
spine      390.9, -5.8        249.8, -4.6
u_ch0      404.3, +7.7        260.6, +6.2
u_ch1      396.0, -0.6        253.4, -1.0
u_ch2      397.4, +0.7        254.7, +0.3
u_ch3      407.1, +10.5       263.3, +8.9
=========  =================  =================

The spine's registers now spread over 360.2 to 423.3 ps at SS (36.5 ps; run 032: 366.3 to 437.9 ps),
the effect of the balance.

Port budgets
------------

``make budget-check`` fails with 14 failures and 1,577 pin margins outside (run 032: 12 and 1,665):

==============================================  ====================  ====================  ====================  ====================
Group (func), worst late / early margin         u_ch0 (MX)            u_ch1 (MX)            u_ch2 (R0)            u_ch3 (R0)
==============================================  ====================  ====================  ====================  ====================
spine-side inputs (``req_*`` and others)        -27.7 SS / -2.3 FF    -61.9 SS / 5.9 FF     -3.0 SS / 7.0 FF      -41.8 SS / -6.5 FF
pins outside                                    40                    6                     1                     46
responses (``req_credit``, ``rsp_*``)           -54.8 / -18.9 SS      -49.4 / -18.6 SS      -47.7 / -17.9 SS      -51.9 / -7.2 SS
pins outside                                    233                   253                   253                   150
phy_rd_valid, phy_rd_data (in)                  4.0 / 4.3 SS          3.5 / 4.7 SS          4.7 / 3.8 SS          3.7 / 4.9 SS
==============================================  ====================  ====================  ====================  ====================

The spine-side inputs are less late than in run 032 (at worst -61.9 ps against -77.9) but ``u_ch0`` and
``u_ch3`` now miss their early side at FF by 2.3 and 6.5 ps; the responses' early side is closer
(-7.2 to -18.9 ps against -12.5 to -29.5). The scan inputs, ring pins and receive inputs are within.

Other measurements
------------------

* ``make cell-accounting``: the top has 40,226 cells at synthesis, 47,674 placed, 55,353 after the
  tree and 56,278 routed (3,956 hold cells, 1,526 clock buffers); the block 169,714 routed.
* ``make figures``: all 7 pass. SLVT share partition 7.5%, top 17.9%, block 10.9%; top utilization
  65.9% at the floorplan and 68.5% final; power 316.83 mW (block) at TT.
* ``make top-ir-spread`` (its recipe run with ``make -o`` on the top's final stamp, since the
  partition's flow files had changed after this run): 0.775% on VDD and 0.614% on VSS against 1.4%, pass.
* ``make scan-shift-top``: every spine chain shifts (PASS, 472 s).
* ``make pin-plan``: the pins are where run 032 had them; only the header changed.
* ``make handoff`` was not run on this run.
