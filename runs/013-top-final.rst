Run 013: top with the new grid, built from run 012's views
==========================================================

.. image:: images/top_r013.png
   :width: 100%

Run 013 is the top built by ``make top-final`` at 12 threads from channel run 012's final views, at the
flow of commit 1387a2d. The die is unchanged (334.368 um by 233.28 um, 78,001 um2). The picture is
dominated by the new M8 and M9 straps. What changed against run 010:

* The grid above M6 (floorplan document, Top level power grid): M7 straps every 4.32 um, M8 and M9
  straps of each rail every 8 um and 1.8 um wide, against 10.8 um and one strap of each rail every 40 um
  (review item P13).
* A one-row halo in y at the partitions (``MACRO_ROWS_HALO_Y = 0.27``), so that no row's rail runs
  along a partition's edge (review item P10).
* Leaf nets of the tree wider than 40 um are split after the tree (``split_wide_leaves``, 19 leaves,
  24 buffers).
* The fabric request inputs are repaired for hold against a minimum input delay 20 ps below their
  budget. Run 011 showed that the same margin on the response ready inputs breaks the queue clock
  gates' setup, so those are left out.
* The repairs keep 20% of the slew limit and 10% of the load limit in hand, as in the partition.

.. code-block:: text

   Clock: 19 leaf nets wider than 40 um split, 24 buffers added
   Clock: spine registers at 401.6 ps at SS, partition insertion 216.0 ps, feed target 185.6 ps
   Clock: u_ch0/core_clk fed through 2 buffers, at 191.5 ps at SS and 121.0 ps at FF
   Clock: u_ch3/core_clk fed through 2 buffers, at 213.5 ps at SS and 137.7 ps at FF
   ECO before: setup WNS -73.6 ps, hold WNS 1.5 ps over both corners, 31 slew, 0 load misses
   ECO: 53 cells on failing setup paths swapped to SLVT
   ECO: 19 drivers swapped to SLVT for slew and load
   ECO after: setup WNS 1.2 ps, hold WNS 1.5 ps over both corners, 11 slew, 0 load misses

The hold repair at the tree again put a hold buffer (HB4xp67, 88 ps at SS) on ``fab3_rsp_ready``,
which one of its loads needed, and the queue clock gates' enables behind it missed setup by up to 95.8
ps at the tree. Global routing repair and the ECO's threshold swaps brought setup back to +1.2 ps.

Results
-------

================================  ================  =================================
Figure                            Run 010           Run 013
================================  ================  =================================
own cells placed, routed          46,029, 51,713    45,870, 52,757
hold cells at the tree, routed    2,233, 3,041      2,444, 3,712
global route overflow             0                 0
M7 usage at global route          1.21%             1.25%
detailed route                    52 min, 25,109    62 min, 32,774 to 0 in 7
                                  to 0              iterations (32,774, 5,894, 4,568,
                                                    195, 6, 3, 3, 0)
wire                              1,055,981 um      1,057,949 um
================================  ================  =================================

Flat timing (``make flat-timing``, both final netlists and parasitics, one corner a session), in ps:

======  ======  =========  =========  =======  ========  ========  =======
Mode    Corner  Setup WNS  Setup TNS  Failing  Hold WNS  Hold TNS  Failing
======  ======  =========  =========  =======  ========  ========  =======
func    SS      1.2        0.0        0        -12.8     -75.9     23
func    FF      175.7      0.0        0        -1.0      -1.6      2
shift   SS      549.7      0.0        0        -12.8     -75.9     23
shift   FF      763.9      0.0        0        -1.0      -1.6      2
======  ======  =========  =========  =======  ========  ========  =======

.. code-block:: text

   func   SS  setup  1.2 ps from u_response_xbar/g_buffer[3].read_slot[1]$_SDFFE_PN0P_/QN to u_response_xbar/g_centre_data[3].data_q[209]$_DFF_P_/D
   func   SS  hold   -12.8 ps from u_ch0/u_response/rsp_data[20]$_DFF_P_/QN to u_response_xbar/g_buffer[0].g_slot[2].data_q[20]$_DFF_P_/D
   func   FF  hold   -1.0 ps from u_ch0/u_response/rsp_data[15]$_DFF_P_/QN to u_response_xbar/g_buffer[0].g_slot[0].data_q[15]$_DFF_P_/D

