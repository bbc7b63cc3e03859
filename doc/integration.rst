Spreadwing-SSC integration notes
================================

Spreadwing-SSC (``ssc_top``) is a hard block in ASAP7 at 1.0 GHz. It contains four copies of the channel
partition ``ssc_channel``, each driving one PHY, and the spine, the flat logic that joins them to four
fabric ports and the configuration ring. You place it as one macro, with its PHY edges facing the four
PHYs and its fabric edges facing the accelerator fabric. The ports and their behaviour are in the
interface description, and the position, layer, clock and budget of every pin are in the pin plan, which
``make pin-plan`` writes from the final databases.

Figures below name the run that measured them. The partition of run 022 and the top of run 023, which
was built from run 022's final views, are the last ones through the sign-off command; neither is
signed off (see the README). Run 022 repeats the partition's flow with the scan stitch of commit
f67f4f4, and run 023 adds own clock leaves for far registers, the fanout limit kept through the tree
stage and global routing, and a buffer beside each read data partition pin. Run 024 is run 023 with a
routed ECO against the port budgets that swaps the threshold voltage of 1,343 cells and changes no
wire; where a figure below names run 023, it was not measured again on run 024 unless said. The outline
and the die are those of runs 009 and 010. The tables give the figures of runs 014 and 015 beside those of runs 022 and
023, and the run records hold the others.

Runs 027 to 030 are the newest. Run 027 rebuilt the partition by the same flow on a new machine (setup
+0.85 ps at SS, against +7.7 ps in run 022). Run 028 built the top from its views with the budget ECO's
register pass, and run 029 is run 028 with that pass corrected. Run 030 is run 029's routed database
with the budget ECO of commit 97a0eb5: the registers of the top's own near-missing paths are swapped,
and the read data buffers beside the partition pins are SLVT. Runs 027 and 030 are what today's
``make`` builds. Their sign-off runs meet every timing item (top setup +0.14 ps at SS, hold +1.0 ps at
FF), and flat timing is clean in every mode. They are not signed off: the open items of runs 022 to
024 remain (F1, the drop analysis's ``tool:`` row, the budget check). Where a figure below names run
029 or 030, it comes from that run's sign-off run, flat timing or budget check.

Runs 031 and 032 rebuilt both levels from an empty build folder on a new machine, by the same flow
(commit 252626c). The partition of run 031 gives SIGNOFF OPEN on F1 alone (setup +0.10 ps at SS, hold
+10.2 ps at FF, drop 0.574% and 0.542%, 68.65 mW). The top of run 032 meets setup (+3.0 ps at SS) and
hold (+2.3 ps at FF) but fails the ring clock's slew at TT (63.39 ps on 9 ring hub registers against 60
ps); flat timing misses by 0.5 ps at one receive capture register of ``u_ch3``, inside the partition's
own +0.1 ps; the budget check fails with 12 failures. The block draws 316.87 mW at TT, and ``make
top-ir-spread`` gives 0.772% and 0.610%. Their records (runs 031 and 032) hold the detail; figures
below that name older runs were not all measured again.

Run 034 is run 032's placement with the balanced spine tree and the crowded leaf split, on run 031's
views: clock slew 42.2 ps at TT, port skew 28.0 ps, setup +4.4 ps at SS and hold +5.1 ps at FF, 316.83 mW,
``make top-ir-spread`` 0.775% and 0.614%; flat timing with run 031 misses by 1.4 and 0.5 ps on two
endpoints at SS. Run 035 is run 031's placement with the receive hold trim: SIGNOFF OPEN on F1 alone,
setup +22.8 ps at SS, hold +7.7 ps at FF, 68.64 mW; its views have run 031's LEF. No top has been built
on run 035's views yet; a trial flat timing of run 035 inside run 034's top is clean in every mode.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final databases into ``build/handoff``, one
folder per level, and lists each file with its size. It stops when a view is missing or empty, and when
the partition's views were not written from the same final database as its layout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``NAME.gds``, ``NAME.odb``, ``NAME.v``
     - the final layout, database and netlist as the flow wrote them. The top's GDS contains the
       partition's. The register files have no layout in the kit, so their cells are empty.
   * - ``NAME.lef``
     - the abstract. It obstructs M1 to M6 over the whole partition, and M1 to M9 over the whole top.
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - the timing model at SS, TT and FF, each written in a session of its own with the built clock
       tree propagated and without the SDC's input driver. The top's model reads each partition through
       the partition's model of the same corner.
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics extracted from the final database with the kit's rules, as the flow's final report
       does. The kit's rules hold a single model, so the three files carry the same values.
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the constraints of each mode, read against the final layout and written out with the reference
       register of every budget resolved, so that they need only the netlist.

