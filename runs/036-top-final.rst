Run 036: top built by make on partition run 035's views
=======================================================

Run 036 is the top that ``make top-final TOP_BUILD=build/top_z`` built from synthesis on channel run
035's final views, with the flow of commit af3a7d2 up to the routed ECO and the budget ECO of commit
928e88e (the register pass takes only the launch register of an early path, review item P26). Runs 035
and 036 are the pair that today's ``make`` builds. Synthesis to the tree stage ran at 10 threads;
global routing was run first at 10 threads, and again at 14 with detailed routing and every later stage
in a second session. The run was stopped once after the routed ECO, before the budget views, so that the
budget stages ran under a ``make`` that had read commit 928e88e, and resumed from there. Stage times:
synthesis 80 s, floorplan 86 s, global placement 411 s, repair and detailed placement 226 s, tree
1,060 s, global route 689 s, detailed route 4,008 s, filler cells 21 s, routed ECO 144 s and 25 s,
budget ECO 123 s and 146 s, final report 326 s, GDS 19 s. The build folder was then renamed
``build/top`` for the checks below.

.. image:: images/top_r036.png
   :width: 70%

Tree stage and routing
----------------------

.. code-block:: text

   Clock: 11 registers far from their leaf buffer or on a long wire given leaves of their own
   Clock: 196 leaf nets wider than 40 um split, 202 buffers added
   Clock: 1 leaf nets of more than 16 registers split, 1 buffers added
   Clock: core_clk ungated registers (1059) at 387.4 ps, gated (14336) at 380.6 ps at SS; chain of 7 buffers, 16.4 ps a stage; 0 removed
   Clock: spine registers at 381.1 ps at SS, partition insertion 220.8 ps, feed target 160.3 ps
   Clock: u_ch0/core_clk at 214.3 ps at SS and 138.4 ps at FF with every feed in place
   Clock: u_ch1/core_clk at 213.5 ps at SS and 137.7 ps at FF with every feed in place
   Clock: u_ch2/core_clk at 214.3 ps at SS and 138.4 ps at FF with every feed in place
   Clock: u_ch3/core_clk at 213.5 ps at SS and 137.8 ps at FF with every feed in place
   Clock: spine registers at 411.9 ps at SS with every feed in place
   ECO before: setup WNS -30.8 ps, hold WNS 4.8 ps over both corners, 0 slew, 0 load misses
   ECO: 56 cells on failing setup paths swapped to SLVT
   ECO after: setup WNS 1.2 ps, hold WNS 4.8 ps over both corners, 0 slew, 0 load misses

The tree stage ended at setup WNS -2.7 ps (TNS -5.5 ps) with 3,202 hold buffers on 5,738 endpoints (run
034: -29.9 ps, -50.0 ps, 3,445). Global routing had no overflow (M2 53.8%, M4 58.2%, M6 56.1%); its
repair inserted 356 hold buffers and ended at +0.23 ps. Detailed routing went from 32,158 violations
after the first iteration to 0 in six. The routed ECO swapped 56 cells to SLVT. As in run 034 the
feeds reach the partition pins about 17 ps after the spine's mean less the partitions' insertion
(411.9 - 220.8 = 191.1 ps), the open part of review item P23.

Budget ECO
----------

.. code-block:: text

   Budget ECO before the register swaps: late WNS -103.8 ps on 3047 endpoints, early WNS -66.7 ps on 4404 endpoints
   Budget ECO: 3044 registers on late paths, 12 on the top's own paths within 5 ps, 914 on early paths
   Budget ECO: 114 to a faster Vt on late paths, 11 on the top's own paths, 0 to a slower Vt, 3839 kept
   Budget ECO after the late swaps: late WNS -83.6 ps on 3029 endpoints, early WNS -66.7 ps on 4403 endpoints
   Budget ECO after the early swaps: late WNS -83.6 ps on 3029 endpoints, early WNS -55.2 ps on 4403 endpoints

The register pass now slows no register (run 034: 3,203 response slots, for no change in the misses).

Sign-off
--------

Whole sign-off run (signoff 1.6d, ``-j 6``, ``--record``, about 56 minutes beside flat timing, the
scan shift check and the hand-off; figures in ``runs/signoff.csv``):

.. code-block:: text

   figures: synth_cells=40226 die_area_um2=78001 core_area_um2=76680 cell_area_um2=10095
            wire_length_um=1.0869e+06 power_mw=316.9 setup_slack_ns=0.002742 hold_slack_ns=0.003328
   PASS  slack        setup/func/SS 2.7 ps, u_fab2/head_valid to u_request_xbar/g_data[1].data_q[95]
                      hold/func/SS 9.7 ps; hold/func/FF 3.3 ps (scan_in[35] to g_data[0].data_q[204]/SI)
   FAIL  clocks       14 of 16 items passed
                      fail slew/func/TT: 71.686 ps (at most 60), u_fab3/head_data[197]$_DFF_P_/CLK; 1 of 15571 pins over
                      fail slew/shift/TT: the same pin
                      port_skew/func/SS/core_clk 0.030513 ns, the same register at 0.3593 against the mean 0.3898
   OPEN  ir           0 of 2 items passed: 3.2499% VDD, 2.724% VSS (tool: row)
   OPEN  levels       the partition's run is open on its goal (F1)
   SIGNOFF FAIL ssc_top (not signed off): 26 passed; failed: clocks; open: ir, levels

