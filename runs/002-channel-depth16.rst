Run 002: channel partition at ``QUEUE_DEPTH`` 16, placed
========================================================

.. image:: images/channel_qd16_place.png
   :width: 100%

The channel was synthesized, floorplanned and placed at ``QUEUE_DEPTH`` 16 with scan flops swapped in,
at SS with 5% derates, 10% on the macros and 30 ps of setup uncertainty. Synthesis gave 23,570 cells and
placement with repair 23,956. The die is 175.392 um by 60.48 um with a starting utilization of 53.9%,
and placement ends at 54.7%. There is no setup violation:

.. code-block:: text

   Cells: 23956
     (partition)        1443
     u_trainer         10915
     u_response         3522
     u_scheduler        3337
   Cells LVT: 8456 (35.3%)   RVT: 13404 (56.0%)   SLVT: 2096 (8.7%)
   wns max 0.0
   tns max 0.0
   wns min -14.6
   phy_cmd_valid (output)      240.00  148.01   91.99 (MET)

The worst setup endpoints are the PHY transmit outputs, with 92 ps to spare against their budget. Hold
at FF with ideal clocks misses by 14.6 ps on the receive inputs, as the design review (R9) expects. They
are repaired after the clock tree, which this run did not build.

The placed count stays about 2,000 cells above the plan's 22,000 at the lowest accepted depth, so the
depth cannot bring the partition to its planned size. The training engine is the main cause: 10,915
cells against its estimate of 5,000, most of them the 128 lanes' window registers and their load
enables. Clocking each lane's registers through its own gate removed about 2,800 cells, but slowed the
RTL simulation 2.7 times (1,360 gated clocks over four channels), so it was not kept. The width of
175.392 um also gives an aspect ratio of 2.9:1 against the requirement's "about 2.5:1".

Not run: clock tree, routing, and the sign-off timing of this database.
