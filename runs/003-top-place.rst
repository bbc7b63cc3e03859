Run 003: top level placed from the partition's views
====================================================

.. image:: images/top_place.png
   :width: 100%

The top was synthesized with ``ssc_channel`` as a black box from the views of run 002 (abstract LEF, and
Liberty at SS, TT and FF, each written in its own session), floorplanned and placed at SS with 5%
derates. ``u_ch0`` and ``u_ch1`` sit north of the spine in MX and ``u_ch2`` and ``u_ch3`` south of it in
R0, with 5.184 um plain channels between each pair. The die is 358.560 um by 233.280 um. The spine strip
is 95.04 um tall, set by its wiring: 2,212 bus wires at 24.1 wires per um need 91.8 um, where its cells
alone would need 45.5 um.

.. code-block:: text

   Report: 45721 top cells (15619 registers and clock gates), 8634.4 um2, and 3714 taps
   worst slack max 94.3
   tns max 0.0
   worst slack min 32.6
   u_request_xbar/g_data[1].data_q[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  923.7  829.4   94.3 (MET)

The worst path runs from ``u_fab2``'s head address through the request crossbar's channel decode and
grant, with fanouts of 24 to 51, to the data register beside ``u_ch1``'s pins, with 94.3 ps to spare.

The spine is far above its estimate. Its first synthesis gave 39,837 cells against the plan's 15,000
(the design review already expected about 25,000 as placed), and the top places 45,721 cells of its own:

==========================  ==========  ==========
Unit                        Estimate    Synthesis
==========================  ==========  ==========
four fabric ports           7,000       16,080
request crossbar            3,500       5,436
response crossbar           6,000       17,444
ring hub                    1,000       786
==========================  ==========  ==========

The buffers themselves set the count. The response crossbar holds 24 entries of 268 bits (6,432 flops)
because each channel's loop needs six entries (P1 in the review table), and each fabric port holds a
two-entry request buffer and a four-entry response buffer (1,648 flops). The planned size of the top is
therefore about 46,000 cells as placed, and the reason is recorded here.

The partition views have no clock tree and estimated wire parasitics, so these figures are estimates.
Not run: clock trees, the top's tree balanced to the partitions' registers (R7), routing, IR drop and
flat timing.