For runs 014 and 015, ``make handoff`` wrote every view of both levels, 24 files in all.

The register file's model is typical only and is derated by 10% at every corner, so every figure that
passes through a register file is an estimate. On run 006 the top's SPEF named the nets and pins around
the spine's scan port buffers differently from the database (review item P11), and ``make handoff``
reports how many. Run 010 names those buffers without brackets, and its sign-off finds parasitics on
every one of the top's 56,364 loaded nets.

Placing the block
-----------------

The block is characterized in R0, in which the PHYs of channels 0 and 1 lie along the north edge and
those of channels 2 and 3 along the south edge, and the fabric ports ``fab0`` and ``fab1`` enter on the
west edge and ``fab2`` and ``fab3`` on the east edge. Its abstract obstructs every routing layer, so you
cannot route over it. Signals use M2 to M7 inside it, and power M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Runs 014 and 015
     - Runs 022 and 023
   * - Die of ``ssc_top``
     - 334.368 um by 233.280 um (run 015)
     - 334.368 um by 233.280 um (run 023)
   * - Partition outline
     - 163.296 um by 64.800 um (run 014)
     - 163.296 um by 64.800 um (run 022)
   * - Pins on the west and east edges
     - 1,235 and 1,150 on M4, on a step of 0.096 um (0.048 um at the least) (runs 010 to 015)
     - unchanged (run 023, ``make pin-plan``)

The fabric, ring, scan and test ports lie down the spine's height on M4, and your fabric wiring must
arrive on M4 at their step or be fanned out before the edge. Every PHY port lies on M5 on the north or
south edge, straight out from the partition pin that it feeds.

Partitions inside the block
---------------------------

The four copies of ``ssc_channel`` are instantiated without parameter overrides. The south pair is placed
in R0 and the north pair in MX, so each pair is mirrored about the spine and every PHY edge faces the
die edge. MX mirrors y only, so a pin keeps its x coordinate, and slice 0 of every copy is at its west end.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Instance
     - Orientation
     - Origin, run 006
     - Origin, run 010
   * - ``u_ch0``
     - MX
     - 1.296 um, 164.160 um
     - 1.296 um, 164.160 um
   * - ``u_ch1``
     - MX
     - 181.872 um, 164.160 um
     - 169.776 um, 164.160 um
   * - ``u_ch2``
     - R0
     - 1.296 um, 8.640 um
     - 1.296 um, 4.320 um
   * - ``u_ch3``
     - R0
     - 181.872 um, 8.640 um
     - 169.776 um, 4.320 um

The origin is the lower left corner of the copy's outline. In run 010 the spine between the two rows of
partitions is 95.04 um high. The pin plan checks every copy's pins against the partition's database,
moved by its orientation. The sizes of the partition and the spine are derived in the specification's
section on floorplan and sizes.

Keep-outs and halos
~~~~~~~~~~~~~~~~~~~

* The plain channel between the two partitions of each row holds no cells and no rows. It is 5.184 um
  wide (runs 006 and 010), the smallest multiple of 0.432 um that is at least 5 um, and ``core_clk``
  runs down the northern one. Rows stop 3 um short of the west and east sides of every partition.
* From run 013 on, the top's rows stop one row (0.27 um) short of each partition's long edges. In run
  010 they ran up to the spine edge, and a VSS rail on M2 overlapped the abstract's obstruction by 5 nm
  at the middle of every copy's spine edge (four shorts, review item P10).
* From run 015 on, a band 10.26 um deep along each partition's spine edge holds that partition's
  boundary registers in the spine (the request crossbar's output registers, the response buffer slots
  and the credit registers), fenced through global placement, one fence per 64-bit slice. The spine's
  other cells stay out of the bands until legalization.
* The partition's abstract obstructs M1 to M6 over its outline, so the top routes over a partition only
  on M7, and its power reaches the partition on M7 to M9.
* A strip along the north and the south die edge holds the top's PHY port buffers. It is 12 rows deep
  in run 010, against 28 rows (7.56 um) in run 006.
