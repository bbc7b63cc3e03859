Run 010: top rebuilt from run 009's final views
===============================================

.. image:: images/top_r010.png
   :width: 100%

Run 010 is the top built by ``make top-final`` at 12 threads from channel run 009's final views, at the
flow of commit c97d567 with the partition feed of commit 972f2c0. It supersedes run 006, which was built
against clock-tree views and finished by hand. The die follows the new partition outline: 334.368 um by
233.28 um (78,001 um2 against at most 84,000), plain channels of 5.184 um, a spine of 95.04 um and PHY
strips of 12 rows.

What changed against run 006:

* The partitions' ``core_clk`` pins are taken off the tree and each is fed by script from the clock port
  through two BUFx16f, timed to reach the spine registers' mean at SS less the partition's own insertion
  delay from its slow view (midpoint of its clock tree paths, 214.1 ps).
* Register sinks are clustered as in the partition, and hold is repaired with the LVT and SLVT hold
  buffers alone, with ``scan_en`` free, so that the shift paths from the scan ports are repaired too.
* Scan chains keep each clock net's registers together.
* Names without brackets at the scan port buffers (review item P11).
* The routed-database ECO (threshold swaps) runs in the route stage.

.. code-block:: text

   Clock: spine registers at 388.0 ps at SS, partition insertion 214.1 ps, feed target 173.8 ps
   Clock: u_ch0/core_clk fed through 2 buffers, at 191.5 ps at SS and 120.9 ps at FF
   Clock: u_ch3/core_clk fed through 2 buffers, at 213.5 ps at SS and 137.7 ps at FF
   ECO before: setup WNS -65.4 ps, hold WNS 2.8 ps over both corners, 214 slew, 0 load misses
   ECO: 43 cells on failing setup paths swapped to SLVT
   ECO: 91 drivers swapped to SLVT for slew and load
   ECO after: setup WNS -20.4 ps, hold WNS 2.8 ps over both corners, 38 slew, 0 load misses

The feeds reach the pins 18 to 40 ps past their target, because the clock port's own wire to the middle of
the die is already most of it. Flat timing shows the partitions' registers nonetheless within 5 ps of the
common mean at SS (below), since the views' midpoint is a little above the partitions' own mean.

Results
-------

================================  ================  =================================
Figure                            Run 006           Run 010
================================  ================  =================================
own cells placed, routed          46,169, 63,460    46,029, 51,713
hold cells at the tree, routed    11,004, 13,806    2,233, 3,041
clock buffers                     2,211             1,337
global route overflow             0                 0
detailed route                    1 h 55 min at 8   52 min at 12 threads, 25,109 to 0
                                  threads           in 6 iterations
wire                                                1,055,981 um
================================  ================  =================================

Flat timing (``make flat-timing``, both final netlists and parasitics, one corner a session), in ps:

======  ======  =========  =========  =======  ========  ========  =======
Mode    Corner  Setup WNS  Setup TNS  Failing  Hold WNS  Hold TNS  Failing
======  ======  =========  =========  =======  ========  ========  =======
func    SS      -20.4      -37.4      3        -6.7      -11.4     5
func    FF      177.3      0.0        0        -9.0      -28.0     7
shift   SS      550.2      0.0        0        -4.0      -4.1      2
shift   FF      768.4      0.0        0        -2.4      -3.7      3
======  ======  =========  =========  =======  ========  ========  =======

.. code-block:: text

   func   SS  setup  -20.4 ps from u_response_xbar/g_buffer[1].read_slot[0]$_SDFFE_PN1P_/QN to u_response_xbar/g_centre_data[2].u_gate/u_icg/ENA
   func   SS  hold   -6.7 ps from fab2_req_data[64] to u_fab2/skid_data[64]$_DFF_P_/D
   func   FF  hold   -9.0 ps from fab0_req_data[61] to u_fab0/skid_data[61]$_DFF_P_/D
   shift  SS  hold   -4.0 ps from fab2_req_data[64] to u_fab2/skid_data[64]$_DFF_P_/D
   shift  FF  hold   -2.4 ps from fab0_req_data[61] to u_fab0/skid_data[61]$_DFF_P_/D

Every failing endpoint is inside the spine, and none is on a path between the levels. Run 006 and 008
had -62.3 ps of setup on 338 endpoints at SS, most of them from the spine into the partitions.

``core_clk`` arrival at the registers across both levels (flat timing, func, mean of all registers 412.9 ps
at SS and 260.8 ps at FF):

===========  ==================================  ==================================
Group        SS: mean (min to max), offset       FF: mean (min to max), offset
===========  ==================================  ==================================
spine        411.9 (346.4 to 487.7), -1.1        254.2 (210.3 to 320.5), -6.6
u_ch0 (MX)   408.3 (386.0 to 444.3), -4.6        261.3 (243.3 to 294.9), +0.5
u_ch1 (MX)   417.7 (395.3 to 453.7), +4.8        269.0 (251.0 to 302.6), +8.1
u_ch2 (R0)   415.4 (393.1 to 451.4), +2.5        267.5 (249.6 to 301.2), +6.7
u_ch3 (R0)   413.6 (391.2 to 449.5), +0.6        266.3 (248.3 to 300.0), +5.5
===========  ==================================  ==================================

Run 006 had the spine at 211.9 to 529.8 ps and the partitions' registers about 409 ps at SS.

