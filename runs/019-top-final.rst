Run 019: top from channel run 018, response buffer enables from registers
=========================================================================

Run 019 built the top from channel run 018's final views by ``make top-final NUM_CORES=10`` at commit
6c294b8, from an empty top build folder. Against run 015 it carries three changes:

* the response crossbar's change of commit 6c294b8: each buffer entry's clock gate and load enable come
  from the write pointer and occupancy registers, so ``rsp_valid`` no longer feeds six clock gate
  enables (run 015's budget check: 281.0 ps late);
* commit f94ea62: each partition has its own core and ring reset register;
* commit 3d40d96 (first run with it): the hold repair at the tree derates the partitions' hold checks
  10% early and holds the PHY read data 15 ps early; repairs keep 30% of the slew limit and drive at
  most 32 pins.

Run 017, the same top at commit f94ea62 with the old crossbar, reached GDS but its build folder was
lost before it was signed off; it has no record.

.. image:: images/top_r019.png
   :width: 70%

.. code-block:: text

   Band: 7636 boundary registers fenced, 0 reached from more than one partition left out
   Band: 16 fences released, 8788 members inside their band and 0 outside
   Clock: 187 leaf nets wider than 40 um split, 191 buffers added
   Clock: spine registers at 384.7 ps at SS, partition insertion 224.8 ps, feed target 159.9 ps
   Clock: u_ch0/core_clk fed through 2 buffers, at 191.5 ps at SS and 120.9 ps at FF
   Clock: u_ch3/core_clk fed through 2 buffers, at 213.5 ps at SS and 137.7 ps at FF
   ECO before: setup WNS -55.2 ps, hold WNS 5.4 ps over both corners, 100 slew, 0 load misses
   ECO: 47 cells on failing setup paths swapped to SLVT
   ECO: 2 drivers swapped to SLVT for slew and load
   ECO after: setup WNS 0.3 ps, hold WNS 5.4 ps over both corners, 35 slew, 0 load misses

The hold repair at the tree inserted 3,904 hold buffers (6,908 endpoints), global routing's repair 295
more. Global routing had no overflow (M2 54.2%, M4 58.0%). Detailed routing took 59 minutes at 10
threads, from 31,027 violations to 0 in six iterations. Stage times: global placement 296 s, tree and
repair 427 s, global route 631 s, detailed route 3,556 s, final report 276 s.

Sign-off
--------

The whole sign-off run (signoff 1.6d, ``-j 9``, 36 minutes, ``--record``; figures in
``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=40226 die_area_um2=78001 cell_area_um2=10028 wire_length_um=1.0831e+06
            power_mw=316.54 setup_slack_ns=0.000264 hold_slack_ns=0.005414
   FAIL  crossings    fail synchroniser/u_ring_hub.core_ready: stage 1 of 2
                      (u_ring_hub.u_core_ready_sync.meta_q) must feed one flip-flop of its own clock
                      and nothing else, and feeds scan_out[39], u_ring_hub.u_core_ready_sync.q
   OPEN  electrical   slew/func/SS: 35 pins over; worst u_response_xbar/_22039_/A1 0.4197 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 102.66 ps (at most 60), channel_ring_rst_n[3]$_DFF_P_/CLK; 4 of 15571 pins over
   OPEN  ir           drop/VDD 3.2484 % at u_ch3, drop/VSS 2.7233 % at u_ch2 (tool: row)
   OPEN  levels       the partition's run is open on its goal (F1)
   SIGNOFF FAIL ssc_top (not signed off): 24 passed; failed: crossings, clocks; open: ir, electrical, levels

Passed: slack (setup +0.3 ps at SS, hold +17.8 ps at SS and +5.4 ps at FF), DRC, LVS, routing,
equivalence, gatesim, bench, coverage, mutants (28 of 30, the listed survivors of P12), power, goals
(die 78,001 um2), port skew (30.9 ps at SS), sdc, constrained and exceptions. New failures against run
015:

* ``crossings``: the stitch ended the spine's ring chain on the first stage of the ``core_ready``
  synchronizer, whose synchronous reset puts an AND gate in front of its data pin, which the stitch's
  search (through buffers and inverters) did not pass. Fixed in the scan stitch at commit f67f4f4,
  not yet in a run.
* ``clocks``: the four ring reset registers that commit f94ea62 keeps apart sit beside their
  partitions' ring pins, up to 100 um from the ring tree's other sinks, on long tree nets that the
  tree stage's later repair buffered as wires (``max_length20059``, ``wire20058`` and ``wire20060``
  are in the tree stage's database); the fourth shares a leaf with a dummy load cell, which the leaf
  split skips: 102.7 ps of clock slew at TT on 4 pins. Open (review item P21).

The top's drop with the partitions' current along their pins (``make top-ir-spread``): 0.744% on VDD
and 0.605% on VSS against 1.4%, pass.

Flat timing
-----------

``make flat-timing`` (both final netlists and parasitics, one session a mode and corner), in ps:

.. code-block:: text

   Mode   Corner  Setup WNS   Setup TNS   Failing   Hold WNS    Hold TNS   Failing
   func   SS            0.3         0.0         0       17.8         0.0         0
   func   FF          177.3         0.0         0        4.9         0.0         0
   shift  SS          537.3         0.0         0       17.8         0.0         0
   shift  FF          755.5         0.0         0        4.9         0.0         0

   func   SS  setup  0.3 ps from u_response_xbar/g_buffer[1].read_slot[0]$_SDFFE_PN1P_/QN to u_response_xbar/g_centre_data[1].data_q[25]$_DFF_P_/D
   func   SS  hold   17.8 ps from u_fab3/head_data[9]$_DFF_P_/QN to u_response_xbar/g_centre_data[3].data_q[4]$_DFF_P_/SI
   func   FF  hold   4.9 ps from u_ch0/u_response/rsp_data[55]$_DFF_P_/QN to u_response_xbar/g_buffer[0].g_slot[2].data_q[55]$_DFF_P_/D

   Flat timing is clean in every mode at SS and FF

Run 015's misses (hold -4.0 ps at FF into ``u_ch0`` and ``u_ch3``, setup -2.1 ps at a queue clock gate
enable) are gone. core_clk arrival at the registers from the common mean, func mode:

=========  =========================  =========================
Group      SS mean, offset, spread    FF mean, offset, spread
=========  =========================  =========================
spine      396.9, -5.3, 32.5          254.4, -4.0, 33.3
u_ch0      401.7, -0.4, 49.2          257.7, -0.7, 51.4
u_ch1      406.1, +4.0, 53.6          261.8, +3.3, 55.4
u_ch2      409.4, +7.3, 56.9          264.0, +5.6, 57.7
u_ch3      407.9, +5.8, 55.4          262.8, +4.4, 56.4
=========  =========================  =========================

Port budgets
------------

``make budget-check`` fails (17 failures, 2,721 pin margins outside). The table by pin group and copy
is in the floorplan document (Budget check of runs 018 and 019). ``core_rst_n`` and ``rsp_valid`` are
within their budgets; outside remain the spine-side inputs late at SS (up to 77.2 ps) and 6.7 ps early
at FF on ``u_ch2``, the response data late at SS (up to 66.4 ps) and early (up to 21.0 ps), and the
receive inputs 8.1 ps early at SS.

Other measurements
------------------

* ``make figures``: all 7 pass. Channels between partitions 5.184 um; SLVT share partition 7.5%, top
  14.9%, block 9.9%; block power 316.54 mW at TT; partition utilization 54.7% at the floorplan, 60.7%
  final; top 65.9% and 68.4%.
* ``make cell-accounting``: the top has 40,226 cells at synthesis, 47,711 placed, 54,901 after the tree
  and 55,935 routed (4,585 hold cells); the block 169,431 routed, 18,917 of them hold cells.
* ``make scan-shift-top`` on the placed top: every spine chain shifts (7 core chains of 2,199 or 2,200
  flops, one ring chain of 176), PASS.
* ``make pin-plan`` and ``make handoff`` from runs 018 and 019.