* Inside the partition every register file has a 2 um halo in which the rows are cut, and exclusive
  fences along the spine edge and the PHY edge hold the boundary registers, as the floorplan description
  gives.

Pin order
~~~~~~~~~

Data crosses the partition along its short dimension, so every 256-bit bus is cut into four 64-bit
slices and each slice owns one column of the partition. On the spine edge, slice k of ``req_data`` and
``rsp_data`` takes one stretch of the edge, bit by bit in turn. On the PHY edge, slice k of
``phy_wr_data`` and ``phy_rd_data`` takes the stretch straight across from it, and the slice's write-queue and
read-return register files stand between the two. A request's write data therefore runs straight from
the spine to the PHY, and read data straight back. Slices 0 and 1 lie west of the control pins and
slices 2 and 3 east of them, with ``core_clk`` and ``phy_rx_clk`` in the middle of their edges. A read
lane (two bits, lane i on bits 2i and 2i+1) never straddles a slice.

At the top each PHY port lies straight out from its partition pin, so the PHY's lanes follow the same
slices. The fabric ports take the request and response data bits in turn as well, by bit number. The
pin plan lists every bus by 64-bit slice with its span along the edge, for the partition in R0 and in MX
and for the top.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 12 30 38

   * - Clock
     - Period
     - Entry
     - Relation
   * - ``core_clk``
     - 1.0 ns
     - north edge, over the channel between ``u_ch0`` and ``u_ch1``
     - main clock
   * - ``ring_clk``
     - 4.0 ns
     - west edge, among the ring ports
     - asynchronous
   * - ``phy0_rx_clk`` to ``phy3_rx_clk``
     - 1.0 ns
     - over each partition's ``phy_rx_clk`` pin, north for 0 and 1, south for 2 and 3
     - asynchronous to every other clock

In scan shift every clock runs at 10 ns. The pin plan gives each clock pin's coordinate.

``core_clk`` runs down the channel to a root buffer at the centre of the spine, from which the spine's
tree is built. The partitions' registers, not their clock pins, are balanced with the spine's registers.
Each partition's slow Liberty view gives its own insertion delay on its ``core_clk`` pin, the midpoint
of its clock tree paths (214.1 ps in the view of run 009). From run 010 on, the partitions' pins are
taken off the spine's tree, and the flow's script feeds each of them from the ``core_clk`` port through
two BUFx16f, timed to reach the pin at the spine registers' mean arrival at SS less that delay. In run
006 the pins were sinks of the spine's tree, and the balance was not met (review item P9). ``ring_clk``
has a tree of its own to the ring hub and the four partitions. No register at the top is on a
``phyN_rx_clk``. Up to run 013 each drove its partition's pin straight from the port; from run 015 a
BUFx12f beside the partition's pin drives it (review item P15). From run 009
on, the pin clocks the partition's receive capture registers through a tree of their own (a clock gate
beside the pin, one BUFx16f and eight BUFx12f leaves), and the 16 other receive registers,
``capture_valid`` among them, sit on the receive register tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Insertion delay at SS
     - Runs 014 and 015
     - Runs 022 and 023
   * - Partition, ``core_clk`` pin to registers
     - 229.8 ps mean, 205.8 ps to 266.1 ps, in the clock report (run 014)
     - 229.2 ps mean, 206.8 ps to 269.8 ps, in the clock report (run 022)
   * - Partition, ``phy_rx_clk`` pin to capture registers
     - 111.2 ps to 125.1 ps, 62.8 ps to 77.1 ps at FF; ``capture_valid`` on a branch of its own (run 014)
     - 115.1 ps to 127.6 ps, 65.7 ps to 78.7 ps at FF; ``capture_valid`` as in run 014 (run 022)
   * - Top, ``core_clk`` port to the partitions' pins
     - 191.5 ps at ``u_ch0`` to 213.5 ps at ``u_ch3``, against a feed target of 169.4 ps (run 015)
     - 191.8 ps at ``u_ch0`` to 213.6 ps at ``u_ch3``, against a feed target of 164.7 ps (run 023)
   * - Top, ``core_clk`` port to the spine's registers
     - 401.9 ps mean, 358.5 ps to 432.7 ps, in flat timing (run 015)
     - 397.8 ps mean, 362.9 ps to 432.3 ps, in flat timing (run 023)
   * - Top, ``core_clk`` port to the partitions' registers
     - 407.2 ps to 427.0 ps mean by copy, 383.3 ps to 463.2 ps, in flat timing (run 015)
     - 398.8 ps to 410.0 ps mean by copy, 376.5 ps to 450.5 ps, in flat timing (run 023)
   * - Top, ``core_clk`` and ``ring_clk`` in the top's Liberty view
     - not recorded for run 015
     - not recorded for run 023

