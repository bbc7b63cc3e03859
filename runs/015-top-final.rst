Run 015: top with the spine's boundary registers in bands, built from run 014's views
=====================================================================================

.. image:: images/top_r015.png
   :width: 100%

Run 015 is the top built by ``make top-final`` at 9 threads (``NUM_CORES=9``) from channel run 014's
final views, at the flow of commit cdaf281. Die, grid and halos are those of run 013. What changed
against run 013:

* The partitions' boundary registers are fenced into bands along their spine edges through global
  placement (``flow/ssc_top/bands.tcl``, review item P16): 7,656 registers in 16 fences, one per
  partition and 64-bit slice, each 10.26 um deep. The fences are released before legalization.
* Every net longer than 150 um is buffered at placement (216 buffers on 72 nets), among them the ring's
  partition-to-partition nets (review item P17).
* Each ``phyN_rx_clk`` gets a BUFx12f beside its partition pin (review item P15).
* The hold repair at the tree derates the partitions' arcs 10% early in place of 5%, so that the spine
  holds the partitions' outputs to about the budget's minimum (review item P9).

Before the run, a probe of the same flow on run 012's views (in a folder of its own, 6 threads) was
taken to global routing. Its first try stopped in the placement improver (DPL-0400) and its second in
the placement check (a vector range error), each on the fences; the fences are therefore released
before legalization. The probe's placement had +70.9 ps of setup slack on ``core_clk`` (ideal clocks),
and its global route had no overflow, with M2 at 53.3% and M4 at 58.0% (50.0% and 59.2% in run 013).

.. code-block:: text

   Band: 7656 boundary registers fenced, 1 reached from more than one partition left out
   Band: 16 fences released, 8805 members inside their band and 0 outside
   Clock: 185 leaf nets wider than 40 um split, 186 buffers added
   Clock: spine registers at 386.0 ps at SS, partition insertion 216.6 ps, feed target 169.4 ps
   Clock: u_ch0/core_clk fed through 2 buffers, at 191.5 ps at SS and 121.0 ps at FF
   Clock: u_ch3/core_clk fed through 2 buffers, at 213.5 ps at SS and 137.7 ps at FF
   Clock: each phyN_rx_clk buffered beside its partition pin
   ECO before: setup WNS -28.4 ps, hold WNS 5.2 ps over both corners, 50 slew, 0 load misses
   ECO: 4 cells on failing setup paths swapped to SLVT
   ECO after: setup WNS 0.3 ps, hold WNS 5.2 ps over both corners, 45 slew, 0 load misses

The 8,805 members are the 7,656 registers and the buffers and inverters between them and their pins.
The tree builder's leaves now run along the bands, and 185 of them were wider than 40 um (19 in run
013). The hold repair at the tree inserted 3,208 hold buffers (4,035 endpoints), and global routing's
repair 648 more.

Results
-------

================================  ================  =================================
Figure                            Run 013           Run 015
================================  ================  =================================
global route overflow             0                 0
M2, M4 at global route            50.0%, 59.2%      52.9%, 58.6%
detailed route                    62 min at 12      74 min at 9 threads, 30,725 to 0
                                  threads, 7 iter.  in 6 iterations (30,725, 4,620,
                                                    3,305, 129, 12, 0)
wire                              1,057,949 um      1,066,230 um
================================  ================  =================================

Flat timing (``make flat-timing``, both final netlists and parasitics, one corner a session), in ps:

======  ======  =========  =========  =======  ========  ========  =======
Mode    Corner  Setup WNS  Setup TNS  Failing  Hold WNS  Hold TNS  Failing
======  ======  =========  =========  =======  ========  ========  =======
func    SS      -2.1       -2.1       1        19.1      0.0       0
func    FF      176.8      0.0        0        -4.0      -79.2     55
shift   SS      547.0      0.0        0        19.1      0.0       0
shift   FF      760.4      0.0        0        -4.0      -79.2     55
======  ======  =========  =========  =======  ========  ========  =======

