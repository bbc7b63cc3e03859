Run 009: channel at 2.52:1 with a designed grid and clock trees
===============================================================

.. image:: images/channel_r009.png
   :width: 100%

Run 009 rebuilt the channel from synthesis at commit 0307ccf's flow on the frozen RTL, with the new
outline, supply grid, clock trees and budgets that the floorplan document derives:

* outline 163.296 um by 64.8 um (2.52:1, 10,582 um2, 54.0% starting utilization), height on the
  2.16 um step, width pinned;
* M5 and M6 supply straps at 2.7 um instead of 5.4 um;
* register sinks clustered by at most 16 within 30 um, and the receive capture registers on a tree of
  their own (gate at the ``phy_rx_clk`` pin, one BUFx16f, eight BUFx12f leaves of 32 registers);
* hold repair with the LVT and SLVT hold buffers alone, and scan chains that keep each clock net's
  registers together;
* scan port budgets of 650 ps and shift budgets of 5,200 ps, derived from the top's port budgets;
* the routed-database ECO stage (threshold swaps only) in the route stage.

The tree stage was tried three times on the same placement before the run was routed. The numbers
below are the tree stage's own repair counts:

==============================================  ==========  ====================================
Tree stage                                      Hold cells  Note
==============================================  ==========  ====================================
gates moved to their registers, L/SL hold only  10,254      2,986 on scan links, capture inputs
                                                            took eleven BUFx2 each
chains grouped by clock net                     8,311       1,258 on scan links
hold buffers (HB*xp67) alone, no BUFx2          3,639       kept
==============================================  ==========  ====================================

Moving each clock gate to the middle of its registers before the tree changed nothing measurable (the
same skew to 0.1 ps in a side trial), and ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132), so
neither is a part of the fix. The first routed database showed that the capture tree had named each
leaf buffer and its net alike, which the sign-off command's netlist reader rejects, and an ECO that
wrote back its extracted database had dropped the router's patches (8,181 M2 minimum-area faults). The
ECO now plans on extracted parasitics and applies its list to the routed database as it was, and it
renames such nets. The final database is the router's with the eight capture nets renamed.

Results
-------

Global routing used 46.9% of M2, 43.1% of M3, 27.1% of M4, 11.6% of M5 and 15.3% of M6 with no
overflow. Detailed routing went from 7,153 violations to none in six iterations (7,153, 1,177, 848, 30,
5, 0) and took 63 minutes at 8 threads, with 192,217 um of wire. The ECO found setup +5.7 ps and hold
+8.0 ps at the extracted wires and made no swap.

``make channel-clock-report``, on the final database with the flow's SPEF:

==============  =======================  =======================  ============
Clock, corner   Run 008 mean (range)     Run 009 mean (range)     Spread 009
==============  =======================  =======================  ============
core_clk, SS    223.4 (198.4 to 268.4)   226.7 (204.3 to 262.8)   36.1 ps
core_clk, FF    135.6 (116.6 to 170.2)   137.9 (119.9 to 171.6)   33.7 ps
phy_rx_clk, SS  162.5 (151.5 to 179.4)   112.1 (56.2 to 121.0)    55.9 ps
phy_rx_clk, FF  98.4 (88.1 to 114.3)     66.8 (33.4 to 75.0)      33.5 ps
ring_clk, SS    99.2 (95.6 to 101.4)     87.3 (85.6 to 89.8)      2.5 ps
hold cells      5,274                    3,801
==============  =======================  =======================  ============

The receive clock's range starts at the 16 receive registers outside the capture tree (pointers,
reset synchronizer and ``capture_valid``) at 56 ps. The capture registers lie between 106.8 and 121.0 ps
at SS and between 60.3 and 75.0 ps at FF.

The whole sign-off run (signoff 1.6d, ``-j 3``, 26 minutes, figures recorded in ``runs/signoff.csv``)
passes 23 checks, among them DRC, LVS, routing, parasitics, crossings, equivalence, gatesim 20 of 20,
bench, coverage, mutants (29 of 30) and power (68.45 mW at TT). The checks that run 008 failed:

==============  ==================================  ==============================================
Check           Run 008                             Run 009
==============  ==================================  ==============================================
slack           -51.6 ps at SS, 160 receive inputs  setup +5.7 ps at SS (``phy_rd_data[139]``),
                                                    hold +8.0 ps at FF
ir              1.47% VDD, 1.33% VSS                0.574% VDD, 0.541% VSS (limit 0.6%)
electrical      test_mode 320.15 ps at SS           pass, worst 255.9 ps
clocks (slew)   118.4 ps at TT, 171 pins            112.1 ps at TT, 41 pins (open)
==============  ==================================  ==============================================

.. code-block:: text

   drop/VDD pass 0.57429 % (at most 0.6), 4.02 mV at u_read_fifo/u_slice1/u_macro (62.392, 33.36)
   drop/VSS pass 0.54143 % (at most 0.6), 3.79 mV at u_write_queue/u_slice3/u_macro (132.224, 33.36)
   setup/func/SS pass 0.005696 ns (at least 0), phy_rd_data[139] to u_read_fifo/capture_data[139]$_DFF_P_/D
   hold/func/FF pass 0.007955 ns (at least 0), u_scheduler/pick_line[4]$_DFF_P_/QN to u_write_queue/u_slice1/u_macro/raddr_in[4]
   slew/func/TT fail 112.14 ps (at most 60), u_ring_node/cfg_seed[28]$_SDFFE_PN0P_/CLK; 41 of 5350 pins over
   port_skew/func/SS/phy_rx_clk fail 0.055654 ns (at most 0.05), u_read_fifo/capture_valid$_SDFF_PN0_/CLK at 0.05648, mean 0.1121; 1 of 258 port registers over

Still open
----------

* Clock slew, 41 pins over 60 ps at TT. Each of them sits on a leaf net that the tree step also hangs
  two register-file clock pins on (25 fF each), for example ``clkbuf_leaf_48_core_clk_regs`` with 16
  registers and ``u_write_queue/u_slice1/u_macro``. The fix is a leaf buffer of its own for each
  register file's clock pins; it needs a new tree.
* ``capture_valid`` registers ``phy_rd_valid`` at the PHY edge but sits on the receive register tree at
  56 ps, 55.7 ps ahead of the capture tree's mean at SS (limit 50 ps). It belongs on the capture tree.
* The aspect ratio goal cannot be judged as the lock writes it (review item F1).
* The receive setup margin at SS is 5.7 ps, so the receive hold cells leave little in hand.

Run times at 8 threads: synthesis 92 s, floorplan 96 s, global placement about 6 minutes, clock tree
99 s, global route 179 s, detailed route 3,803 s, ECO under 4 minutes, final report and GDS 4 minutes.
