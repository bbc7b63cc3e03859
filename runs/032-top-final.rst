Run 032: top rebuilt from channel run 031, on a clean checkout
==============================================================

Run 032 built the top from channel run 031's final views by ``make top-final NUM_CORES=11`` on a clean
checkout of commit 252626c, from an empty top build folder: every stage from synthesis to GDS, with the
flow of runs 028 to 030 (the budget ECO of commit 97a0eb5). It is the first top built in one ``make``
from synthesis since run 023. Stage times at 11 threads: synthesis 59 s, floorplan 64 s, global
placement 396 s, repair and detailed placement 203 s, tree and repair 1,002 s, global route 580 s,
detailed route 4,676 s, filler cells 20 s, routed ECO 132 s and 16 s, budget ECO 102 s and 128 s, final
report 293 s, GDS 19 s.

.. image:: images/top_r032.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Band: 16 fences released, 8788 members inside their band and 0 outside
   Clock: 6 registers far from their leaf buffer or on a long wire given leaves of their own
   Clock: 190 leaf nets wider than 40 um split, 191 buffers added
   Clock: spine registers at 386.3 ps at SS, partition insertion 219.6 ps, feed target 166.7 ps
   Clock: u_ch0/core_clk fed through 2 buffers, at 191.6 ps at SS and 121.0 ps at FF
   Clock: u_ch1/core_clk fed through 2 buffers, at 198.4 ps at SS and 126.1 ps at FF
   Clock: u_ch2/core_clk fed through 2 buffers, at 206.8 ps at SS and 132.7 ps at FF
   Clock: u_ch3/core_clk fed through 2 buffers, at 213.6 ps at SS and 137.8 ps at FF
   ECO before: setup WNS -41.8 ps, hold WNS 2.3 ps over both corners, 0 slew, 0 load misses
   ECO: 71 cells on failing setup paths swapped to SLVT
   ECO after: setup WNS 0.1 ps, hold WNS 2.3 ps over both corners, 0 slew, 0 load misses

The tree stage ended at setup WNS -48.4 ps (TNS -115.1 ps) with 3,497 hold buffers on 6,130 endpoints
(run 028: -41.2 ps, 3,877 on 8,887). Global routing had no overflow (M2 54.2%, M4 58.5%); its repair
took 300 failing setup endpoints from -61.0 to +0.3 ps on its estimate and inserted 523 hold buffers
(624 endpoints). Detailed routing went from 32,025 violations after the first iteration to 0 in eight
iterations. The routed ECO swapped 71 cells to SLVT and ended at setup +0.1 ps, hold +2.3 ps on its
own extraction.

Clock feeds
~~~~~~~~~~~

The feed lines above are not the feeds' final arrivals. A diagnostic probe on this run's tree stage
database (placement parasitics with the clock wires on M5, as the stage estimates them; the probe is
not part of the repository) reads:

* Every feed starts at the ``core_clk`` port net, ahead of the root buffer, which the port's driver
  (BUFx2 in the SDC) drives over 116 um to the die's centre, where the root and the four feed buffers
  stand. The root's input is reached at 100.5 ps at SS. Each feed buffer adds its input to that net,
  so each feed added after the first delays the earlier ones and the whole spine.
* With all four feeds in place, the partitions' ``core_clk`` pins are reached at 213.7 to 214.8 ps at
  SS (137.7 to 138.7 ps at FF), not 191.6 to 213.6 ps; of that, 50 ps is the feed buffer (slow input
  edge), 27 ps the 132 um wire, 36 ps the buffer beside the pin.
* The spine's registers were measured at 386.3 ps before the feeds were added; after them they are at
  417.5 ps (mean, 15,395 registers, 390.5 to 445.5 ps). The partitions' registers, at the pin plus the
  view's 219.6 ps, sit about 17 ps after the spine's mean at the tree stage. The feed loop can only
  add buffers, and every feed is already at its minimum of two.

In the routed block (flat timing below) the copies sit 2.4 to 13.3 ps after the spine's mean at SS.

Spine register groups
~~~~~~~~~~~~~~~~~~~~~

