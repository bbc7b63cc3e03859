Run 023: top from channel run 022, own clock leaves, fanout limit kept, read data buffered
=========================================================================================

Run 023 built the top from channel run 022's final views by ``make top-final NUM_CORES=10`` at commit
bf26b6f, from a top build folder whose stamps no longer matched, so every stage ran. Against run 019 it carries:

* the scan stitch of commit f67f4f4 (review item P20), first routed here;
* the placement repair kept off register clock nets (commit ae5daa1, kept as a rule);
* own clock leaves after the tree (``flow/ssc_top/own_leaves.tcl``, P21): every register more than
  60 um from its leaf buffer, or on a leaf net that runs on through a buffer more than 60 um away, gets
  a chain of BUFx12f from the nearest buffer of its path from the root;
* the fanout limit of 32 set again in the tree stage and in global routing, and no buffer removal in
  their setup repairs (P19);
* a BUFx6f beside each of the 1,028 read data and valid partition pins (P15).

The tree stage changes were judged first on run 020's placement (views of run 018) in four tree stage
runs at 6 threads: no net over 32 pins after the tree (14 before), the four ring reset registers on
leaves of their own with 7 to 9 ps of clock slew on placement estimates, and the read data 10.4 ps
ahead of the clock pin at SS and 9.2 ps at FF (24.4 and 17.3 ps without the data buffer); setup WNS
at the tree stage -33.6 ps in every variant, as before.

.. image:: images/top_r023.png
   :width: 70%

.. code-block:: text

   Band: 7636 boundary registers fenced, 0 reached from more than one partition left out
   Clock: 13 registers far from their leaf buffer or on a long wire given leaves of their own
   Clock: channel_ring_rst_n\[3\]$_DFF_P_ moved from wire20100, 112.8 um away, to 3 buffers from wire20100
   Clock: 191 leaf nets wider than 40 um split, 191 buffers added
   Clock: spine registers at 384.2 ps at SS, partition insertion 219.5 ps, feed target 164.7 ps
   Clock: u_ch0/core_clk fed through 2 buffers, at 191.8 ps at SS and 121.2 ps at FF
   Clock: u_ch3/core_clk fed through 2 buffers, at 213.6 ps at SS and 137.8 ps at FF
   Clock: 1028 read data and valid bits buffered beside their partition pins
   ECO before: setup WNS -31.4 ps, hold WNS 6.0 ps over both corners, 0 slew, 0 load misses
   ECO: 46 cells on failing setup paths swapped to SLVT
   ECO after: setup WNS 0.0 ps, hold WNS 6.0 ps over both corners, 0 slew, 0 load misses

The tree stage's setup WNS was -34.9 ps (TNS -35.1 ps). Its hold repair inserted 3,545 hold buffers
(6,423 endpoints), global routing's repair 780 more (939 endpoints). Global routing had no overflow
(M2 54.4%, M4 58.3%). Detailed routing took 61 minutes at 10 threads, from 31,262 violations to 0 in
five iterations. Stage times: global placement 271 s, repair and detailed placement 197 s, tree and
repair 739 s, global route 498 s, detailed route 3,658 s, final report 253 s. The ECO stage found no
slew miss to mend (run 019: 100 before its swaps, 35 after).

Sign-off
--------

The first whole sign-off run (signoff 1.6d, ``-j 8``, ``--record``, 38 minutes) failed on
``crossings``, ``clocks`` and ``electrical`` only through their pending rows: each check's own items
passed, and the command asked for the rows to be removed. With the three rows removed, the whole run
was repeated (``-j 9``, ``--record``, 36 minutes; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=40226 die_area_um2=78001 core_area_um2=76680 cell_area_um2=10184
            wire_length_um=1.0893e+06 power_mw=316.9 setup_slack_ns=3.2e-05 hold_slack_ns=0.005997
   PASS  crossings    synchroniser/u_ring_hub.core_ready: 1 crossings
   PASS  clocks       slew/func/TT 37.692 ps (at most 60), u_ring_hub/ring_out_data[4]$_DFFE_PP_/CLK; 0 of 15571 pins over
                      port_skew/func/SS/core_clk 0.034896 ns (at most 0.05); 0 of 3534 port registers over
   PASS  electrical   slew/func/SS 0 pins over; worst u_response_xbar/_16859_/A 0.2881 ns (at most 0.32)
   OPEN  ir           drop/VDD 3.25 % at u_ch3, drop/VSS 2.724 % at u_ch2 (tool: row)
   OPEN  levels       the partition's run is open on its goal (F1)
   SIGNOFF OPEN ssc_top (not signed off): 27 passed; open: ir, levels

Passed: slack (setup +0.03 ps at SS, hold +16.1 ps at SS and +6.0 ps at FF), clocks, electrical,
crossings, DRC, LVS, routing, equivalence, gatesim, bench, coverage, mutants (28 of 30, the listed
survivors of P12), power, goals (die 78,001 um2), sdc, constrained and exceptions. The items that run
019 failed or left open on P19, P20 and P21 pass. Open are the drop analysis's ``tool:`` row (P13,
tried again: the same 3.25% and 2.72%) and the levels check, which follows the partition's open goal
(F1). The setup margin at SS is 0.03 ps, on a response crossbar path from a read slot register to a centre
register, the same kind of path as the worst ones of runs 010 and 019.