.. code-block:: text

   func   SS  setup  -2.1 ps from fab0_rsp_ready to u_fab0/g_queue_data[1].u_gate/u_icg/ENA
   func   SS  hold   19.1 ps from u_ch3/u_response/rsp_data[188]$_DFF_P_/QN to u_response_xbar/g_buffer[3].g_slot[3].data_q[188]$_DFF_P_/D
   func   FF  hold   -4.0 ps from u_request_xbar/g_data[0].data_q[238]$_DFF_P_/QN to u_ch0/u_ingress/line_write_data[238]$_DFF_P_/D

The hold misses between the levels of run 013 (responses into the spine, -12.8 ps at SS) are gone:
those paths now hold +19.1 ps at SS. The misses have moved to the other direction: 55 request inputs of
``u_ch0`` (45) and ``u_ch3`` (10) miss hold at FF by up to 4.0 ps, because the partitions' registers
landed later than the spine's. The one setup miss is the queue clock gate's enable behind the fabric's
response ready input (review item P14). ``core_clk`` at the registers across both levels (func, mean of
all registers 410.1 ps at SS and 263.3 ps at FF):

===========  ==================================  ==================================
Group        SS: mean (min to max), offset       FF: mean (min to max), offset
===========  ==================================  ==================================
spine        401.9 (358.5 to 432.7), -8.1        253.6 (226.5 to 287.8), -9.6
u_ch0 (MX)   427.0 (403.1 to 463.2), +17.0       280.6 (261.4 to 319.7), +17.4
u_ch1 (MX)   416.5 (392.6 to 452.7), +6.4        270.9 (251.7 to 310.0), +7.6
u_ch2 (R0)   407.2 (383.3 to 443.4), -2.9        262.0 (242.8 to 301.1), -1.2
u_ch3 (R0)   415.2 (391.3 to 451.4), +5.1        269.9 (250.7 to 308.9), +6.6
===========  ==================================  ==================================

The spine's spread fell from 109 ps to 74 ps at SS. Its mean moved 16 ps later between the tree's
placement estimate (386.0 ps) and the extracted database; the partitions' feeds were at their least
delay (two BUFx16f), so they could not follow the estimate down, and ``u_ch0``'s registers landed 15 ps
later than in run 013 with the same feed.

Port budgets (``make budget-check``), worst margin over SS and FF, in ps:

=============================================  ===========================  ===========================
Group                                          Runs 012 and 013             Runs 014 and 015
=============================================  ===========================  ===========================
spine-side inputs, late (150 ps)               -342.0 (``core_rst_n``)      -214.7 (``core_rst_n``);
                                                                            -94.5 ``u_ch1/req_addr[6]``;
                                                                            other pins -24.2 at worst
spine-side inputs, early (-5 ps)               +3.7                         -32.0 (``u_ch0``, FF)
response outputs, late (150 ps)                -306.7 (``rsp_valid``)       -281.0 (``rsp_valid``);
                                                                            ``rsp_data`` -49.4 at worst
response outputs, early (-25 ps)               -63.2                        -26.7
receive inputs, early (-10 ps)                 -6.2                         -8.1
ring outputs of ``u_ch1``, late (1,000 ps)     -465.2                       +308.6
scan inputs, late (650 ps)                     -27.6                        -9.2
shift minimums                                 -88.2                        as in func (same minimums)
=============================================  ===========================  ===========================

Sign-off
--------