The top of run 006 was built against a clock-tree view of the partition that gave 197.7 ps, so the
partitions' registers saw the edge at about 409 ps, in the middle of the spine's spread. In run 010 the
mean arrival at each copy's registers lies within 5 ps of the mean of all ``core_clk`` registers,
412.9 ps at SS. The feeds reach the pins late, but the view's midpoint is a little above the partitions'
own mean, which makes up for it. In run 015 the spine's mean at SS moved 16 ps later between its
placement estimate and the extracted database, and the spine sits 8.1 ps before the common mean of
410.1 ps while the copies sit 2.9 ps before to 17.0 ps after it. In run 019 the spine sits 5.3 ps
before the common mean of 402.1 ps and the copies 0.4 ps before to 7.3 ps after it; in run 023 the spine
sits 4.9 ps before the common mean of 402.7 ps and the copies 3.9 ps before to 7.3 ps after it. Your chip's ``core_clk`` tree must reach the block's port early by the
top's insertion delay, which its Liberty view gives, so that the block's registers and the PHY's capture
registers see the same edge.

Resets
------

Every flop has a synchronous reset or none, so the clocks must run while a reset is low. Each reset is
sampled as data by a two-flop synchronizer, so both its assertion and its release reach the logic at
least two edges late.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Reset
     - Synchronizers
     - Timing at the port
   * - ``core_rst_n``
     - one in the spine on ``core_clk``, then one register to each partition, which registers it once
       more, and two to the spine's own logic
     - 500 ps on ``core_clk``, 0 ps minimum
   * - ``ring_rst_n``
     - one in the spine on ``ring_clk``, distributed in the same way
     - 1,600 ps on ``ring_clk``, 0 ps minimum
   * - ``phyN_rx_rst_n``
     - none at the top; partition N has one on its receive clock and one on ``core_clk``
     - asynchronous, at most 1,000 ps to both synchronizers

So the spine and all four partitions leave a core or ring reset in the same cycle. Hold ``core_rst_n`` and
``ring_rst_n`` low for at least four cycles of their clock, which covers the two synchronizer stages, the
distribution register and the partition's input register. Hold ``phyN_rx_rst_n`` low for at least eight
cycles of ``core_clk`` and three of ``phyN_rx_clk``. Three cycles of each clock let the core side see
the reset before the receive side's write pointer returns to zero. The eight core cycles keep it low
until the PHY has taken the last read that the channel sends before it stops, which can be seven core
cycles after the pin falls (the 1,000 ps to the synchronizer, its two stages, the stop register, and the
pick, formatter and PHY command registers). The PHY then returns that read's line within 48 cycles of
its command, as for any read issued during the reset, or not at all, and the channel discards it. The
resets can be applied in any order and each alone. At power-up, assert every ``phyN_rx_rst_n`` as well
as ``core_rst_n``, because only a receive reset clears a channel's count of read lines owed by the PHY. Until then the channel's drain after a core reset may not
end, and the ring accepts no command. What each reset does, and when each port accepts again, is given
in the specification's section on clocks, resets and modes and in the interface description's table of
first acceptances. In scan shift every reset is held high.

Port budgets
------------

