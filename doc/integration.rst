Spreadwing-SSC integration notes
================================

Spreadwing-SSC (``ssc_top``) is a hard block of about 359 um by 233 um in ASAP7. It contains four
identical channel partitions (``ssc_channel``) and the spine, the flat logic that joins them to four
fabric ports and the configuration ring. The ports are described in the interface description, and
their behaviour in the specification.

Floorplan
---------

The partitions sit in two rows with the spine between them. ``u_ch2`` and ``u_ch3`` are south of the
spine in R0, and ``u_ch0`` and ``u_ch1`` are north of it in MX, so each pair is mirrored about the spine
and every PHY edge faces the north or south die edge. Between the two partitions of each row there is a
plain channel that holds no cells and no rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Origin (um)
     - Size (um)
     - Notes
   * - Die
     - 0, 0
     - 358.560 x 233.280
     - core inset 1.296 in x and 1.08 in y
   * - ``u_ch2``, ``u_ch3``
     - 1.296, 8.640 and 181.872, 8.640
     - 175.392 x 60.480 each
     - R0, PHY edge south
   * - Spine strip
     - 1.296, 69.120
     - 355.968 x 95.040
     - all spine logic and its buses
   * - ``u_ch0``, ``u_ch1``
     - 1.296, 164.160 and 181.872, 164.160
     - 175.392 x 60.480 each
     - MX, PHY edge north
   * - Channels
     - 176.688, 8.640 and 176.688, 164.160
     - 5.184 x 60.480 each
     - no cells
   * - PHY buffer strips
     - 1.296, 1.080 and 1.296, 224.640
     - 355.968 x 7.560 each
     - 28 rows for the PHY port buffers

The die is derived from the partition's abstract, not set by hand, so it follows the partition when the
partition changes. The derivation is as follows:

* Each partition origin lies on an 8.64 um grid in y and a 0.432 um grid in x. These are the common
  steps of the rows (0.27 um), the sites (0.054 um) and the M2 to M6 tracks, so a mirrored copy keeps
  its pins on the top's tracks. The partition height is a multiple of 8.64 um for the same reason.
* The PHY buffer strip needs eight rows (2.16 um) above the core inset. The first grid line above that
  is 8.64 um, which gives each strip 28 rows.
* The channel is the smallest multiple of 0.432 um that is at least 5 um, which is 5.184 um.
* The spine height is set by its wiring. At the middle of the spine, two fabric ports' requests
  (286 bits each) cross in each direction, and four response buses (267 bits each) run between the
  channel buffers, the centre registers and the ports, which makes 2,212 wires. M4 and M6 at 70% use
  carry 24.1 wires per um, after the M6 tracks under the spine's own power straps are taken out. That
  needs 91.8 um, which rounds up to 95.04 um on the grid. The spine's cells alone would need 45.5 um at
  50% utilization.

The spine synthesizes to 39,833 cells, of which 15,563 are flops (8,101 um2 with scan flops), well
above the plan's first estimate of 15,000 cells. The buffers of the fabric ports and the six-entry
response buffers account for most of the flops. The wiring, not the cell area, sets the strip.

Pins
----

Every PHY port is placed on the die edge straight out from the partition pin that it feeds, on M5, so
its wire crosses only the PHY buffer strip. The fabric, ring and scan ports are spread down the spine's
height on M4, in the order below from north to south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - North
     - ``phy0_*`` over ``u_ch0``, ``core_clk`` at x = 179.280 um, ``phy1_*`` over ``u_ch1``
     - M5
   * - South
     - ``phy2_*`` under ``u_ch2``, ``phy3_*`` under ``u_ch3``
     - M5
   * - West
     - scan chains 0 to 7 and 32 to 35, ``fab0_*``, then ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``test_mode``, ``ring_cmd_*``, ``ring_rsp_*``, then ``fab1_*``, scan chains 16 to 23
     - M4
   * - East
     - scan chains 8 to 15 and 36 to 39, ``fab2_*``, ``fab3_*``, scan chains 24 to 31
     - M4

Within a fabric port the control and address bits come first, then the request and response data bits
interleaved by bit number, then the response tag and handshake. The west edge holds 1,235 pins at a
step of 0.077 um and the east edge 1,150 at 0.083 um, so your fabric wiring must arrive on M4 at the
same pitch or be fanned out before the edge.

Clocks
------

``core_clk`` enters on the north edge over the channel between ``u_ch0`` and ``u_ch1``. Its trunk runs
down that channel to a root buffer at the centre of the spine (179.3 um, 116.6 um), from which the tree
is built. The tree is balanced to the registers inside the partitions, not to their clock pins. The
partition's Liberty view gives the insertion delay of its own tree on its ``core_clk`` pin
(``max_clock_tree_path``), and the tree builder treats the pin as a sink that is that much later. Each
partition's ``core_clk`` pin is therefore reached earlier than the spine's registers by the partition's
insertion delay, and the spine's and the partitions' registers see the same edge. This is what keeps
PHY transmit setup and the hold of the spine-to-partition paths inside their budgets. Flat timing of
both levels (``make flat-timing``) shows how well it holds, and the status below gives its result.

``ring_clk`` enters on the west edge and has a tree of its own to the ring hub and the four partitions.
Each ``phyN_rx_clk`` enters directly over its partition's ``phy_rx_clk`` pin and drives it through one
port buffer, because the receive clock has no register at the top level.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Relation
   * - ``core_clk``
     - 1.0 ns
     - north, centre
     - main clock
   * - ``ring_clk``
     - 4.0 ns
     - west
     - asynchronous
   * - ``phy0_rx_clk`` to ``phy3_rx_clk``
     - 1.0 ns
     - north (0, 1), south (2, 3)
     - asynchronous to every other clock

