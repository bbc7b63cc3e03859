Run 006: top level routed to GDS
================================

.. image:: images/top_final.png
   :width: 100%

The top was taken from synthesis to GDS for the first time. To start before the channel was routed,
it was synthesized, placed, given its clock tree and routed against views of run 005's clock-tree
database (``make views top-synth top-floorplan top-place top-cts top-route VIEWS_STAGE=4_cts`` at 7
threads). The final stage and the GDS merge then ran with the views and GDS of run 008's final
channel, by the flow's own ``do-6_1_fill do-6_report do-gds`` steps, because the project's stamp for
``top-final`` follows the views stage and would have rebuilt the top. The picture shows the final
database, with the spine strip across the middle and the four partitions as abstracts.

Clock tree
----------

``core_clk`` is rooted at the centre of the spine and traced from its port. The tree builder put the
56 spine clock gates and the four partitions' ``core_clk`` pins on one macro tree (60 sinks), and the
1,055 free spine registers on another, and balanced their latency with chains of delay buffers.

.. code-block:: text

   Clock core_clk
     522.8 source latency u_request_xbar/g_data[1].data_q[174]$_DFF_P_/CLK ^
    -210.8 target latency u_ch1/core_clk ^
     320.0 setup skew
   [INFO RSZ-0046] Found 13240 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1482 hold buffers.

The spine's registers are clocked from 211.9 ps to 529.8 ps at SS. The latest are the response
crossbar's buffer slots, 24 gated groups of 256 registers, whose gates sit on the macro tree. The
partitions' ``core_clk`` pins are reached at 210.8 ps, and the clock-tree view that the top was built
with puts their registers 197.7 ps later, so the partitions' registers see the edge at about 409 ps,
in the middle of the spine's spread rather than with it (review item R7 is not met).

Routing
-------

Global routing needed four extra iterations and then had no overflow: 39.6% of M2, 26.3% of M3, 52.1%
of M4, 11.9% of M5, 51.0% of M6 and 0.4% of M7, with 1,175,450 um of wire. Its repair added 1,855
hold buffers and took 27 minutes. Detailed routing went from 28,975 violations to none in eight
iterations and took 1 hour 55 minutes at 7 threads, with 29.4 GB of peak memory.

Results
-------

=============================  ==================================================================
Item                           Result
=============================  ==================================================================
Top's own cells, final         63,460 (10,825 um2), of which 1,284 clock tree and delay buffers
Die                            358.56 um by 233.28 um
Setup at SS after the tree     -47.5 ps at the core reset synchronizer (an SDC fault, since fixed)
Hold at FF after the tree      -11.5 ps
Routing                        no overflow, no detailed routing violation
=============================  ==================================================================

Sign-off and flat timing
------------------------

``signoff run signoff/ssc_top.toml`` at commit 7a2ecf7 took 48 minutes at 8 jobs, most of it in DRC,
which ran on 173 of the die's 864 windows. It passed 19 checks, among them DRC, LVS, gatesim from every
start, equivalence, RTL, bench, coverage and mutants, and failed 11:

.. code-block:: text

   fail setup/func/SS: -0.062319 ns, u_response_xbar/g_buffer[3].read_slot[1]$_SDFFE_PN0P_/QN to
        u_response_xbar/g_centre_data[2].data_q[177]$_DFF_P_/D; 93 of 33588 endpoints miss
   fail hold/func/SS: -0.036904 ns, scan_in[34] to u_request_xbar/g_data[1].data_q[136]$_DFF_P_/SI
   fail port_skew/func/SS/core_clk: 0.070093 ns (at most 0.05); 259 of 3531 port registers over
   fail SS: 32 of 67291 loaded nets have no or partial parasitics: net15100, scan_out[39]_port, ...
   error run: the parasitics do not fit the layout (instance scan_out\[39\]_port_buffer:A not found)
   fail shorts: 4 shorts: VSS to the obstruction of u_ch0 on M2 at 88.983 164.165 um, ...

The rest are the receive resets' crossing entry (written since), the abstract that changed under the
top (P10), ``test_mode`` unbuffered at this level, the channel's own failing run, and the record.

``make flat-timing`` read this layout's netlist and SPEF with run 008's for each partition copy, one
corner a session, in about three minutes each. Its first version left out the partitions' own
crossing exceptions and reported hold down to -163 ps on the Gray pointer synchronizers, and now
restates them. The result, in ps:

=======  =========  ========  =========  ==========
Corner   Setup WNS  TNS       Hold WNS   Hold TNS
=======  =========  ========  =========  ==========
SS       -62.3      -6,897.7  -31.7      -377.9
FF       177.0      0.0       -21.4      -304.5
=======  =========  ========  =========  ==========

At SS, 316 failing setup endpoints lie in the partitions on paths from the spine (75 to 82 a copy)
and 22 inside the spine, against the 93 endpoints that the top's sign-off run finds with the
partition's views. Hold
fails on 49 paths from ``u_ch1`` into the spine at SS, and at FF on 23 inside the spine, 22 from
``u_ch1`` and 15 into ``u_ch0``.

Run times: synthesis 92 s, floorplan 96 s, global placement 397 s, repair and detailed placement
148 s, clock tree 475 s, global route 2,162 s, detailed route 7,331 s and filler 20 s, at 7 threads
while other runs shared the machine.

``make scan-shift-top`` traced and shifted the eight spine chains of this placement (15,563 flops,
lengths 2,198 to 2,199 on core_clk and 172 on ring_clk) and passed.

Not met here: the top was not built from the final channel views (the sign-off run's macro check finds
the abstract's obstructions changed), and ``test_mode`` was not buffered at this level yet.