The budgets below are what the block assumes of your chip in the functional mode. An input delay is the
time after the clock edge at which the input is stable, and an output delay is the time that your side
needs before the next edge. Both count from the mean arrival of the clock at the block's registers,
except PHY read data, which counts from the ``phyN_rx_clk`` pin. Inputs are assumed to be driven by a
``BUFx2_ASAP7_75t_L`` and outputs to drive 5 fF. In scan shift every port has 5,000 ps and 0 ps against
clocks of 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 8 32

   * - Ports
     - Clock
     - Max
     - Min
     - Reason
   * - ``phyN_cmd_*``, ``phyN_wr_data``, ``phyN_sb_*``
     - ``core_clk``
     - 650 ps
     - 0 ps
     - the PHY's serializer and delay lines take the rest of the cycle
   * - ``phyN_rd_valid``, ``phyN_rd_data``
     - ``phyN_rx_clk`` pin
     - 650 ps
     - 0 ps
     - as above, on the returned clock
   * - ``fabN_*``
     - ``core_clk``
     - 450 ps
     - 0 ps
     - set by the specification
   * - ``ring_cmd_*``, ``ring_rsp_*``, ``ring_rst_n``
     - ``ring_clk``
     - 1,600 ps
     - 0 ps
     - set by the specification
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``core_rst_n``
     - the chain's clock, ``core_clk`` for the rest
     - 500 ps
     - 0 ps
     - half a core cycle, left to your test and reset logic
   * - ``phyN_rx_rst_n``
     - none
     - 1,000 ps
     - none
     - asynchronous, bounded to the partition's synchronizers

Inside the block, one set of partition budgets holds for all four copies in both orientations, because
the spine edge faces the spine and the PHY edge faces the TSV field in R0 and in MX alike. The spine
side has 250 ps each way late, and -30 ps early on the inputs and -50 ps on the outputs (from channel
run 038; 150 ps, -5 ps and -25 ps before), the PHY transmit outputs 730 ps (the top's 650 ps, its port buffer's 50 ps and
30 ps of clock skew), the receive inputs 670 ps and -10 ps from the ``phy_rx_clk`` pin, and the ring
1,000 ps. The scan ports of the core and receive chains have 650 ps each way, because the top's 500 ps
reaches them through a port buffer and up to 150 um of wire, and the ring chain's scan ports have the
ring budget. In scan shift every partition port has 5,200 ps as its maximum, the top's 5,000 ps and up to
200 ps for its port buffers and wires, and the functional mode's minimums. These scan budgets hold from run 009 on. Flat timing of runs 006
and 008 showed that the earlier ones, 150 ps at the scan ports and 5,000 ps in shift, missed by up to
651 ps and 294 ps. The floorplan description derives each budget in its section on port budgets.

``make budget-check`` on runs 022 and 024 measures, from flat timing, how far every partition pin lies
inside its budget at SS and FF; the floorplan description tables it by pin group and copy. The transmit
and scan output groups are within their budgets at every copy, and so, from run 023, are the receive
inputs, by 0.3 ps late and 5.8 ps early at worst, since the top buffers the read data beside the
partition pins as it buffers the returned clock (review item P15), and from run 024 the scan inputs.
Still outside in run 024: the spine-side inputs, up to 54.0 ps late at SS on every copy (72.7 ps in run
023) and 11.3 ps early at FF on ``u_ch0``; the response data, up to 34.1 ps late at SS (47.4 ps in run
023) and 24.8 ps earlier than their -25 ps minimum; and ``u_ch0/ring_rst_n``, 13.3 ps early at FF
(review items P16, P21 and P22). Flat timing of the same runs is clean: these are misses against the partition's contract, which a partition built to its budgets
alone could fail in this top, and they stand in ``signoff/pending``. On runs 027 and 029 the check fails with 16 failures
and 1,492 pin margins outside: the spine-side inputs are up to 18.5 ps late at SS (the register pass
moved their launching flops to SLVT) and 16.4 ps early at FF on ``u_ch0``, the response data up to
52.8 ps late and 15.2 ps early against -25 ps, ``u_ch1/scan_in[0]`` 7.3 ps late and
``u_ch3/phy_rd_data[230]`` 0.3 ps late, while ``u_ch0/ring_rst_n`` is within its budget. On runs 027 and
030 it fails with 15 failures and the same 1,492 pins. The receive inputs are now within their window
(3.0 ps late and 4.4 ps early margin at worst), since the read data buffers beside the pins are SLVT.
``u_ch3``'s spine-side inputs are up to 22.6 ps late, and the rest is as on run 029. On runs 031 and 032
it fails with 12 failures and 1,665 pins: the spine-side inputs are within their early budget in every
copy but up to 77.9 ps late at SS (``u_ch1``), the response data up to 54.6 ps late and 29.5 ps early,
and the receive inputs keep 3.5 ps late and 3.8 ps early at worst. On runs 031 and 034 it fails
with 14 failures and 1,577 pins: the spine-side inputs up to 61.9 ps late at SS (``u_ch1``) and 2.3 and
6.5 ps early at FF (``u_ch0``, ``u_ch3``), the response data up to 54.8 ps late and 18.9 ps early. Run 019 had the spine-side inputs
up to 77.2 ps late, the response data 66.4 ps late and the receive inputs 8.1 ps early.