In scan shift every clock runs at 10 ns.

Port timing
-----------

The budgets below are what the block assumes of your chip. An input delay is the time after the clock
edge at which the input is stable, and an output delay is the time your side needs before the next edge.
Both count from the mean arrival of the clock at the block's registers, except PHY read data, which
counts from the ``phyN_rx_clk`` pin. Every minimum delay is 0 ps. Inputs are assumed to be driven by a
``BUFx2_ASAP7_75t_L`` and outputs to drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum input and output delay
   * - ``phyN_cmd_*``, ``phyN_wr_data``, ``phyN_sb_*``
     - ``core_clk``
     - 650 ps
   * - ``phyN_rd_*``
     - ``phyN_rx_clk`` pin
     - 650 ps
   * - ``fabN_*``
     - ``core_clk``
     - 450 ps
   * - ``ring_cmd_*``, ``ring_rsp_*``
     - ``ring_clk``
     - 1.6 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - the chain's clock, ``core_clk`` for the controls
     - 500 ps
   * - ``core_rst_n``, ``ring_rst_n``, ``phyN_rx_rst_n``
     - none
     - asynchronous, at most 1 ns to the synchronizers

In scan shift every port has 5 ns, against the same clocks at 10 ns.

Power
-----

The block has one supply, VDD, and one ground, VSS, with its pins on M9. The grid has five levels:

* M1 and M2 rails on every row of the spine and the PHY buffer strips;
* M5 and M6 straps at 5.4 um over the same area, as inside the partitions;
* M7 straps (0.544 um) in pairs every 10.8 um across the whole die, which also cross the partitions and
  connect to their M6 supply pins through V6 vias;
* M8 and M9 straps (1.6 um), one strap of each rail every 40 um in each direction, the two rails 20 um
  apart.

The block assumes a power bump array with a pitch of 40 um for each rail, the VSS grid offset by 20 um
in x and y from the VDD grid. A bump of a rail sits where an M9 strap of that rail crosses an M8 strap
of the same rail, so the straps line up with your bumps without any offset. ``make top-bumps`` writes
the feed points of these bumps (54 per rail on the die above) as three points on the M9 strap under each
bump, 6 um apart, for the sign-off configuration's power sources.

Static IR drop is budgeted at 1.4% of the supply at the top level and 0.6% inside each partition, 2% in
all, at the workload's power with 1.5 mW per register file macro.

Resets
------

Every flop has a synchronous reset or none, so the clocks must run while a reset is low. Hold each reset
low for at least four cycles of every clock that samples it, which covers the two synchronizer stages,
the distribution register and the partition's input register. ``core_rst_n`` and ``ring_rst_n`` are
synchronized once in the spine and distributed through registers of equal depth, so the spine and all
four partitions leave reset in the same cycle. ``phyN_rx_rst_n`` goes straight to partition N, which
synchronizes it to both its receive clock and ``core_clk``. The resets can be applied in any order and
each can be applied alone. What each does, and when each port accepts again, is given in the
specification's section on clocks, resets and modes and in the interface description's table of first
acceptances. Use the ready signals rather than counting cycles.

Scan
----

There are 40 chains, each on one clock. In shift you hold ``test_mode`` and ``scan_en`` at 1, keep
every reset high and run every clock at 10 ns. Every chain starts and ends at a top-level port.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
   * - 8N to 8N+5
     - partition ``u_chN``
     - ``core_clk``
   * - 8N+6
     - partition ``u_chN``
     - ``phyN_rx_clk``
   * - 8N+7
     - partition ``u_chN``
     - ``ring_clk``
   * - 32 to 38
     - spine, stitched by location
     - ``core_clk``
   * - 39
     - spine
     - ``ring_clk``

Flops are SDFH scan flops, whose only output is QN, so data inverts at every stage and your patterns
must allow for it.

What you provide
----------------

* The four PHYs along the north and south die edges, with their pins facing the ``phyN_*`` pins listed
  above.
* ``core_clk`` at the north pin, ``ring_clk`` at the west pin, and each PHY's returned clock at its
  ``phyN_rx_clk`` pin.
* The power bump array above, or a grid that matches it.
* Port timing within the budgets above, with drivers no weaker than ``BUFx2_ASAP7_75t_L``.
* Test control that holds ``test_mode`` and ``scan_en`` low in operation.

Status
------

The block has been routed to GDS once (top run 006, with the partition of run 008), and the
sign-off command has been run on both levels. It is not signed off, and the open items are listed in
the repository's ``signoff/pending``. The figures that matter most for integration are below, at SS
for setup and at the corner named for hold.

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - Top-level cells, without partitions, taps and fillers
     - 63,460 (10,825 um2)
   * - Worst setup slack, top level with the partition's views
     - -62.3 ps, inside the response crossbar
   * - Worst hold slack, top level with the partition's views
     - -36.9 ps at SS, on spine scan inputs
   * - Worst setup slack, flat
     - -62.3 ps
   * - Worst hold slack, flat
     - -31.7 ps at SS, -21.4 ps at FF
   * - Partition setup, at its own level
     - -51.6 ps on the receive capture registers
   * - Partition static IR drop
     - 1.47% against its 0.6% budget

The partitions' registers are not yet balanced with the spine's. After the clock tree of run 006, the
tree reaches each partition's ``core_clk`` pin at 210.8 ps and the spine's registers from 211.9 ps to 529.8 ps, so the partitions'
registers, about 200 ps inside, fall in the middle of the spine's spread. Until that and the items
in ``signoff/pending`` are closed, treat the block's timing as preliminary.