Setup is clean in every mode. The hold misses are now between the levels, from the partitions' response
registers (most of them ``u_ch0``'s) into the spine's response buffer slots. Sign-off, which reads the
partition's views, passes the same paths at +3.4 ps at SS. ``core_clk`` at the registers across both
levels (func, mean of all registers 421.1 ps at SS and 267.2 ps at FF):

===========  ==================================  ==================================
Group        SS: mean (min to max), offset       FF: mean (min to max), offset
===========  ==================================  ==================================
spine        428.1 (372.0 to 481.3), +7.0        264.1 (226.9 to 299.7), -3.0
u_ch0 (MX)   412.3 (388.2 to 452.5), -8.8        266.4 (247.5 to 309.3), -0.8
u_ch1 (MX)   421.0 (397.0 to 461.2), -0.1        275.1 (256.2 to 317.9), +7.9
u_ch2 (R0)   409.3 (385.3 to 449.5), -11.8       263.9 (245.0 to 306.7), -3.3
u_ch3 (R0)   419.8 (395.7 to 460.0), -1.4        273.0 (254.1 to 315.8), +5.8
===========  ==================================  ==================================

The spine's spread fell from 141 ps to 109 ps at SS, but its mean moved 26 ps later between the tree's
placement estimate (401.6 ps), which set the partitions' feeds, and the extracted final database, while
the partitions' registers stayed where the feeds put them. The west copies are therefore 16 to 19 ps
ahead of the spine.

The port budget check still fails on the spine-side groups (up to 342 ps late at the inputs and 307 ps
at the outputs, and 63.2 ps early at the outputs' -25 ps minimum), on 32 ring outputs of ``u_ch1`` (465.2
ps) and on the shift minimums (88.2 ps at the response outputs). The receive inputs now arrive up to 6.2
ps earlier than their -10 ps minimum at SS (0.3 ps within it in run 010).

Sign-off
--------

The whole sign-off run (signoff 1.6d, ``-j 8``, 39 minutes, figures recorded) passes 23 checks, among
them slack, DRC (164 of 816 windows, the command's own sampling), LVS, equivalence, gatesim, bench,
coverage, mutants (28 of 30, the listed survivors of P12), power (314.69 mW at TT for the block) and
goals. Routing and slack failed only on their pending rows of run 010, under which nothing fails any
more, so the rows are removed; a run of those two checks without the rows (``--only routing,slack``)
passes both.

=============  ============================================  ============================================
Check          Run 010                                       Run 013
=============  ============================================  ============================================
slack          setup -20.4 ps at SS (3), hold -15.3 ps at    pass: setup +1.2 ps at SS, hold +3.4 ps at
               FF on 40 fabric request inputs                SS and +3.8 ps at FF
clocks         port skew 52.6 ps (63 of 3,529), clock slew   port skew 53.4 ps (16 of 3,529), clock slew
               173.4 ps at TT on 27 pins                     76.4 ps at TT on 2 pins
electrical     32 pins over 320 ps at SS, worst 377.3 ps     11 pins over 320 ps at FF, worst 323.9 ps;
                                                             SS and TT pass
routing        four VSS rail shorts (P10)                    pass
ir             VDD 9.47%, VSS 6.62% (limit 1.4%)             VDD 3.23%, VSS 2.71% (see below)
=============  ============================================  ============================================

.. code-block:: text

   pass setup/func/SS: 0.001234 ns (at least 0), u_response_xbar/g_buffer[3].read_slot[1]$_SDFFE_PN0P_/QN to u_response_xbar/g_centre_data[3].data_q[209]$_DFF_P_/D
   pass hold/func/SS: 0.003418 ns (at least 0), u_ch0/rsp_data[12] to u_response_xbar/g_buffer[0].g_slot[2].data_q[12]$_DFF_P_/D
   fail port_skew/func/SS/core_clk: 0.053415 ns (at most 0.05), u_fab0/head_data[254]$_DFF_P_/CLK at 0.3747, mean 0.4281; 16 of 3529 port registers over
   fail slew/func/TT: 76.4 ps (at most 60), u_response_xbar/g_centre_data[1].data_q[21]$_DFF_P_/CLK; 2 of 15563 pins over
   fail slew/func/FF: 11 pins over; worst u_response_xbar/_23163_/A1 0.3239 ns (at most 0.32)
   fail drop/VDD: 3.2337 % (at most 1.4), 22.6 mV at u_ch3 (251.424, 35.997)
   fail drop/VSS: 2.7119 % (at most 1.4), 19 mV at u_ch2 (82.944, 36.963)

The drop check draws each partition's whole current at the middle of each of its supply pin shapes
(floorplan document, Top level power grid), and its worst nodes are exactly those centres. ``make
top-ir-spread`` repeats the analysis with the pins cut into 2.7 um segments, as the partition's own grid
draws the current, and passes:

.. code-block:: text

   IR spread: 188201 instances with power, 4 partitions at 68.50 mW, 314.7 mW in all
   IR spread: VDD 0.775 % (at most 1.4), 5.4 mV at u_ch2_clock_feed (167.7780, 116.3700), 136 feed points, 188201 pins: pass
   IR spread: VSS 0.750 % (at most 1.4), 5.2 mV at u_ch3_clock_feed (167.7780, 117.1800), 162 feed points, 188201 pins: pass

``make top-ir-spread-bad`` gives the same analysis one bump of each rail and fails (105% and 110%).

Still open
----------

* IR drop as sign-off measures it (``tool:`` row, P13); the spread analysis passes.
* Port skew of 16 fabric port registers (53.4 ps against 50 ps) and clock slew on 2 centre register
  pins (76.4 ps at TT).
* 11 slew misses at FF, up to 3.9 ps over the limit.
* Flat hold between the levels at SS (-12.8 ps on 23 endpoints), from the feed target set on the
  tree's placement estimate.
* The port budget check, as above.

``make scan-shift-top`` passes on run 013's placement (8 chains, 15,563 flops, 292 s), and ``make
handoff`` wrote every view of both levels (24 files). Run times at 12
threads: synthesis 55 s, floorplan 57 s, global placement 204 s, repair and detailed placement 98 s,
clock tree 354 s, global route 1,162 s, detailed route 3,741 s, ECO 151 s, final report 323 s and GDS
17 s.
