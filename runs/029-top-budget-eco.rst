Run 029: run 028 with the register pass's guard corrected
=========================================================

Run 029 is run 028's routed database (the top from channel run 027's views) with the budget ECO of
commit e11d4ba: the register pass keeps the guard plus the swap's own clock-to-output step at each
register's outputs, and both passes search one path for every failing endpoint (review item P22,
trial 5). ``make top-final NUM_CORES=14`` ran only the budget ECO, the final report and the GDS, since
the stages up to the routed ECO have the same inputs as run 028's. The budget ECO changes no wire, so
the layout picture is run 028's (``images/top_r028.png``).

Budget ECO
----------

.. code-block:: text

   Budget ECO before the register swaps: late WNS -106.1 ps on 6097 endpoints, early WNS -65.7 ps on 1185 endpoints
   Budget ECO: 6096 registers on late paths, 1171 on early paths; 125 to SLVT, 477 to a slower Vt, 6632 kept
   Budget ECO: 602 registers swapped before the parasitics were read
   Budget ECO before: late WNS -91.9 ps on 6096 endpoints, early WNS -65.7 ps on 1185 endpoints
   Budget ECO: 532 cells swapped on late paths
   Budget ECO after the late swaps: late WNS -80.8 ps on 6095 endpoints, early WNS -65.7 ps on 1185 endpoints
   Budget ECO: 13 cells swapped on early paths
   Budget ECO after the early swaps: late WNS -80.8 ps on 6095 endpoints, early WNS -56.2 ps on 1184 endpoints
   Budget ECO: 0 slew and 0 load misses

The register pass now takes every failing path (6,096 registers on late paths, from 5,000) but swaps
602 registers, not 1,966: most registers on late paths keep too little hold slack at their outputs
for the step to SLVT (0.35 of their clock to output at FF, besides the 20 ps guard). The worst late
and early figures equal run 028's within 1 ps. Stage times at 14 threads: register pass 189 s, budget
ECO 287 s, final report 604 s, GDS 37 s.

Sign-off
--------

One whole sign-off run (signoff 1.6d, ``-j 9``, ``--record``, 76 minutes; figures in
``runs/signoff.csv``). For its first half it shared the machine with a CI dry run and with this run's
own ``make flat-timing``, ``make top-ir-spread`` and ``make scan-shift-top``:

.. code-block:: text

   figures: synth_cells=40226 die_area_um2=78001 core_area_um2=76680 cell_area_um2=10184
            wire_length_um=1.0858e+06 power_mw=316.89 setup_slack_ns=-0.001353 hold_slack_ns=0.000973
   FAIL  slack        setup/func/SS: -0.001353 ns, u_fab2/head_valid$_SDFF_PN0_/QN to
                      u_request_xbar/g_data[0].data_q[145]$_DFF_P_/D; 2 of 33604 endpoints miss, by 0.001576 ns in all
   ERROR sdc, exceptions, constrained, clocks
                      run: openroad had not finished after 60 minutes; see timing/func/SS/audit.log
   OPEN  ir           drop/VDD 3.2487 % at u_ch3, drop/VSS 2.723 % at u_ch2 (tool: row)
   OPEN  levels       the partition's run is open on its goal (F1)
   SIGNOFF FAIL ssc_top (not signed off): 22 passed; failed: slack, clocks, sdc, constrained, exceptions; open: ir, levels

Passed: lock, size, design, placement, structure, grid, crossings, bench, equiv, parasitics,
electrical (slew 302.7 ps at SS at worst, against 320 ps), macros, corners, coverage (lines 99.1%,
branches 99.0%), rtl, lvs, power (316.89 mW at TT), gatesim, routing, mutants (28 of 30, the listed
survivors of P12), drc (0 violations) and goals. Hold: +19.1 ps at SS and +1.0 ps at FF, the latter on
``u_response_xbar/g_centre_data[0].data_q[143]`` to ``u_fab0/g_queue_data[2].slot_data[143]``, which
the routed ECO already read as +1.0 ps before the budget ECO. The ``ir`` row, a ``tool:`` row, was tried
again: the same result.

The setup miss is on the two ``head_valid`` paths that the routed ECO left at -1.4 ps: every cell
between the two LVT registers is SLVT, and timed at FF with the sign-off parasitics the registers'
outputs keep 15.7 ps (``head_valid``) and 16.5 ps (``data_q[145]``) of hold, so the register pass
does not take them. The flop that failed run 028 (``g_buffer[1].slot_tag[19]``) is no longer swapped.