Flat timing
-----------

``make flat-timing`` (both final netlists and parasitics, one session a mode and corner), in ps:

.. code-block:: text

   Mode   Corner  Setup WNS   Setup TNS   Failing   Hold WNS    Hold TNS   Failing
   func   SS            0.0         0.0         0       17.4         0.0         0
   func   FF          171.1         0.0         0        5.6         0.0         0
   shift  SS          544.9         0.0         0       17.4         0.0         0
   shift  FF          760.2         0.0         0        5.6         0.0         0

   func   SS  setup  0.0 ps from u_response_xbar/g_buffer[3].read_slot[5]$_SDFFE_PN0P_/QN to u_response_xbar/g_centre_data[1].data_q[4]$_DFF_P_/D
   func   SS  hold   17.4 ps from u_fab0/g_queue_data[0].slot_data[132]$_DFF_P_/QN to u_response_xbar/g_centre_data[0].data_q[16]$_DFF_P_/SI
   func   FF  hold   5.6 ps from u_ch2/u_response/rsp_data[127]$_DFF_P_/QN to u_response_xbar/g_buffer[2].g_slot[2].data_q[127]$_DFF_P_/D

   Flat timing is clean in every mode at SS and FF

The worst setup path meets its requirement with no slack to spare (0.0 ps, no failing endpoint).
core_clk arrival at the registers from the common mean, func mode at SS (ps):

=========  ======  ======  ======
Group      mean    offset  spread
=========  ======  ======  ======
spine      397.8   -4.9    39.7
u_ch0      408.6   +5.9    46.4
u_ch1      410.0   +7.3    47.8
u_ch2      398.8   -3.9    36.6
u_ch3      408.7   +6.1    46.6
=========  ======  ======  ======

The spine's ring_clk registers now span 198.9 to 413.5 ps at SS (spread 152.5 ps): the registers that
the leaf edit moved hang on buffer chains of up to three stages behind the tree builder's wire buffers.
The ring clock's period is 4 ns and flat timing is clean, but the spread is wider than it needs to be
and shows in the ring budget below.

Port budgets
------------

``make budget-check`` fails (16 failures, 1,866 pin margins outside; run 019: 17 and 2,721). The table
by pin group and copy is in the floorplan document (Budget check of runs 022 and 023).

* The receive inputs are within their budget on every pin of every copy for the first time: late
  margin 0.3 to 1.2 ps at SS, early margin 5.8 to 6.8 ps (run 019: 8.1 ps early).
* Still outside: the spine-side inputs late at SS (up to 72.7 ps, ``u_ch3/req_data[228]``) and, new,
  11.3 ps early at FF on 113 pins of ``u_ch0``; the response outputs late at SS (up to 47.4 ps) and early (up to
  24.8 ps); ``u_ch1/scan_in[0]`` 4.9 ps late at SS; ``u_ch0/ring_rst_n`` 17.0 ps early at FF, whose
  launching register the leaf edit moved to a shorter chain.

Other measurements
------------------

* ``make cell-accounting``: the top has 40,226 cells at synthesis, 47,781 placed, 55,592 after the tree
  and 56,777 routed (4,325 hold cells, 5,614 port buffers with the read data buffers); the block
  169,701 routed, 18,057 of them hold cells.
* ``make scan-shift-top`` on the placed top: every spine chain shifts, the ring chain of 176 flops
  among them, PASS.
* ``make pin-plan`` (``PIN_PLAN_CHANNEL_RUN=022 PIN_PLAN_TOP_RUN=023``) and ``make handoff`` from runs
  022 and 023.
* ``make figures``: all 7 pass. Channels between partitions 5.184 um; SLVT share partition 7.5%, top
  15.1%, block 10.0%; block power 316.90 mW at TT; partition utilization 54.7% at the floorplan, 60.6%
  final; top 65.9% and 68.6%. The figure script's port buffer naming rule was extended to the read
  data buffers (``phyN_rd_buffer_*``) before this run of it; its first run stopped on them as cells of no
  known kind.
* ``make top-ir-spread`` (after the first sign-off run, whose power it reads): 0.799% on VDD and 0.599%
  on VSS against 1.4%, pass.