What the PHY must meet
~~~~~~~~~~~~~~~~~~~~~~

The 650 ps at the PHY ports is the PHY's own part of the cycle, and the block keeps the other 350 ps,
less the 30 ps of setup uncertainty, for its launch or capture registers, its port buffer and its wire.
For that to hold, the PHY must meet the following:

* Transmit: capture ``phyN_cmd_*``, ``phyN_wr_data`` and ``phyN_sb_*`` on ``core_clk``, with its capture
  registers clocked at the block's mean register arrival, its own path from the pin (setup included)
  taking at most 650 ps, and no hold requirement past the clock edge itself (0 ps minimum).
* Receive: launch ``phyN_rd_valid`` and ``phyN_rd_data`` on the returned clock at single rate, so that
  at the block's pins they change no earlier than the ``phyN_rx_clk`` edge and are stable at most 650 ps
  after it. The budget counts from the pin, so the PHY's own latency to that pin does not enter it.
* Keep ``phyN_rx_clk`` running at 1.0 GHz whenever ``phyN_rx_rst_n`` is low, and hold that reset as the
  section on resets gives. It may stop while ``phyN_rx_rst_n`` is high and no read line is owed, once it
  has given the edge after the one that samples the last line, which writes that line into the FIFO.
* Serve the protocol that the interface description gives: no stall of the command stream, one line
  per read in command order, full bandwidth up to a round trip of 48 core cycles, and a sideband code
  in effect within ``TRAIN_SETTLE`` cycles.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its supply pins are straps on M9, 1.8 um wide,
one of each rail every 8 um, the two rails 4 um apart (from run 011 on; 1.6 um every 40 um before). The
grid below them has M8 straps of the same width and pitch, pairs of M7 straps 0.544 um wide every 4.32
um across the whole die, M5 and M6 straps every 5.4 um over the spine and the PHY strips (one M6 pair
lies in each 12-row strip), and M1 and M2 rails on every row. The M7 straps cross the partitions and
reach their supply pins, which are M6 straps 0.288 um wide, through V6 vias. The partition's straps
stand every 2.7 um, which gives 23 VDD pins and 24 VSS pins, so each of the top's M7 straps lands on 23
or 24 pins of its rail. The M7 pitch divides the spacing of the two partition columns, so every copy
sees the same straps over its pins. The floorplan description's section on the top level power grid
gives the derivation.

The block assumes a power bump array with a pitch of 40 um for each rail, the VSS bumps offset by 20 um
in x and y from the VDD bumps. A bump of a rail sits where an M9 strap of that rail crosses an M8 strap
of the same rail (every fifth strap of the rail), so the straps line up with your bumps without any
offset. ``make top-bumps`` writes
the feed points of these bumps for the sign-off configuration's power sources.

The static IR drop limit of 2% of the supply per rail is shared out between the levels, because their
drops add: 1.4% for the top and 0.6% inside each partition, at the workload's power with 1.5 mW for each
register file macro. Note that the partition's drop is judged with every M6 pin as an ideal source, while
the top feeds those pins only where an M7 strap crosses them, so the drop along a pin between two straps
is counted by neither level's analysis. The floorplan description's section on the power grid estimates
it at 1 to 3 mV. The top's drop of run 010 was measured in a second run of the power and drop checks,
with the bump feed points that ``make top-bumps`` wrote for run 010's die.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Item
     - Budget
     - Runs 014 and 015
     - Runs 022 and 023
   * - Partition static drop
     - 0.6%
     - 0.574% VDD, 0.541% VSS (run 014)
     - 0.574% VDD, 0.541% VSS (run 022)
   * - Top static drop
     - 1.4%
     - 3.25% VDD, 2.72% VSS in sign-off, with each partition's current at its pins' centres; 0.747% VDD,
       0.781% VSS with it along the pins (run 015, review item P13)
     - 3.25% VDD, 2.72% VSS in sign-off (runs 023 and 024); 0.799% VDD, 0.599% VSS with the current
       along the pins (run 023)
   * - Partition power, workload
     -
     - 68.63 mW (run 014)
     - 68.63 mW (run 022)
   * - Top power, workload
     -
     - 316.12 mW at TT for the block, each partition counted at its 68.63 mW of run 014 (run 015)
     - 316.93 mW at TT for the block, each partition counted at its 68.63 mW of run 022 (run 024;
       316.90 mW in run 023)

