Run 037: top with registers off trunk nets and the ring clock pins buffered
===========================================================================

Run 037 is run 036's placement (the same synthesis, floorplan and placement stamps, on channel run
035's views) taken by ``make top-final TOP_BUILD=build/top_p NUM_CORES=14`` through the tree stage of
commit 140cd14 and on to GDS. Against run 036 the tree stage makes two more edits: it moves registers
off trunk nets (review item P27, commit 8c4597e) and buffers each partition's ring clock pin beside the
pin (review item P24, commit 140cd14). Everything after the tree stage is the flow of run 036, and the
budget views and budget ECO are those of the budgets before commit fc1a34a. Stage times at 14 threads:
tree 1,053 s, global route 605 s, detailed route 4,081 s (32,013 violations after the first iteration,
0 after the fifth), filler cells 21 s, routed ECO 139 s and 18 s, budget ECO 111 s and 143 s, final
report 313 s, GDS 22 s. The build folder was then renamed ``build/top`` (run 036's is ``build/top_036``).

.. image:: images/top_r037.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Clock: 11 registers far from their leaf buffer or on a long wire given leaves of their own
   Clock: 196 leaf nets wider than 40 um split, 202 buffers added
   Clock: u_fab3/head_data\[197\]$_DFF_P_ moved from trunk clknet_1_0__leaf_u_fab3\/head_data_clk to a leaf buffer of its own
   Clock: 1 registers on 1 trunk nets moved to leaf buffers
   Clock: 1 leaf nets of more than 16 registers split, 1 buffers added
   Clock: spine registers at 411.9 ps at SS with every feed in place
   Clock: each partition's ring_clk buffered beside its pin
   ECO before: setup WNS -38.4 ps, hold WNS -7.5 ps over both corners, 0 slew, 0 load misses
   ECO: 55 cells on failing setup paths swapped to SLVT
   ECO after: setup WNS 1.0 ps, hold WNS -7.5 ps over both corners, 0 slew, 0 load misses

The tree stage ended at setup WNS -2.7 ps (TNS -5.5 ps) with 3,199 hold buffers on 5,704 endpoints
(run 036: the same WNS and TNS, 3,202 on 5,738). Global routing had no overflow; its repair inserted 292
hold buffers on 326 endpoints (run 036: 356). The routed ECO, which has no hold move, left hold at
-7.5 ps over both corners (run 036: +4.8 ps). The budget ECO ended at late -84.9 ps on 3,129 endpoints
and early -65.5 ps on 4,246 against the old budgets' views (run 036: -83.6 and -55.2 ps).

A diagnostic probe of the routed database at TT (extracted wires, the project's SDC, one corner) gives:

==================================  ===========  ===========
Clock pin, slew at TT               run 036      run 037
==================================  ===========  ===========
``u_fab3/head_data[197]/CLK``       71.7 ps      7.3 ps
``u_ch0/ring_clk``                  139.7 ps     12.6 ps
``u_ch1/ring_clk``                  133.9 ps     11.9 ps
``u_ch2/ring_clk``                  140.2 ps     12.6 ps
``u_ch3/ring_clk``                  133.2 ps     11.3 ps
==================================  ===========  ===========

The probe's 71.7 ps for run 036 is sign-off's figure for that pin.

Sign-off
--------

Whole sign-off run (signoff 1.6d, ``-j 6``, ``--record``; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=40226 die_area_um2=78001 core_area_um2=76680 cell_area_um2=10092
            wire_length_um=1.088e+06 power_mw=316.93 setup_slack_ns=0.001605 hold_slack_ns=-0.011661
   FAIL  slack        26 of 30 items passed
                      fail hold/func/FF: -11.661 ps, scan_in[36] to u_request_xbar/g_data[1].data_q[63]/SI; 2 endpoints miss, by 13.21 ps in all
                      fail hold/func/TT: -4.688 ps, the same path; fail hold/shift/FF and hold/shift/TT alike
                      setup/func/SS 1.605 ps, u_fab1/head_addr[0] to u_fab3/u_skid_data_gate/u_icg/ENA; hold/func/SS 3.03 ps
   FAIL  clocks       16 of 17 items passed
                      fail pending/*: nothing fails under the pending row ssc_top:clocks: remove the row
                      slew/func/TT 47.831 ps (at most 60), u_response_xbar/port_rsp_tag[17]/CLK; 0 of 15571 pins over
                      port_skew/func/SS/core_clk 0.024029 ns, 0 of 3534 port registers over
   OPEN  ir           0 of 2 items passed: 3.25% VDD, 2.724% VSS (tool: row)
   OPEN  levels       the partition's run is open on its goal (F1)
   SIGNOFF FAIL ssc_top (not signed off): 25 passed; failed: slack, clocks; open: ir, levels

Every other check passes: lock, placement, size, structure, design, grid, macros, crossings, rtl,
equiv, parasitics, electrical (289.6 ps worst slew at SS), corners, lvs, coverage, bench, power (316.93
mW at TT), routing, gatesim, mutants, drc, exceptions, constrained, sdc and goals. Every clock item
passes, so the register moved off its trunk net (P27) is mended; ``clocks`` fails only on the pending
row that run 036's miss had needed, which is now removed. The sign-off run had started with that row in
place.

Before it, ``signoff run signoff/ssc_top.toml --only slack`` (own output folder, 216 s) had found the
same hold misses. The worst, ``scan_in[36]`` to ``g_data[1].data_q[63]/SI``, goes through a port buffer
that is already RVT to a register 44 ps after the reference register that sign-off picks at the mean
arrival (review item P28). A scripted hold ECO on the routed database was tried once (one HB4xp67 before
each of the 20 data pins under 2 ps in a one-corner session, legalized, incremental global and detailed
routing): the detailed router counted 1,557,669 violations at 30% of its first pass over the whole
database and was stopped, and the stage is not in the flow.

Flat timing
-----------

``make flat-timing NUM_CORES=3`` on runs 035 and 037 is not clean, on hold at FF:

.. code-block:: text

   Mode   Corner  Setup WNS   Setup TNS   Failing   Hold WNS    Hold TNS   Failing
   func   SS            1.6         0.0         0       11.1         0.0         0
   func   FF          180.6         0.0         0       -4.9        -7.4         6
   shift  SS          537.0         0.0         0       20.3         0.0         0
   shift  FF          756.2         0.0         0       -1.0        -2.6         5

   func   SS  setup  1.6 ps from u_fab1/head_addr[0]$_DFFE_PP_/QN to u_fab3/u_skid_data_gate/u_icg/ENA
   func   FF  hold   -4.9 ps from scan_in[36] to u_request_xbar/g_data[1].data_q[63]$_DFF_P_/SI
   shift  FF  hold   -1.0 ps from u_ch3/u_response/rsp_data[156]$_DFF_P_/QN to u_response_xbar/g_buffer[3].g_slot[4].data_q[156]$_DFF_P_/D

One failing endpoint lies inside the spine (the scan input above) and five run from ``u_ch3``'s
responses into the spine's slots, in both modes. core_clk arrival at the registers from the common
mean, SS: spine -8.8 ps (spread 72.0 ps), ``u_ch0`` +9.0, ``u_ch1`` +12.6 (run 036: +22.5), ``u_ch2``
+5.3, ``u_ch3`` +1.1 ps.

Port budgets
------------

``make budget-check`` on runs 035 and 037, against the budgets of commit fc1a34a (250 ps late, -30 ps
early on the spine-side inputs and -50 ps on the responses), gives 2 failures and 2 pin margins outside
(runs 035 and 036 against the old budgets: 15 and 1,647). Run 035 was built to the old budgets and run
037's budget ECO worked against them, so this pair is not the one that the new budgets are for.

==============================================  ===================  ===================  ===================  ===================
Group (func), worst late / early margin         u_ch0 (MX)           u_ch1 (MX)           u_ch2 (R0)           u_ch3 (R0)
==============================================  ===================  ===================  ===================  ===================
spine-side inputs (``req_*`` and others)        71.2 SS / 16.4 FF    87.2 SS / 19.9 FF    105.0 SS / 19.2 FF   78.3 SS / 34.0 FF
responses (``req_credit``, ``rsp_*``)           56.4 / 19.2 SS       42.7 / 3.4 SS        59.3 / 18.1 SS       54.3 / -0.2 SS
==============================================  ===================  ===================  ===================  ===================

The one pin outside is ``u_ch3/rsp_data[56]``, 0.2 ps early at SS in func and shift.

Other measurements
------------------

* ``make cell-accounting``: the top has 40,226 cells at synthesis, 47,743 placed, 55,197 after the
  tree and 55,903 routed (3,491 hold cells, 1,549 clock buffers); the block 169,003 routed (17,407 hold
  cells).
* ``make figures``: SLVT share partition 7.5%, top 17.7%, block 10.9%; all 7 pass after the sign-off run (a first run, while the top's sign-off was still going, failed on
  the top's power figure for want of its report); block power 316.93 mW at TT; plain channels 5.184 um.
* ``make pin-plan`` with run 038's partition database and this top: every pin where it was; the
  spine-side budgets in the tables are the new ones.
* Not run on this pair: ``make top-ir-spread`` (its stamp chain would rebuild the partition with
  today's budgets), ``make scan-shift-top`` and ``make handoff``.