The four audit checks timed out at their 60 minutes in the loaded first half; in runs 023 and 024
they passed in whole runs of about 40 minutes. A run of these four checks alone (``--only``, ``-j 4``, with the machine otherwise idle) was started after the whole run; it had not finished after 38 minutes (its extraction, then the audit session for about 28 minutes) when the session had to end, and was stopped. The four checks are therefore not passed on run 029: they stand as failed, from a time-out, not from a finding, and the next session runs them again on an idle machine.

Flat timing
-----------

``make flat-timing`` (both final netlists and parasitics, one session a mode and corner), in ps:

.. code-block:: text

   Mode   Corner  Setup WNS   Setup TNS   Failing   Hold WNS    Hold TNS   Failing
   func   SS           -3.1       -14.1        10       19.1         0.0         0
   func   FF          166.9         0.0         0        1.0         0.0         0
   shift  SS          549.6         0.0         0       19.1         0.0         0
   shift  FF          760.6         0.0         0        1.0         0.0         0

   func   SS  setup  -3.1 ps from phy3_rd_data[144] to u_ch3/u_read_fifo/capture_data[144]$_DFF_P_/D
   func   SS  hold   19.1 ps from u_fab3/g_queue_data[2].slot_data[3]$_DFF_P_/QN to u_fab3/g_queue_data[1].slot_data[5]$_DFF_P_/SI
   func   FF  hold   1.0 ps from u_response_xbar/g_centre_data[0].data_q[143]$_DFF_P_/QN to u_fab0/g_queue_data[2].slot_data[143]$_DFF_P_/D

   Flat timing is not clean: func SS setup -3.1 ps on 10 endpoints

Eight of the ten failing endpoints are read capture registers inside the partitions
(``capture_data[144]`` of all four copies at -2.1 to -3.05 ps, ``u_ch3`` ``capture_data[172]`` at
-1.6 ps, and others), whose partition run 027 keeps +0.85 ps of setup alone (run 022: +7.7 ps); flat
timing reads them about 4 ps worse than the partition alone. The other two are the ``head_valid``
paths of the sign-off run. Runs 022 and 024 were clean. core_clk arrival at the registers from the
common mean, func mode at SS (ps):

=========  ======  ======  ======
Group      mean    offset  spread
=========  ======  ======  ======
spine      404.4   -5.5    34.2
u_ch0      424.6   +14.7   54.2
u_ch1      418.2   +8.3    47.8
u_ch2      407.6   -2.3    37.2
u_ch3      406.7   -3.2    36.3
=========  ======  ======  ======

At FF the spine is 3.9 ps before the mean and the copies 3.5 ps before to 12.1 ps after it. The two
mirrored copies sit later than in run 023 (+5.9 and +7.3 ps), which matches the responses' later
arrival and ``u_ch0``'s earlier inputs below; the cause is not traced.

Port budgets
------------

``make budget-check`` fails with 16 failures and 1,492 pin margins outside (run 024: 15 and 1,698). The
table by pin group and copy is in the floorplan document (Budget check of runs 027 and 029).

* Better than run 024: the spine-side inputs' late margins (-15.6, -13.2, -0.7 and -18.5 ps, from
  -38.9, -11.0, -21.3 and -54.0 ps), the responses' early margins (-15.2 ps at worst, from -24.8 ps),
  and ``u_ch0/ring_rst_n``, now within (34.5 ps).
* Worse: ``u_ch0``'s inputs 16.4 ps early at FF on 207 pins (11.3 ps, 109 pins), ``u_ch1``'s 1.1 ps
  early; the responses up to 52.8 ps late (34.1 ps); ``u_ch1/scan_in[0]`` 7.3 ps late; and
  ``u_ch3/phy_rd_data[230]`` 0.3 ps late, from the partition's thinner receive capture.

Other measurements
------------------

* ``make cell-accounting``: the top has 40,226 cells at synthesis, 47,725 placed, 55,834 after the
  tree and 56,792 routed (4,385 hold cells, 1,518 clock buffers); the block 169,716 routed, 18,121 of
  them hold cells.
* ``make figures``: all 7 pass. Channels between partitions 5.184 um; SLVT share partition 7.5%, top
  16.0%, block 10.3%; block power 316.89 mW at TT; partition utilization 54.7% at the floorplan, 60.6%
  final; top 65.9% and 68.6%.
* ``make top-ir-spread``: 0.739% on VDD and 0.718% on VSS against 1.4%, pass (run 023: 0.799% and
  0.599%).
* ``make scan-shift-top`` on run 028's placement: all 8 spine chains and the ring chain of 176 flops
  shift, PASS (514 s).
* ``make pin-plan PIN_PLAN_CHANNEL_RUN=027 PIN_PLAN_TOP_RUN=029``: the pins are unchanged; only the
  generated file's header names the new runs and databases.
* ``make handoff`` was not run on runs 027 and 029.