The worst nodes of run 010 were each partition's supply node and the PHY strip cells at the north and
south die edges, because the M8 straps of each rail lay 40 um apart. In runs 013 and 015 the worst nodes are the
middles of the partitions' supply pins, where the sign-off command's analysis draws each partition's
whole current. ``make top-ir-spread`` repeats the analysis with the current entering along the pins, as
the partition's own grid draws it, and gives 0.799% and 0.599% in run 023; its worst nodes are the partition clock
feed buffers at the centre of the spine. The drop along a partition pin between two of the top's M7
straps (now 4.32 um apart) is counted in that analysis.

Scan and the configuration ring
-------------------------------

There are 40 scan chains, each on one clock, and every chain starts and ends at a top-level port. In
shift you hold ``test_mode`` and ``scan_en`` at 1, keep every reset high and run every clock at 10 ns.
The flops are SDFH scan flops, whose only output is QN, so data inverts at every stage and your patterns
must allow for it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - Chains
     - Where
     - Clock
     - Ports
   * - 8N to 8N+5
     - partition ``u_chN``
     - ``core_clk``
     - west edge for N = 0 and 2, east edge for 1 and 3
   * - 8N+6
     - partition ``u_chN``
     - ``phyN_rx_clk``
     - as above
   * - 8N+7
     - partition ``u_chN``
     - ``ring_clk``
     - as above
   * - 32 to 38
     - spine, stitched by location
     - ``core_clk``
     - 32 to 35 west, 36 to 38 east
   * - 39
     - spine
     - ``ring_clk``
     - east

A partition's core chains start and end near its spine edge. The shift checks trace and shift every
chain of each level, and the status table below gives their last results.

The configuration ring runs from the hub in the spine through ``u_ch0``, ``u_ch1``, ``u_ch2`` and
``u_ch3`` and back to the hub, which are ring nodes 0 to 3, and the hub's own registers are node 4. Each
partition takes the ring in at the west end of its spine edge and passes it on at the east end, so the
hops from ``u_ch0`` to ``u_ch1`` and from ``u_ch2`` to ``u_ch3`` cross only the plain channel, and the
longest hop, from ``u_ch1`` to ``u_ch2``, crosses the spine. The floorplan description budgets that hop.

What you provide
----------------

* The four PHYs along the north and south die edges, with their pins facing the ``phyN_*`` pins of the
  pin plan, meeting the PHY terms above.
* ``core_clk`` at its north pin, early by the block's insertion delay, ``ring_clk`` at its west pin, and
  each PHY's returned clock at its ``phyN_rx_clk`` pin.
* The power bump array above, or a grid that matches it. The top's 1.4% share of the drop assumes it.
* Port timing within the budgets above, with drivers no weaker than ``BUFx2_ASAP7_75t_L``.
* Test control that holds ``test_mode`` and ``scan_en`` low in operation.

Status
------