The same probe traced the clock paths of the spine's registers. The 1,059 registers whose clock passes
no clock gate hang on one branch of the root that begins with a chain of eight single-sink buffers
(the tree builder's seven delay buffers and one more), 16.3 ps a stage at SS; the 14,336 registers behind the
56 clock gates hang on the root's other branch. At the end of the tree stage the ungated registers are
at 432.6 ps and the gated ones at 416.4 ps at SS (means): 16.2 ps apart, where the tree builder's own
output on run 028's placement had them 7 ps apart (record 030). The latest of the spine's registers
(``u_fab1/skid_addr``, ``head_*``, ``u_core_rst_sync``, 441 to 446 ps) are ungated registers on leaves
that drive 15 to 17 loads. The worst setup paths of runs 029 and 030 ran from such a register
(``u_fabN/head_valid``) to registers behind a clock gate.

Budget ECO
----------

.. code-block:: text

   Budget ECO before the register swaps: late WNS -117.8 ps on 3081 endpoints, early WNS -70.6 ps on 4117 endpoints
   Budget ECO: 3078 registers on late paths, 35 on the top's own paths within 5 ps, 4106 on early paths
   Budget ECO: 108 to a faster Vt on late paths, 20 on the top's own paths, 3313 to a slower Vt, 3762 kept
   Budget ECO: 3441 registers swapped before the parasitics were read
   Budget ECO: 1028 read data and valid buffers swapped to SLVT before the parasitics were read
   Budget ECO after the late swaps: late WNS -103.3 ps on 3081 endpoints, early WNS -70.0 ps on 4117 endpoints
   Budget ECO after the early swaps: late WNS -103.3 ps on 3081 endpoints, early WNS -70.0 ps on 4115 endpoints
   Budget ECO: 0 slew and 0 load misses

Against run 030 (6,097 late and 1,185 early endpoints, 477 registers slowed), this run's budget views
find fewer late and more early misses, and the register pass slows 3,313 registers. The cause of the
difference is not traced.

Sign-off
--------

Whole sign-off run (signoff 1.6d, ``-j 6``, ``--record``, 70 minutes beside the channel's records and a
second top run's detailed routing; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=40226 die_area_um2=78001 core_area_um2=76680 cell_area_um2=10150
            wire_length_um=1.0834e+06 power_mw=316.87 setup_slack_ns=0.003021 hold_slack_ns=0.002321
   PASS  slack        setup/func/SS 0.003021 ns, u_response_xbar/g_buffer[1].read_slot[2] to g_centre_data[2].data_q[30]
                      hold/func/SS 0.021831 ns; hold/func/FF 0.002321 ns, u_fab2/queue_tag[5] to u_fab3/rsp_tag[5]/SI
   FAIL  clocks       slew/func/TT: 63.39 ps (at most 60), u_ring_hub/ring_out_data[10]/CLK; 9 of 15571 pins over
                      (the same in shift); port_skew/func/SS/core_clk 0.02696 ns, 0 of 3533 port registers over
   OPEN  ir           drop/VDD 3.251 %, drop/VSS 2.7243 % (tool: row, tried again)
   OPEN  levels       the partition's run is open on its goal (F1)
   SIGNOFF FAIL ssc_top (not signed off): 26 passed; failed: clocks; open: ir, levels

Every other check passes: lock, placement, size, design, structure, grid, equiv, crossings, parasitics,
electrical (worst slew 297.9 ps at SS against 320 ps), slack, corners, lvs, bench, macros, coverage, rtl,
power (316.87 mW at TT), gatesim, routing, mutants, drc, exceptions, constrained, sdc and goals. The four
audit checks finished in about 62 minutes (``patience = 9``). Setup is +3.0 ps at SS (run 030: +0.14 ps)
and hold +2.3 ps at FF (run 030: +1.0 ps).

``clocks`` fails on the ring clock: the nine pins are ring hub registers at the die's west edge on one
leaf net of the ring clock tree, ``clknet_4_3__leaf_ring_clk_regs``, which a BUFx12f drives to 22
registers over 27 um by 8.6 um, more than the tree's cluster size of 16 (read from the final database).
Run 030's tree passed at 51.2 ps. The leaf split of the tree stage splits only leaves wider than 40 um,
and no stage checks the clock slew against sign-off's 60 ps at TT. The miss stands in
``signoff/pending``; its fix (a leaf split by load, or a clock slew pass in the routed ECO) is not made.

Flat timing
-----------

``make flat-timing`` on runs 031 and 032 (both final netlists and extracted parasitics, one session a
mode and corner):

.. code-block:: text

   Mode   Corner  Setup WNS   Setup TNS   Failing   Hold WNS    Hold TNS   Failing
   func   SS           -0.5        -0.5         1       21.8         0.0         0
   func   FF          168.1         0.0         0        2.3         0.0         0
   shift  SS          551.6         0.0         0       21.8         0.0         0
   shift  FF          766.2         0.0         0        2.3         0.0         0

   func   SS  setup  -0.5 ps from phy3_rd_data[144] to u_ch3/u_read_fifo/capture_data[144]$_DFF_P_/D
   func   FF  hold   2.3 ps from u_fab2/queue_tag[5]$_DFFE_PP_/QN to u_fab3/rsp_tag[5]$_SDFFE_PN0P_/SI

Flat timing is not clean: one receive capture register of ``u_ch3`` misses setup by 0.5 ps at SS. The
partition alone keeps +0.1 ps there (run 031), and its receive inputs keep 3.5 to 4.7 ps of their late
budget at the top (budget check below), so the miss lies inside the partition's own margin. core_clk
arrival at the registers from the common mean (ps):

=========  =================  =================
Group      SS mean, offset    FF mean, offset
=========  =================  =================
spine      397.4, -4.2        255.3, -3.2
u_ch0      399.8, -1.8        256.5, -2.0
u_ch1      410.7, +9.1        266.1, +7.6
u_ch2      404.2, +2.7        260.4, +1.9
u_ch3      404.8, +3.2        261.0, +2.5
=========  =================  =================

The spine's registers spread over 366.3 to 437.9 ps at SS. The ring clock's spine registers spread over
216.0 to 417.8 ps (the own leaf chains of review item P21).

Port budgets
------------

``make budget-check`` fails with 12 failures and 1,665 pin margins outside (run 030: 15 and 1,492):

==============================================  ====================  ====================  ====================  ====================
Group (func), worst late / early margin         u_ch0 (MX)            u_ch1 (MX)            u_ch2 (R0)            u_ch3 (R0)
==============================================  ====================  ====================  ====================  ====================
spine-side inputs (``req_*`` and others)        -48.9 SS / 5.3 FF     -77.9 SS / 5.7 FF     -1.4 SS / 3.0 FF      -52.1 SS / 2.4 FF
pins outside                                    10                    5                     1                     4
responses (``req_credit``, ``rsp_*``)           -46.6 / -29.5 SS      -54.6 / -12.5 SS      -50.4 / -19.1 SS      -45.2 / -15.3 SS
pins outside                                    250                   224                   248                   249
phy_rd_valid, phy_rd_data (in)                  4.0 / 4.3 SS          3.5 / 4.7 SS          4.7 / 3.8 SS          3.7 / 4.9 SS
==============================================  ====================  ====================  ====================  ====================

The spine-side inputs now keep their early budget in every copy (``u_ch0`` was 16.4 ps early in run
030), but miss their late budget on fewer pins by more (up to 77.9 ps on ``u_ch1/req_addr[8]``; run 030:
22.6 ps). The responses miss on both sides as before. The scan inputs, ring pins and receive inputs are
within; ``u_ch1/scan_in[0]``, 7.3 ps late in run 030, is within. The failures differ from run 030's
with the register pass's 3,313 slower registers; which swap moved which pin is not traced.

Other measurements
------------------

* ``make cell-accounting``: the top has 40,226 cells at synthesis, 47,674 placed, 55,409 after the
  tree and 56,355 routed (4,020 hold cells, 1,526 clock buffers); the block 169,791 routed, 18,256 of
  them hold cells.
* ``make figures``: all 7 pass. Channels between partitions 5.184 um; SLVT share partition 7.5%, top
  17.8%, block 10.9%; partition utilization 54.7% at the floorplan and 60.7% final, top 65.9% and 68.6%;
  power 68.65 mW (partition) and 316.87 mW (block) at TT.
* ``make top-ir-spread``: 0.772% on VDD and 0.610% on VSS against 1.4%, pass.
* ``make scan-shift-top``: every spine chain shifts (PASS, 354 s).
* ``make pin-plan``: the pins are where runs 027 and 030 had them; only the header changed.
* ``make handoff NUM_CORES=2``: every view of both levels written under ``build/handoff``.

Weaknesses found by probes
--------------------------

Diagnostic probes on this run's databases with the kit's TT Liberty and the partition's typical view
(not part of the repository):

* The partitions' ``ring_clk`` pins hang two to a BUFx12f (``clkbuf_1_0_0_ring_clk`` for ``u_ch0`` and
  ``u_ch2``, ``clkbuf_1_1_0_ring_clk`` for ``u_ch1`` and ``u_ch3``) over long wires, and their clock
  slew at TT is 131.3 ps and 107.4 ps with the final parasitics. Sign-off's clock slew item counts the
  spine's 15,571 register pins only, so it does not judge these pins; flat timing of the ring paths is
  clean (shift setup +551.6 ps). Not fixed (review item P24).
* The tree stage's placement estimate (clock wires on M5) put the failing ring clock leaf at 48.9 ps
  at TT, 14.5 ps under the routed 63.39 ps, so a slew check at the tree stage needs that margin.