Every other check passes: lock, placement, size, structure, design, grid, macros, crossings, rtl,
equiv, parasitics, electrical (282.4 ps worst slew at SS), slack, corners, lvs, coverage, bench, power
(316.90 mW at TT), routing, gatesim, mutants, drc, exceptions, constrained, sdc and goals. The clock
slew miss is one register on the trunk net ``clknet_1_0__leaf_u_fab3/head_data_clk``, whose BUFx12f
also drives nine leaf buffers over about 35 um by 42 um (a diagnostic probe of the routed database);
review item P27. A pending row now names it, and ``signoff run signoff/ssc_top.toml --only clocks`` on
the same database with its own output folder (``-j 6``, 56 minutes) then gives ``OPEN clocks 14 of 16
items passed``, the two slew items open under that row.

Flat timing
-----------

``make flat-timing NUM_CORES=3`` on runs 035 and 036 is clean in every mode at SS and FF:

.. code-block:: text

   Mode   Corner  Setup WNS   Setup TNS   Failing   Hold WNS    Hold TNS   Failing
   func   SS            2.7         0.0         0       21.6         0.0         0
   func   FF          180.6         0.0         0        4.8         0.0         0
   shift  SS          537.0         0.0         0       21.6         0.0         0
   shift  FF          756.2         0.0         0        4.8         0.0         0

   func   SS  setup  2.7 ps from u_fab2/head_valid$_SDFF_PN0_/QN to u_request_xbar/g_data[1].data_q[95]$_DFF_P_/D
   func   FF  hold   4.8 ps from u_response_xbar/g_centre_data[0].data_q[254]$_DFF_P_/QN to u_fab0/g_queue_data[0].slot_data[254]$_DFF_P_/D

core_clk arrival at the registers from the common mean (ps):

=========  =================  =================
Group      SS mean, offset    FF mean, offset
=========  =================  =================
spine      389.8, -12.6       248.4, -10.4
u_ch0      412.0, +9.6        266.7, +7.9
u_ch1      424.9, +22.5       278.8, +19.9
u_ch2      403.7, +1.3        259.1, +0.2
u_ch3      409.0, +6.6        263.7, +4.9
=========  =================  =================

The spine's registers spread over 333.2 to 413.3 ps at SS (69.3 ps; run 034: 36.5 ps), and ``u_ch1``
sits 22.5 ps after the common mean, although the tree stage put all four partition pins within 0.8 ps
of each other. A diagnostic probe of the flat session at SS finds ``u_ch1``'s second feed buffer,
``u_ch1_clock_drive_0``, at 86.8 ps on the late side (in run 034 at most 69.8 ps in any copy), with the
four feeds placed symmetrically and the extracted load of its output net no larger than ``u_ch0``'s;
its input slew from the routed feed net is the likely cause, not measured.

Port budgets
------------

``make budget-check`` fails with 15 failures and 1,647 pin margins outside (runs 031 and 034: 14 and
1,577):

==============================================  ====================  ====================  ====================  ====================
Group (func), worst late / early margin         u_ch0 (MX)            u_ch1 (MX)            u_ch2 (R0)            u_ch3 (R0)
==============================================  ====================  ====================  ====================  ====================
spine-side inputs (``req_*`` and others)        -16.8 SS / -6.5 FF    -1.2 SS / -16.7 FF    -2.1 SS / -1.7 FF     -54.9 SS / -3.3 FF
pins outside                                    90                    236                   10                    14
responses (``req_credit``, ``rsp_*``)           -44.5 / -7.2 SS       -58.8 / +1.7 SS       -46.8 / -14.6 SS      -44.3 / -11.5 SS
pins outside                                    154                   130                   214                   177
phy_rd_valid, phy_rd_data (in)                  3.9 / 4.0 SS          3.6 / 4.6 SS          3.8 / 4.0 SS          3.5 / 4.5 SS
==============================================  ====================  ====================  ====================  ====================

The scan inputs and outputs, the transmit outputs, the ring pins and the receive inputs are within.
``u_ch1``'s inputs are early at FF on 236 pins, which matches its registers' late offset above. The
responses' misses are traced in review item P26.

Other measurements
------------------

* ``make cell-accounting``: the top has 40,226 cells at synthesis, 47,743 placed, 55,195 after the
  tree and 55,971 routed (3,558 hold cells, 1,544 clock buffers); the block 169,071 routed (17,474
  hold cells).
* ``make figures``: all 7 pass. SLVT share partition 7.5%, top 17.9%, block 10.9%; top utilization
  65.9% at the floorplan and 68.5% final; power 316.90 mW (block) at TT; plain channels 5.184 um.
* ``make top-ir-spread``: 0.709% on VDD and 0.632% on VSS against 1.4%, pass.
* ``make scan-shift-top``: every spine chain shifts (PASS, 346 s).
* ``make pin-plan``: the pins are where run 034 had them; only the header changed.
* ``make handoff NUM_CORES=2``: all 24 views of both levels written under ``build/handoff``.