The block is not signed off, and its open items are listed in the repository's ``signoff/pending``. The
figures that matter most for integration are below, at SS for setup and at the corner named for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Result
     - Runs 014 and 015
     - Runs 022 and 023
   * - Partition setup, at its own level
     - +2.0 ps, at the receive capture input ``phy_rd_data[162]`` (run 014)
     - +7.7 ps (run 022)
   * - Partition hold at FF
     - +10.8 ps (run 014)
     - +8.8 ps (run 022)
   * - Partition clock slew at TT
     - 49.9 ps, none over (run 014)
     - 52.9 ps, none over (run 022)
   * - Partition cells, routed
     - 28,485 (run 014)
     - 28,231 (run 022)
   * - Partition DRC, LVS and routing
     - clean (run 014)
     - clean (run 022)
   * - Top setup with the partition's views
     - +0.3 ps (run 015)
     - +0.03 ps (runs 023 and 024)
   * - Top hold with the partition's views
     - +28.0 ps at SS, +5.2 ps at FF (run 015)
     - +16.1 ps at SS, +6.0 ps at FF (runs 023 and 024)
   * - Top clock skew at port registers
     - 43.4 ps, none over (run 015)
     - 34.9 ps at SS, none over (run 023)
   * - Top clock slew at TT
     - 57.8 ps, none over (run 015)
     - 37.7 ps, none over (run 023; 102.7 ps on the 4 ring reset registers in run 019, review item P21)
   * - Top data slew
     - 45 pins over 320 ps at SS, worst 439.4 ps, on the response buffers' slot select nets (run 015,
       review item P19)
     - none over 320 ps, worst 288.1 ps at SS (run 023; 35 pins up to 419.7 ps in run 019, review item P19)
   * - Top clock-domain crossings
     - pass (run 015)
     - pass (run 023; in run 019 the ring scan chain ended on a synchronizer's first stage, review item P20)
   * - Top cells of its own, routed
     - 53,977 (run 015)
     - 56,777 (run 023), 56,792 (runs 029 and 030)
   * - Top DRC, LVS and routing
     - clean, with the DRC deck run on 164 of the die's 816 windows (run 015)
     - clean (run 023)
   * - Flat timing, setup
     - -2.1 ps at SS on one queue clock gate's enable behind ``fab0_rsp_ready`` (review item P14)
       (``make flat-timing`` on runs 014 and 015)
     - 0.0 ps at SS, no endpoint failing, clean in every mode (``make flat-timing`` on runs 022 and 024,
       as on 022 and 023); -3.1 ps at SS on 10 endpoints, eight of them read capture registers of the
       partitions (``make flat-timing`` on runs 027 and 029); +0.1 ps at SS, clean in every mode
       (``make flat-timing`` on runs 027 and 030)
   * - Flat timing, hold
     - +19.1 ps at SS; -4.0 ps at FF on 55 request inputs of ``u_ch0`` and ``u_ch3``, in func and shift
       alike (``make flat-timing`` on runs 014 and 015)
     - +17.4 ps at SS, +5.7 ps at FF, clean in every mode (``make flat-timing`` on runs 022 and 024;
       +5.6 ps at FF on 022 and 023); +19.1 ps at SS, +1.0 ps at FF on runs 027 and 029, and on 027 and 030
   * - Partition scan chains, shifted
     - not run again; the chains are those of run 009's placement
     - in CI on the placed partition (``make scan-shift``)
   * - Spine scan chains, shifted
     - 8 chains, 15,563 flops, each shifts (``make scan-shift-top`` on run 015's placement)
     - 8 chains, 15,571 flops, each shifts (``make scan-shift-top`` on run 023's placement)

The top of run 023 was built from the final views of run 022, and run 024 adds the routed budget ECO.
Both meet setup (by 0.03 ps at SS) and hold with the partition's views, and flat timing of both levels is clean in every mode at SS and FF.
Their sign-off runs are open on the drop analysis's ``tool:`` row (P13) and on the levels check, which
follows the partition's aspect ratio goal (F1); the ring scan chain's end (P20), the ring reset
registers' clock slew (P21) and the data slew in the response crossbar (P19) pass. The port budget
check still fails (see above). The top of run 029, built from partition run 027's views by today's
flow, missed setup by 1.35 ps at SS on two spine endpoints (``u_fab2/head_valid`` into the request
crossbar) and flat timing by 3.1 ps at the partitions' read capture. Run 030 meets both: top setup
+0.14 ps at SS, flat setup +0.1 ps. These margins are thin. Until the items in ``signoff/pending``
are closed, treat the block's timing as preliminary.

The latest pair, partition run 042 and top run 043 (the pair that ``make`` builds at the current
commit, the top built from synthesis on run 042's views), gives: partition setup +20.9 ps at SS and hold
+11.9 ps at FF, and SIGNOFF PASS for the partition; top setup +5.0 ps at SS and hold +6.9 ps at FF with
the partition's views; top clock skew at the port registers 27.8 ps and clock slew at TT 50.7 ps; flat
timing clean in every mode, setup +5.0 ps at SS and hold +2.3 ps at FF; the spine's scan chains shift
on run 043's placement; every partition pin within its port budget, the thinnest
(``u_ch1/scan_in[0]``) 2.0 ps inside; ``make top-ir-spread`` 0.661% and 0.651%; 317.66 mW for the
block at TT. The top's sign-off is open only on its static drop, on the ``tool:`` row of review item
P13. These figures come from each run's record.