The port budget check (``make budget-check``) fails on the spine-side groups: the requests into the
partitions arrive up to 334 ps after the 150 ps budget at SS, and the responses leave up to 301 ps late,
at every copy. The budget assumes the spine's boundary registers within 10 um of each partition's edge
(floorplan document, Port budgets), and the top's floorplan does not hold them there. Flat timing of the
same paths passes, because the partitions' own paths use far less than the 850 ps that the budget leaves
them. The responses also leave up to 40.7 ps earlier than their -25 ps minimum, and 18 of the 48 ring
outputs of ``u_ch1`` miss their 1,000 ps budget by up to 468.2 ps at SS. The transmit, receive and scan
groups of the functional mode are within their budgets. In shift the late ends pass, and the early ends
fail on the response outputs (up to 65.7 ps), the receive inputs (up to 22.8 ps) and one request input
of ``u_ch2`` (0.4 ps): the shift budget counts every port from the mean arrival with 0 ps as
its minimum, while the receive inputs are counted from the ``phy_rx_clk`` pin in the functional mode.
Flat hold on these paths passes, so the shift minimums, not the layout, are wrong there.

Sign-off
--------

The whole sign-off run of run 010 (signoff 1.6d, ``-j 8``, 34 minutes, figures recorded) passes 19
checks, among them DRC (164 of 816 windows, the command's own sampling), LVS, equivalence, gatesim 20 of
20, bench, coverage, mutants (28 of 30, the two listed survivors of review item P12), RTL and the size
and die goals (78,001 um2). Five more (crossings, macros, parasitics, power and record) failed only on
pending rows of run 006 under which nothing fails any more, so they pass: the receive reset crossings,
the final abstract, the unbracketed scan buffer names (P11) and the power at the workload (313.86 mW at
TT for the block). The power sources of the configuration were still run 006's die, and its drop check
was run again with the bump feed points that ``make top-bumps`` wrote for run 010's die (``--only
power,ir``).

=============  ============================================  ============================================
Check          Run 006                                       Run 010
=============  ============================================  ============================================
slack          setup -62.3 ps (93 endpoints), hold -36.9 ps  setup -20.4 ps at SS (3), hold -15.3 ps at
                                                             FF on 40 fabric request inputs
clocks         port skew 70.1 ps (259 of 3,531)              port skew 52.6 ps (63 of 3,529), clock slew
                                                             173.4 ps at TT on 27 spine pins
electrical     test_mode unbuffered, 8.45 ns                 32 pins over 320 ps at SS, worst 377.3 ps
routing        four VSS rail shorts (P10)                    the same four, at each copy's middle
parasitics     32 nets without parasitics (P11)              pass
ir             could not run (P11)                           VDD 9.47%, VSS 6.62% (limit 1.4%)
=============  ============================================  ============================================

.. code-block:: text

   fail setup/func/SS: -0.020406 ns (at least 0), u_response_xbar/g_buffer[1].read_slot[0]$_SDFFE_PN1P_/QN to u_response_xbar/g_centre_data[2].u_gate/u_icg/ENA; 3 of 33588 endpoints miss
   fail hold/func/FF: -0.015316 ns (at least 0), fab0_req_data[61] to u_fab0/skid_data[61]$_DFF_P_/D; 40 of 33583 endpoints miss
   fail port_skew/func/SS/core_clk: 0.052607 ns (at most 0.05), u_fab0/head_data[36]$_DFF_P_/CLK at 0.3593, mean 0.4119; 63 of 3529 port registers over
   fail shorts: 4 shorts: VSS to the obstruction of u_ch0 on M2 at 82.935 164.165 um, ...
   fail drop/VDD: 9.4713 % (at most 1.4), 66.3 mV at u_ch3 (251.424, 35.997)
   fail drop/VSS: 6.6237 % (at most 1.4), 46.4 mV at u_ch0 (82.944, 196.317)

Still open
----------

* IR drop (review item P13). The worst nodes are each partition's supply node and the PHY strip cells at
  the die's north and south edges (54 mV at y = 1.9 um). The PHY strips, 12 rows deep, lie between two M6
  straps of the top's 5.4 um pitch, so their rails are fed only along M2 from the M5 straps, and each
  partition draws its 98 mA through the M7 straps that cross its M6 pins every 10.8 um. A top grid with
  M6 straps inside each strip and denser M7 over the partitions needs a new top floorplan.
* The four VSS rail shorts (P10) remain with the final views: the top's rows meet each partition's spine
  edge with no halo across the rows, and the rail overlaps the abstract's obstruction by 5 nm at the
  middle of the edge. A one-row halo in y needs a new top floorplan.
* Setup of 20.4 ps at a centre clock gate's enable and hold of up to 15.3 ps at the fabric request
  inputs need cells added, which the threshold-swap ECO does not do.
* 32 slew misses at SS and 27 clock pins over 60 ps at TT in the crossbars.
* The port budget check fails on the spine-side groups and the shift minimums (see above).

Run times at 12 threads: synthesis 93 s, floorplan 91 s, global placement 376 s, repair and detailed
placement 131 s, clock tree 424 s, global route 947 s, detailed route 3,101 s, ECO 122 s, final report
250 s and GDS 17 s. ``make scan-shift-top`` passes on run 010's placement (8 chains, 15,563 flops,
309 s) and ``make handoff`` wrote every view of both levels (24 files).