The whole sign-off run (signoff 1.6d, ``-j 8``, 44 minutes beside run 016's first stages, figures
recorded) passes 25 checks, among them slack, DRC (164 of 816 windows, the command's own sampling), LVS,
routing, equivalence, gatesim, bench, coverage, mutants (28 of 30, the listed survivors of P12), power
(316.12 mW at TT for the block) and goals. ``clocks`` passed all of its items and failed only on the
pending row of run 013, under which nothing fails any more; the row is removed. Open are
``electrical``, ``levels`` (the partition is open on F1) and ``ir`` (the ``tool:`` row of P13).

=============  ============================================  ============================================
Check          Run 013                                       Run 015
=============  ============================================  ============================================
slack          setup +1.2 ps at SS, hold +3.4 ps at SS and   setup +0.3 ps at SS, hold +28.0 ps at SS and
               +3.8 ps at FF                                 +5.2 ps at FF
clocks         port skew 53.4 ps (16 of 3,529), clock slew   pass: port skew 43.4 ps, clock slew 57.8 ps
               76.4 ps at TT on 2 pins                       at TT
electrical     11 pins over 320 ps at FF, worst 323.9 ps     45 pins over 320 ps at SS (35 at TT, 36 at
                                                             FF), worst 439.4 ps
ir             VDD 3.23%, VSS 2.71%                          VDD 3.25%, VSS 2.72% (``tool:`` row, P13)
=============  ============================================  ============================================

.. code-block:: text

   pass setup/func/SS: 0.000344 ns (at least 0), u_response_xbar/g_buffer[3].read_slot[2]$_SDFFE_PN0P_/QN to u_response_xbar/g_centre_data[3].data_q[216]$_DFF_P_/D
   pass hold/func/FF: 0.0052 ns (at least 0), u_response_xbar/g_buffer[0].g_slot[5].data_q[81]$_DFF_P_/QN to u_response_xbar/g_buffer[0].g_slot[2].data_q[38]$_DFF_P_/SI
   pass port_skew/func/SS/core_clk: 0.043409 ns (at most 0.05), u_fab3/head_data[165]$_DFF_P_/CLK at 0.3585, mean 0.4019; 0 of 3534 port registers over
   pass slew/func/TT: 57.756 ps (at most 60), u_fab2/head_data[255]$_DFF_P_/CLK; 0 of 15563 pins over
   fail slew/func/SS: 45 pins over; worst u_response_xbar/_16600_/B2 0.4394 ns (at most 0.32)
   fail drop/VDD: 3.2477 % (at most 1.4), 22.7 mV at u_ch3 (251.424, 35.997)
   fail drop/VSS: 2.723 % (at most 1.4), 19.1 mV at u_ch2 (82.944, 36.963)

All 45 slew misses are A1 or B2 pins of the response crossbar's OAI22 and AOI22 cells on the slot
select nets of the response buffers, which run along the bands' inner edges with up to 66 pins each
(for example ``u_response_xbar/net19288``, a BUFx5 driving 66 pins over 43 um): global routing's repair
saw 19 slew misses, and the ECO's threshold swaps mend none of them (review item P19).

``make top-ir-spread`` (commit 3d40d96, on this run's database and power) passes:

.. code-block:: text

   IR spread: 190751 instances with power, 4 partitions at 68.63 mW, 316.1 mW in all
   IR spread: VDD 0.747 % (at most 1.4), 5.2 mV at u_ch0_clock_feed (167.7780, 116.9100), 136 feed points, 190751 pins: pass
   IR spread: VSS 0.781 % (at most 1.4), 5.5 mV at u_ch1_clock_feed (167.7780, 117.1800), 162 feed points, 190751 pins: pass

``make scan-shift-top`` on this run's placement shifts all 8 spine chains (15,563 flops). ``make
figures`` gives SLVT shares of 7.4% (partition), 16.0% (top) and 10.2% (block), a starting utilization
of 65.9% and a final one of 68.2% at the top, and ``make cell-accounting`` 47,012 placed and 53,977
routed cells of the top's own, 3,856 of them hold cells. ``make handoff`` wrote the views of runs 014
and 015.

Still open
----------

* Flat hold at FF: 55 request inputs of ``u_ch0`` and ``u_ch3``, -4.0 ps. The partitions' feeds sit at
  their least delay, and the spine's routed mean falls 16 to 26 ps after its placement estimate; the
  placement estimate cannot set the balance to within 10 ps.
* Flat setup at SS: -2.1 ps at a queue clock gate's enable behind ``fab0_rsp_ready`` (P14).
* Data slew: 45 pins up to 439.4 ps on the response buffers' slot select nets (P19).
* Budget check: ``core_rst_n`` comes from one register that synthesis merged from the spine's reset
  stage and the four partitions' reset registers, so it cannot lie in every band; ``rsp_valid`` feeds
  the write enables of a response buffer's six slots, 270 bits each, which the budget's 150 ps does not
  allow for; the spine-side inputs arrive early at FF by the same clock offset as the flat hold misses;
  the receive inputs are 8.1 ps early (P15: the clock buffer did not help); ``u_ch1/req_addr[6]``.

Run times at 9 threads: synthesis 63 s, floorplan 60 s, global placement 252 s, repair and detailed
placement 138 s, clock tree 377 s, global route 572 s, detailed route 4,422 s, ECO 138 s, final report
313 s and GDS 20 s.
