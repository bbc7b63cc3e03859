Channel partition floorplan
===========================

The channel partition ``ssc_channel`` is a hardened block that the top places four times: ``u_ch2`` and
``u_ch3`` south of the spine in R0, and ``u_ch0`` and ``u_ch1`` north of it in MX. In its own orientation
the spine edge is north and the PHY edge is south. Data crosses the short dimension, so every 256-bit
path is cut into four 64-bit slices along the width, and each slice owns one column of the block from
its spine pins down to its PHY pins.

Size
----

The partition is 163.296 um wide and 64.8 um high (2.52:1, 10,582 um2). The width follows from the
height and the starting utilization of 54%, and the height is the one that brings the outline nearest
2.5:1 on the grid below.

Every partition pin is on M3, a vertical layer, at one of the two long edges, and the top routes over
the partitions only on M7. Mirroring in MX keeps each pin's x position and swaps the two long edges, so
the pins stay on the top's vertical tracks whatever the height. The supply pins are the horizontal M6
straps, which the top reaches through M7 vias anywhere along their length, so their position after
mirroring puts no step on the height either. The height therefore needs only a whole number of row
pairs (0.54 um), so that both long edges carry the same rail in either orientation. The macro band's
alignment to the M4 tracks is found inside the partition (see Layout) and does not depend on the height.

On the row-pair grid, 64.8 um (120 pairs) gives 2.52:1 at 54% utilization and 65.34 um gives 2.48:1,
which is as near. 64.8 um is taken because it is also a multiple of the 2.16 um step on which the top
places the partitions' origins, so both long edges of every copy lie on that step. The grid of 8.64 um
of the first outline is not needed: it also kept M6 on the top's tracks, but the top routes no M6 over
a partition.

The width is a whole number of 0.432 um steps (the site width, 0.054 um, and the M3 and M5 pitches), so
that copies side by side stay on the top's vertical tracks too. It follows from the first synthesis.
``flow/ssc_channel/setup.tcl`` adds up the cell area, counting every flop at the size of its scan twin
(SDFHx1, 0.3645 um2, against 0.2916 um2 for DFFHQNx1), adds the eight macros (8.36 um by 28 um,
1,873 um2 in all) and divides by 54% of the core height. The core sits 1.08 um inside the die on every
side (four rows, twenty sites). The flow prints the result (run 009):

.. code-block:: text

   Channel size: 5350 flops, cells 3575.9 um2 with scan, macros 1872.6 um2
   Channel size: 163.296 x 64.800 um, starting utilization 54.0%

You can pin the width with ``CHANNEL_WIDTH_UM`` in ``flow/ssc_channel/config.mk`` once the top's
floorplan depends on it. The floorplan check holds the starting utilization to 54% within two points,
the height to the 2.16 um step, the aspect ratio to 2.2 to 2.8 and the area to 10,800 um2.

Layout
------

The block has three bands from north to south:

* The spine strip is an exclusive fence along the north edge. It holds every register next to a spine
  or ring pin.
* The macro band in the middle holds the eight macros, with the scheduler, the training engine and
  the rest of the core logic around them.
* The PHY strip is an exclusive fence along the south edge. It holds the PHY transmit and receive
  registers.

Each strip is sized for half fill, counting a port buffer for every register and, in the PHY strip,
four hold delay cells for every receive register (about 1,000 cells). The receive inputs need those
at the fast corner, because their budget counts from the ``phy_rx_clk`` pin and the receive clock tree
inside the block delays the capture clock. With 651 spine registers and 550 PHY registers, the spine
strip is 14 rows (3.78 um) deep and the PHY strip 16 rows (4.32 um) in run 009.

The flow finds the strip members by tracing each port through buffers and inverters to its register,
and adds the port and repair buffers on those paths to the strip before detailed placement.

Each slice has its write-data macro (``u_write_queue``) and its read-return macro (``u_read_fifo``) side
by side in the macro band, centred beneath the slice's pins. The macro's pins are all on one long edge,
so the pair stands back to back: the write-queue macro in R0 with its pins facing west and the
read-return macro in MY with its pins facing east. Each slice's pins take 31.1 um of the edge, so
between two pairs lies a column of logic about 14.4 um wide (10.4 um clear of the halos) that both
macros' pins face, about 200 signal pins on each side. Every macro has
a 2 um halo, in which the rows are cut. The flow finds the macros by master (``fakeregfile_64x64``) and
unit, and takes them in name order, slice 0 at the west end.

Pins
----

Pins are on M3, spread evenly over each stretch of an edge in the order below, west to east. Bus bits
are in index order.

=======  =================  ====================================================================
Edge     Stretch            Pins
=======  =================  ====================================================================
north    west end           ``ring_in_*``
north    slices 0 and 1     ``req_data`` and ``rsp_data``, one bit of each in turn
north    middle             request fields, credits, resets, ``ring_clk``, ``scan_en``,
                            ``test_mode``, scan chain pairs and response fields, with
                            ``core_clk`` at the centre of the edge
north    slices 2 and 3     ``req_data`` and ``rsp_data``, one bit of each in turn
north    east end           ``ring_out_*``
south    slices 0 and 1     ``phy_wr_data`` and ``phy_rd_data``, one bit of each in turn
south    middle             command, ``phy_rx_rst_n``, ``phy_rd_valid`` and sideband, with
                            ``phy_rx_clk`` at the centre of the edge
south    slices 2 and 3     ``phy_wr_data`` and ``phy_rd_data``, one bit of each in turn
=======  =================  ====================================================================

The south edge uses the same slice stretches as the north edge, so each slice's column lines up at
both edges. A lane of the receive data (two bits) never straddles a slice. The ring enters at the west
end and leaves at the east end, so the hop from ``u_ch0`` to ``u_ch1`` and from ``u_ch2`` to ``u_ch3``
crosses only the 5 um channel between them.

Power grid
----------

The grid is sized from the current. At the workload the partition draws 68.4 mW (sign-off power of run
008), which is about 98 mA on each rail at 0.7 V. The eight register files draw most of it: 56.3 mW in
the same sign-off run (82%), about 10 mA each. The
partition's share of the drop is 0.6% (4.2 mV on each rail), so the register files' supply pins, not the
rows, set the grid.

=========  =========  ==========  =====================================================================
Layer      Width      Pitch       Role
=========  =========  ==========  =====================================================================
M1, M2     0.018 um   0.54 um     rails on every row
M5         0.12 um    2.7 um      vertical straps, one of each rail per pitch, 0.072 um apart, joined
                                  to the rails at every row and to the register files' M4 bars at
                                  every crossing
M6         0.288 um   2.7 um      horizontal straps, one of each rail per pitch, 0.096 um apart; every
                                  strap is a supply pin along its whole length
=========  =========  ==========  =====================================================================

A register file has 18 M4 bars of each rail across its 8.36 um width. At a 2.7 um pitch three M5 straps
of each rail cross every register file, which gives 54 vias to each rail's bars, against 18 to 36 at the
5.4 um pitch of run 008. The M6 pins lie 2.7 um apart, so each of the top's M7 straps (10.8 um
pitch) lands on 23 or 24 pins of its rail. With the wide-metal spacing, each pair of straps blocks about 10 of the 56 M5 tracks (18%) and 13
of the 42 M6 tracks (31%) in every 2.7 um. Run 008's global route used 7.8% of M5 and 14.7% of M6.

Run 008's grid (both straps at 5.4 um) dropped 1.47% on ``VDD`` and 1.33% on ``VSS`` in sign-off, worst at
``u_read_fifo/u_slice0/u_macro``. Before run 009, the grid was compared on run 008's clock-tree database
with OpenROAD's ``analyze_power_grid``, vectorless (activity 0.2), with the sources on every M6 shape. The
estimate put 71% of the power in the register files against 82% in sign-off, so its drops are about a
quarter low. It serves the comparison only:

===============================  ===============  ================  ===============
Grid                             Register files   Cells (99th pct)  Worst cell
===============================  ===============  ================  ===============
M5 and M6 at 5.4 um (run 008)    8.1 mV           2.6 mV            6.9 mV
M5 and M6 at 2.7 um              3.1 mV           1.0 mV            8.2 mV
M5 at 5.4 um with M5 at 1.08 um  3.4 mV           2.5 mV            12.1 mV
over the register files
===============================  ===============  ================  ===============

The worst cells of the second grid sit in one spot near x = 162 um. That spot was not examined further;
the grid there was rebuilt over placed cells, which the flow never does. Scaled to sign-off's share, the
register files' 3.1 mV becomes about 3.9 mV against the 4.2 mV limit, so the margin is thin. Run 009
takes the 2.7 um grid, and its sign-off run measured 0.574% on ``VDD`` and 0.541% on ``VSS`` (4.02 mV and
3.79 mV), worst at the register files, against 0.6%.

The partition's own drop is judged with every M6 pin as an ideal source. At the top the M6 pins are fed
only where an M7 strap crosses them, every 10.8 um, so the drop along the M6 pins between two straps
(1 to 3 mV by hand) is counted by neither analysis unless the top's reads the partitions' grids. This is
an open point of the split between the levels.

Top level power grid
--------------------

The top's share of the drop is 1.4%, 9.8 mV on each rail. At the workload the block draws 314 mW (run
010's sign-off), about 450 mA on each rail, and the four partitions draw 274 mW of it (68.4 mW each,
98 mA). Each rail is fed by bumps on a 40 um grid, so a bump carries about 15 mA where it lies over a
partition. Signals use M2 to M7; power has M7 to M9, and the top's M1 to M6 over the spine and the PHY
strips.

=========  =========  ==========  =====================================================================
Layer      Width      Pitch       Role
=========  =========  ==========  =====================================================================
M1, M2     0.018 um   0.54 um     rails on every row of the spine and the PHY strips
M5         0.12 um    5.4 um      vertical straps over the spine and the strips
M6         0.288 um   5.4 um      horizontal straps over the spine and the strips (one pair lies in
                                  each 12-row PHY strip)
M7         0.544 um   4.32 um     vertical straps over the whole die, one of each rail per pitch, 0.544
                                  um apart; the kit allows M7 at most 0.64 um wide
M8, M9     1.8 um     8 um        horizontal (M8) and vertical (M9) straps of each rail, 4 um apart;
                                  the kit allows at most 2 um, with 1 um between wide straps
=========  =========  ==========  =====================================================================

* M8 and M9 spread each bump's current. Run 010 had one strap of each rail every 40 um (1.6 um wide),
  so a bump's current ran up to 20 um along a single strap to reach the M7 straps, and the M7 straps ran
  up to 40 um between two M8 straps of their rail. At 8 um, a fifth of the bump pitch, a bump of either
  rail still lands on a crossing of its own rail's straps, since the VSS bumps lie 20 um (two and a half
  pitches) from the VDD bumps in x and y. ``make top-bumps`` writes the feed points.
* M7 carries the current down to the partitions' M6 pins through V6 vias at every crossing. The top's
  signals used 1.2% of M7 in run 010's global route, so the straps can be dense. Their pitch divides the
  spacing of the two partition columns (168.48 um is 39 pitches), so that every copy sees the same straps
  over its pins, and one strap of each rail crosses its centre column.

Before run 011 the grid was tried on run 010's placed database, rebuilt with each grid in turn and
analysed with OpenROAD's ``analyze_power_grid`` as sign-off sets it up: the same bump feed points, each
cell at its workload power from run 010's sign-off power check, each partition at its own run's 68.4
mW, and the same layer and via resistance. Run 010's own grid gave 66.2 mV on ``VDD`` and 46.3 mV on
``VSS``, against 66.3 and 46.4 mV in sign-off.

=======================================  ================  ================
Grid (M7 pitch; M8 and M9 pitch, width)  ``VDD``           ``VSS``
=======================================  ================  ================
10.8 um; 40 um, 1.6 um (run 010)         66.2 mV (9.46%)   46.3 mV (6.61%)
10.8 um; 8 um, 1.6 um                    33.0 mV           26.7 mV
5.4 um; 8 um, 1.6 um                     29.3 mV           21.8 mV
10.8 um; 8 um, 1.8 um                    31.0 mV           25.5 mV
5.4 um; 8 um, 1.8 um                     27.5 mV           20.6 mV
4.32 um; 8 um, 1.8 um (run 011 on)       22.7 mV (3.24%)   19.0 mV (2.71%)
=======================================  ================  ================

The denser grid halves the drop, but no grid within the kit's widths reaches 1.4% in this analysis,
because of how it loads a partition. It draws each partition's whole current at the middle of each of
the partition's supply pin shapes: 98 mA enters at the centre column of 24 pins, each of them 162 um
long. In the current file of that analysis, the M6 pin segments that meet the centre column of
``u_ch3`` carry 97.8 mA, the partition's whole current. The partition's own grid in fact takes its current
from the pins at every M5 crossing, every 2.7 um along their whole length (see Power grid above), and
its own sign-off run judges that drop.

``make top-ir-spread`` (``flow/ssc_top/ir_spread.tcl``) repeats the analysis on the top's final
database with each partition pin shape cut into 2.7 um segments in memory, so that the partition's
current enters along the whole pin, and everything else as sign-off states it. It fails above 1.4% and on
any input it cannot read, and ``make top-ir-spread-bad`` shows it failing with one bump of each rail.
On the new grid with run 010's placement it gave 4.3 mV (0.62%) on ``VDD`` and 13.7 mV (1.96%) on
``VSS``. The ``VSS`` worst lay in the north PHY strip's first row, whose rail ran along the partitions'
edge (the P10 shorts), and the one-row halo of runs 011 and 013 removes that row. On run 013 sign-off
measures 3.23% on ``VDD`` and 2.71% on ``VSS`` at the partitions' pin centres, and ``make
top-ir-spread`` 0.775% and 0.750% (5.4 mV and 5.2 mV), worst at the partition clock feed buffers at the
centre of the spine.

Clock trees
-----------

The tree builder makes the register trees of ``core_clk``, ``phy_rx_clk`` and ``ring_clk`` with BUFx12f,
in clusters of at most 16 registers within 30 um, so that no leaf net is long enough to slow its clock
edge past 60 ps at TT. Run 008 left the clustering to the buffer's load limit, and leaves of up to 50 um
reached 118 ps. The register files are taken off the clock nets before the tree is built. Each register
file then gets a leaf buffer of its own for each of its clocks, of the leaf's cell, beside its clock
pins, fed from the net that feeds the leaf buffer of that clock nearest to the pins, so that a register
file is clocked with the registers around it (12 buffers for the 16 pins; a write queue slice's two
pins share one). Run 009 hung the pins on that leaf net itself, and the two 25 fF pins slowed the clock
edge of the leaf's registers to 112 ps at TT.

The tree builder does not always keep to the 30 um: in run 012 it spread one leaf of the gated
``u_ingress/data_clk`` over 113 um, and 6 of its 16 registers saw a clock edge of 61.8 ps at TT. After
the tree, every leaf net whose registers spread wider than 40 um is therefore cut into groups along its
wider axis, each with a buffer of the leaf's cell at the middle of its registers, fed from the net that
feeds the leaf buffer. Run 014 split 7 leaves with 8 buffers, and its worst clock edge at a register is
49.9 ps at TT.

The receive capture registers have a tree of their own, built by script after the tree builder. Their
clock gate (``u_read_fifo/u_capture_gate``) stands beside the ``phy_rx_clk`` pin and is fed straight
from the pin's net. A BUFx16f beside the gate drives a trunk along the PHY strip, and eight BUFx12f
leaves each clock 32 registers in x order from the middle of those registers. The capture clock thus
passes the gate and two buffers, against the gate behind two tree buffers and three more buffers below
it in run 008.

``capture_valid`` registers ``phy_rd_valid``, the gate's own enable, so it is clocked ahead of the gate,
and it is a port register of the receive budget like the capture registers. It has a branch of its own
from the pin's net: a BUFx16f beside the gate and a BUFx12f beside the register, and then a BUFx4f at a
time until it arrives within 10 ps of the capture registers' mean at SS. In run 012 it took three, and
arrives at 116.7 ps against their 122.9 ps (placement estimates). Run 009 left it on the receive
register tree, 55.7 ps ahead of the capture registers' mean.

Hold is repaired with the kit's hold buffers (HB1xp67 to HB4xp67) in LVT and SLVT alone. Each ps of
delay that they add at FF costs 1.75 to 1.9 ps at SS, against 2.1 for the RVT ones, and each gives two
to three times the delay of a BUFx2. With BUFx2 free, run 009's first tree took eleven BUFx2 on every
receive input and 8,311 hold cells in all, against 3,639 with the hold buffers alone.

Each scan chain keeps the registers of one clock net together (see Scan chains), because a link from a
gated register to a free one crosses the gate's skew and needs hold cells. In run 009's first tree,
with the chains changing clock net at most links, 2,986 of the 10,254 hold cells were on scan links.

``scan_en`` and ``test_mode`` reach 5,350 and 84 pins and are held constant in functional mode, so
placement leaves them alone. After the tree, their buffer trees are built by ``repair_design`` with the
case analysis released and 20% of the slew limit and 10% of the load limit kept in hand, so that the
trees stay clear of the 320 ps limit once extracted.

Scan chains
-----------

Every flop is replaced by its SDFH twin after floorplanning, with the scan input tied to its own output
until the chains are stitched. After global placement the chains are stitched by location:

=========  ==============  ============================================
Chains     Clock           Ports
=========  ==============  ============================================
0 to 5     ``core_clk``    ``scan_in[5:0]``, ``scan_out[5:0]``
6          ``phy_rx_clk``  ``scan_in[6]``, ``scan_out[6]``
7          ``ring_clk``    ``scan_in[7]``, ``scan_out[7]``
=========  ==============  ============================================

The core flops are cut into six strips of equal count from west to east. Each chain runs down the
west half of its strip and back up the east half, so it starts and ends near the spine edge. Within a
chain, the registers of one clock net (the free core clock, or one clock gate's output) are taken
together, in the order in which that path first meets the net. A chain
never ends on the first stage of a synchronizer, which is a register whose data comes straight from
another clock domain, from ``phy_rx_rst_n`` or from a constant. Since SDFH has only QN, every chain
inverts at each stage.

Port budgets
------------

One set of budgets holds for all four instances in both orientations, because the spine edge faces the
spine and the PHY edge faces the TSV field in R0 and in MX alike, and mirroring in MX keeps every pin's
position along the edge. Budgets count from the mean clock arrival at the registers (``at_mean_arrival``),
except the receive inputs, which count from the ``phy_rx_clk`` pin. The top balances its clock tree to the
registers inside the partitions, so a spine register and a partition register share that mean to within
the 30 ps that sign-off allows at port registers.

Delays below are for the slow corner with the late derate of 5%, and for the fast corner with the early
derate. They were measured in OpenSTA on SDFHx1 and BUFx4 in LVT:

=================================================  =======  =======
Element                                            SS       FF
=================================================  =======  =======
SDFHx1 clock to QN, light load                     56 ps    25 ps
BUFx4 driving 60 um of M4 or M5 (12 fF)            52 ps    22 ps
SDFHx1 setup and hold                              27 ps    3 ps
=================================================  =======  =======

Spine side
~~~~~~~~~~

Every spine port is registered on both sides of the boundary. The spine keeps a partition's boundary
registers (the request crossbar's output register and the six-entry response buffer) in a band at most
10 um deep along the partition's edge, each within one slice width (31.1 um) of its pin, so the longest
span from a spine register to a pin is about 44 um. The budget uses 60 um, which also covers a wider
partition.

The first budgets (150 ps late each way, -5 ps early on the inputs and -25 ps on the outputs, up to
channel run 035) summed the elements of the path but not the spread between the early and the late
arrival of one register's clock. Sign-off and flat timing derate the whole clock path, 5% early and 5%
late, and credit no reconvergence pessimism at the clock port itself, whose BUFx2 driving cell reaches
the port net at 48.1 ps early and 60.1 ps late at FF and 66.7 and 84.1 ps at SS (diagnostic probes on
flat timing of runs 035 and 036, and of runs 031 and 034; review item P26). The spine's registers sit
about 410 ps after the port at SS and 220 ps at FF. The budgets from channel run 038 on count both:

* The latest input is the first sum of clock to QN (56 ps), one buffer over 60 um (52 ps), wire
  resistance (4 ps) and a spine register clocked 30 ps late, 142 ps, plus the late derate on the
  spine's insertion (20.5 ps) and the port's pessimism (17.4 ps) at SS: 180 ps. Run 036 measured up to
  204.9 ps (``u_ch3/req_data[238]``), with the hold delay that the top added for the old -5 ps. The
  budget is 250 ps, which leaves the partition 720 ps to its ingress register; on run 035's database
  the partition keeps 402.5 ps of setup slack at SS with it (diagnostic probe).
* The earliest input leaves a spine register clocked 30 ps early, less the early derate on its
  insertion at FF (11 ps) and the port's pessimism (12 ps), after 23.8 ps of clock to QN, and arrives
  at -29.2 ps. The budget is -30 ps. Run 036 measured -21.7 ps (``u_ch1/req_data[177]``). On run 035's
  database the partition's inputs would miss hold at FF by 11.5 ps with it, which the partition's own
  hold repair now adds.
* The latest output is the first sum of the buffer and 60 um (55 ps), the entry's enable multiplexer
  (25 ps), setup (27 ps) and a capture register clocked 30 ps early, 137 ps, plus the early derate on the
  capture register's insertion (20.5 ps) and the port's pessimism (17.4 ps) at SS: 175 ps. Run 036
  measured up to 208.8 ps (``u_ch1/rsp_data[208]``), with a hold cell of 115 ps at SS ahead of the six
  slots that the old -25 ps required. The budget is 250 ps; the partition keeps 504.4 ps of setup
  slack at SS at its outputs with it on run 035's database.
* The earliest output must meet the capture register's hold time (5.4 ps at FF) at a register clocked
  30 ps late, plus the late derate on its insertion at FF (11 ps) and the port's pessimism (12 ps), less
  the multiplexer (10 ps): it must stay 48.4 ps past the mean edge. The budget is -50 ps. Run 036 asked
  up to 39.6 ps at SS (``u_ch2/rsp_data[55]``). On run 035's database the partition's outputs would miss
  hold at FF by 10 ps with it, which the partition's hold repair adds at its response registers.

The early budgets move hold delay from the top, where one cell on a response pin delays all six slots
that it feeds, into the partition, which has more than 400 ps of setup slack at these pins. The scan
ports keep their own budgets (below).

Up to run 013 the top left these registers to the placer, which spread the response buffer slots up to
189 um from their pins (review item P16). From run 015 the top's floorplan stage fences them
(``flow/ssc_top/bands.tcl``): each partition's spine-side pins are traced through buffers and inverters
to the registers behind them, and the response control pins (valid, write, error and tag) through two
gates more, to the slots' enables and tag bits. The band along each partition's spine edge is 10.26 um
(38 rows) deep and cut into four fences, one per 64-bit slice of the partition's width, and each
register goes to the fence of the slice that holds its pin. A register that pins of more than one
partition reach is left out; there is one, the reset stage that synthesis merged with the four
partitions' reset registers. In all, 7,656 registers are fenced, 1,914 per partition, filling 37% to
49% of each fence's area.

The fences hold through global placement, which puts every member inside its band, and are released
before legalization: this OpenROAD's placement check indexes the rows as if they covered the whole core,
which the partitions cut, and stops on any fence at the top (a vector range error in
``check_placement``, and DPL-0400 in the placement improver).

The earliest outputs of the partitions are held by the top's hold repair: at the tree, the partitions'
arcs are derated early by 10% rather than the sign-off's 5% for that repair alone, which takes about
20 ps at SS off each partition output's earliest arrival (review item P9).

The partition's real timing views do not carry these budgets: their setup arcs at the spine-side inputs
leave more than 500 ps of slack, so no repair at the top sees a late input. From run 024 the top writes
budget views of the partition (``make top-budget-views``, ``flow/ssc_top/budget_views.tcl``): the real
views with every pin budgeted from the mean arrival set to its budget, counted from the partition's
mean register arrival at that corner, measured on the partition's final database as the views were
written (core_clk 209.7 ps at SS and 131.4 ps at FF from the pin, for channel run 022), with 5 ps of
margin on each side. An input's setup arc becomes period - 30 ps uncertainty - mean - budget + margin,
and its hold arc mean + minimum - 8 ps + margin; an output's clock to output becomes mean - minimum, the
earliest time the budget allows, and its latest time is a maximum delay through the pin to the spine's
registers of late budget - minimum + 30 ps - margin (325 ps for the responses with the budgets of channel run 038 on, 200 ps before). A routed ECO reads
these views with the extracted parasitics and swaps Vt on the paths that miss, changing no wire
(``make top-budget-eco``); from the commit after run 027 a first pass of that ECO also swaps the spine
registers at either end of the missing paths, since the boundary flops' clock to output is most of
the spine-side inputs' late miss. Giving the tree stage's repairs the same views was tried twice and dropped
(review item P22): the request and response registers hang on clock-gated subtrees whose arrival against
the partition's mean differs between SS and FF, and hold repair then needed more delay at FF than the
late budget leaves at SS.

PHY side
~~~~~~~~

At the top, the PHY ports have 650 ps of input and output delay and 0 ps as the minimum. The top keeps
a strip along each die edge for its PHY port buffers, and the partition's PHY edge lies against that
strip, so each top port reaches its partition pin through one buffer and a few microns of wire.

* For the transmit outputs, the top's port buffer takes 50 ps at the slow corner, and the partition's
  transmit registers may be clocked up to 30 ps late against the top's mean. The partition budget is
  650 + 50 + 30 = 730 ps, which leaves 240 ps inside the partition against about 110 ps of clock to QN,
  port buffer and wire. The minimum stays at 0 ps, so the top's buffer delay is hold margin.
* For the receive inputs, the PHY launches its read data up to 650 ps after the edge of the clock that it
  returns with them, and the top times them against its ``phyN_rx_clk`` port. The derivation assumed
  that the top buffers ``phyN_rx_clk`` and the data in the same strip with the same cell, and the
  partition counts from its own ``phy_rx_clk`` pin. The latest data and earliest clock then differ by
  37 - 33 = 4 ps at the slow corner, and the earliest data and latest clock by -2 ps at the fast
  corner. With margin for the different loads of the two buffers, the budget is 670 ps and -10 ps.

  The built tops do not meet that assumption (review item P15). Flat timing of run 015, with a BUFx12f
  beside each partition's ``phy_rx_clk`` pin and the data through BUFx2 or BUFx3 port buffers, puts the
  returned clock at the partition's first clock cells 27.4 to 33.9 ps after the port edge at SS, and
  the read data at their first cells from 15.9 ps: the receive inputs are up to 8.1 ps earlier than
  the -10 ps minimum. Run 013, with no clock buffer, had 6.2 ps. From run 023 the top also puts a
  BUFx6f beside each read data and valid pin (``flow/ssc_top/post_clock.tcl``), which meets the
  assumption, and the receive inputs are within their budget (Budget check of runs 022 and 023).

  Inside the partition the returned clock reaches the capture registers through the receive capture
  tree (see Clock trees). In run 009's final database it arrives at 106.8 to 121.0 ps at SS and 60.3 to
  75.0 ps at FF after the pin. Against the PHY's 650 ps this gives the input paths

  * for setup at SS, 1,000 - 670 + 106.8 (earliest capture clock) - 30 (uncertainty) - 27 (setup) =
    380 ps, of which the port buffer and wire take about 40 ps,
  * for hold at FF, at least 75 (latest capture clock) + 8 (uncertainty) + 3 (hold) + 10 (the budget's
    -10 ps) = 96 ps of delay, which the hold buffers in the PHY strip make up.

  The hold buffers are LVT and SLVT, whose delay grows by 1.75 to 1.9 times from FF to SS, so the 96 ps
  at FF cost about 175 ps at SS. The repair adds more than this minimum (its 15 ps margin, the derates
  and whole cells), and in run 009's sign-off run the worst receive input keeps 5.7 ps of setup slack
  at SS. In run 008 the capture clock arrived at 162 ps at SS and 98 ps at FF behind a gate and five
  tree buffers, and RVT hold buffers turned the larger hold need into a setup miss of 51.6 ps.
* ``phy_rx_rst_n`` is asynchronous. It is bounded by a maximum delay of 1,000 ps to both of its reset
  synchronizers, with no hold check.

Ring and scan
~~~~~~~~~~~~~

The longest ring span runs from the east end of ``u_ch1`` to the west end of ``u_ch2``, across the
spine, about 330 um along the die and 94 um across it. Buffered at about 1 ps per um at the slow corner,
with clock to QN and register skew, that takes about 520 ps of the 4,000 ps ring period. The ring budget
is 1,000 ps each way, with -5 ps and -25 ps as minimums as on the spine side. The top buffers every net
longer than 150 um at placement; in run 013, before it did, the 420 um net from ``u_ch1`` to ``u_ch2``
had no buffer, and ``u_ch1``'s ring outputs missed their budget by up to 465 ps (review item P17).

The scan flops' scan input arcs carry no condition on the enable, so the scan ports are timed in
functional mode too, on the clock of their chain. The top gives its scan ports 500 ps, and a core or
receive chain's port reaches the partition pin through one port buffer and up to 150 um of wire, so
those scan ports have 650 ps each way, with the spine ports' minimums. The ring chain's scan ports have
the ring budget.

In shift mode every clock runs at 10 ns. The top gives each of its ports 5,000 ps, and its port
buffers and wires take up to 200 ps on the way to a partition pin, so every partition port has 5,200 ps
as its maximum. Flat timing of runs 006 and 008 showed the first budgets (150 ps for the scan ports and
5,000 ps in shift) missed by up to 651 ps and 294 ps at those pins.

The minimums in shift are those of the functional mode, group by group, and the receive inputs count
from the ``phy_rx_clk`` pin in both modes. A hold check does not depend on the period: the registers,
clock tree and wires on each side of a pin are the same in both modes. Up to run 013 the shift mode
had 0 ps as every minimum, counted from the mean arrival, and the budget check of runs 012 and 013
found those minimums up to 88.2 ps off at the response outputs and 31.3 ps at the receive inputs,
where the functional minimums were 63.2 ps and 6.2 ps off. The change reaches only the partition's
placement checks and sign-off: the flow repairs hold against the functional constraints, whose
minimums the shift mode now repeats.

Summary
~~~~~~~

=============================================  ===========  ============  ==========  =========
Ports                                          Clock        Counted from  Max         Min
=============================================  ===========  ============  ==========  =========
``req_*``, ``rsp_credit``, ``core_rst_n``,     core_clk     mean arrival  250 ps      -30 ps
``scan_en``, ``test_mode``
``rsp_*`` outputs, ``req_credit``              core_clk     mean arrival  250 ps      -50 ps
``scan_in[5:0]`` / ``scan_out[5:0]``           core_clk     mean arrival  650 ps      -5 / -25 ps
``phy_cmd_*``, ``phy_wr_data``, ``phy_sb_*``   core_clk     mean arrival  730 ps      0 ps
``phy_rd_valid``, ``phy_rd_data``              phy_rx_clk   pin           670 ps      -10 ps
``scan_in[6]`` / ``scan_out[6]``               phy_rx_clk   mean arrival  650 ps      -5 / -25 ps
``ring_in_*``, ``ring_rst_n``, ``scan_in[7]``  ring_clk     mean arrival  1,000 ps    -5 ps
``ring_out_*``, ``scan_out[7]``                ring_clk     mean arrival  1,000 ps    -25 ps
``phy_rx_rst_n``                               none         asynchronous  1,000 ps    none
every port in ``shift``                        its clock    as above      5,200 ps    as above
=============================================  ===========  ============  ==========  =========

The constraints are in ``constraints/ssc_channel.func.sdc`` and ``constraints/ssc_channel.shift.sdc``.

Budget check of runs 022 and 023
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make budget-check`` on the flat timing of channel run 022 and top run 023 (both final netlists and
extracted parasitics, func and shift at SS and FF) gives, for the func mode, the worst margin of each
pin group on each copy in ps, late then early, with the corner where it occurs. A negative margin is
outside the budget. The table is typed from the check's output of that run.

==============================================  ======================  ======================  ======================  ======================
Group (func), worst late / early margin         u_ch0 (MX)              u_ch1 (MX)              u_ch2 (R0)              u_ch3 (R0)
==============================================  ======================  ======================  ======================  ======================
spine-side inputs (``req_*`` and others)        -62.8 SS / -11.3 FF     -33.3 SS / 6.3 FF       -40.8 SS / 8.8 FF       -72.7 SS / 4.2 FF
scan_in[5:0] (in)                               19.5 SS / 15.5 FF       -4.9 SS / 7.7 FF        12.9 SS / 22.6 FF       21.5 SS / 15.4 FF
phy_cmd_*, phy_sb_*, phy_wr_data (out)          70.6 SS / 43.1 FF       69.0 SS / 43.8 FF       80.2 SS / 34.0 FF       70.3 SS / 42.7 FF
req_credit, rsp_* (out)                         -46.7 SS / -20.7 SS     -47.4 SS / -15.6 SS     -38.3 SS / -24.8 SS     -44.9 SS / -20.8 SS
scan_out[5:0] (out)                             53.2 SS / 89.4 FF       43.6 SS / 84.5 FF       69.0 SS / 79.9 FF       59.8 SS / 82.9 FF
phy_rd_valid, phy_rd_data (in)                  0.8 SS / 6.3 SS         0.3 SS / 6.8 SS         1.2 SS / 5.8 SS         0.6 SS / 6.6 SS
scan_in[6] (in)                                 29.1 SS / 49.7 FF       58.6 SS / 35.0 FF       29.0 SS / 48.6 FF       64.6 SS / 32.7 FF
scan_out[6] (out)                               54.8 SS / 92.4 FF       62.1 SS / 94.2 FF       51.0 SS / 89.9 FF       61.8 SS / 94.7 FF
ring_in_*, ring_rst_n, scan_in[7] (in)          389.1 SS / -17.0 FF     394.1 SS / 41.8 FF      401.1 SS / 12.6 FF      392.8 SS / 38.5 FF
ring_out_*, scan_out[7] (out)                   411.1 SS / 91.2 FF      332.2 SS / 75.7 FF      412.7 SS / 89.6 FF      452.7 SS / 70.9 FF
==============================================  ======================  ======================  ======================  ======================

Outside their budget in run 023:

* Spine-side inputs, outside on 113, 9, 15 and 6 pins: late at SS on every copy, up to 72.7 ps
  (``u_ch3/req_data[228]``), and 11.3 ps early at FF on ``u_ch0`` (``req_data[231]``). Cause, read on run 020's tree
  stage database: the top's repairs time these inputs against the partition's timing view, whose setup
  arcs at the pins leave more than 500 ps of slack, so nothing holds the spine to the budget's 150 ps.
  The boundary registers sit at the spine's mean edge, but each drives its pin through its QN, a long
  wire and an INVx1 beside the pin: 178 to 203 ps from clock to pin at SS on placement estimates,
  where the derivation counted about 110 ps. Open; the repairs need the budget as a constraint at the
  pins, which the view does not carry (a data check from the partition's clock pin was tried on run
  020's tree stage database and times against the wrong edge).
* Response outputs late at SS by up to 47.4 ps (``rsp_data`` into the response buffer entries) and
  up to 24.8 ps early (run 019: 66.4 and 21.0 ps).
* ``u_ch1/scan_in[0]`` 4.9 ps late at SS, and ``u_ch0/ring_rst_n`` 17.0 ps early at FF: the ring reset
  register of ``u_ch0`` hangs, since run 023's own leaf edit (review item P21), on a one-buffer chain
  that reaches it earlier than the ring tree's other leaves.
* The receive inputs are within their budget on every pin of every copy, by 0.3 ps late and 5.8 ps
  early at worst (run 019: 8.1 ps early): the top now buffers the read data beside the partition pins
  as it buffers the returned clock, which is what the derivation above assumed (review item P15). The
  late margin is thin.

The shift mode repeats these minimums and passes every maximum. The check fails on run 023 (16
failures, 1,866 pin margins outside; run 019: 17 and 2,721), and the item stood in
``signoff/pending`` until runs 042 and 043.

Run 024 adds the routed ECO against the budgets to run 023 and changes no wire. Its check fails with 15
failures and 1,698 pin margins outside. The rows it moves, from its record: the spine-side inputs
-38.9, -11.0, -21.3 and -54.0 ps late at SS on ``u_ch0`` to ``u_ch3`` (109, 3, 3 and 2 pins outside),
``u_ch0`` still 11.3 ps early at FF; ``scan_in[5:0]`` 9.1 ps at worst, so ``u_ch1/scan_in[0]`` is within
its budget; the responses -27.3, -28.1, -18.1 and -34.1 ps late, their early margins unchanged; and
``u_ch0/ring_rst_n`` 13.3 ps early at FF. The receive inputs keep their 0.3 ps late margin at worst.

Budget check of runs 027 and 029
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 029 is the top built from channel run 027's views (run 028) with the budget ECO's register pass,
corrected for its own clock-to-output step (review item P22, trial 5). ``make budget-check`` on the
flat timing of runs 027 and 029 fails with 16 failures and 1,492 pin margins outside. Worst margins of
the func mode in ps, late then early, typed from the check's output:

==============================================  ======================  ======================  ======================  ======================
Group (func), worst late / early margin         u_ch0 (MX)              u_ch1 (MX)              u_ch2 (R0)              u_ch3 (R0)
==============================================  ======================  ======================  ======================  ======================
spine-side inputs (``req_*`` and others)        -15.6 SS / -16.4 FF     -13.2 SS / -1.1 FF      -0.7 SS / 11.9 FF       -18.5 SS / 15.9 FF
pins outside                                    207                     4                       2                       8
scan_in[5:0] (in)                               25.1 SS / 11.0 FF       -7.3 SS / 12.0 FF       16.1 SS / 24.1 FF       18.7 SS / 21.5 FF
phy_cmd_*, phy_sb_*, phy_wr_data (out)          63.5 SS / 49.9 FF       70.1 SS / 44.5 FF       80.5 SS / 35.1 FF       81.4 SS / 34.3 FF
req_credit, rsp_* (out)                         -45.8 SS / -1.7 SS      -52.8 SS / -8.1 SS      -42.4 SS / -15.2 SS     -48.0 SS / -12.8 SS
scan_out[5:0] (out)                             36.4 SS / 101.5 FF      56.9 SS / 83.3 FF       77.6 SS / 81.2 FF       69.6 SS / 81.8 FF
phy_rd_valid, phy_rd_data (in)                  0.0 SS / 6.8 SS         0.2 SS / 7.1 SS         0.1 SS / 6.6 SS         -0.3 SS / 7.0 SS
scan_in[6] (in)                                 1.9 SS / 56.4 FF        29.7 SS / 42.9 FF       16.6 SS / 52.8 FF       36.9 SS / 40.4 FF
scan_out[6] (out)                               49.1 SS / 98.4 FF       39.4 SS / 110.3 FF      52.5 SS / 94.5 FF       51.2 SS / 101.8 FF
ring_in_*, ring_rst_n, scan_in[7] (in)          365.4 SS / 34.5 FF      381.3 SS / 44.3 FF      374.9 SS / 29.8 FF      383.6 SS / 40.6 FF
ring_out_*, scan_out[7] (out)                   422.5 SS / 85.5 FF      323.6 SS / 71.8 FF      429.4 SS / 83.4 FF      440.1 SS / 80.5 FF
==============================================  ======================  ======================  ======================  ======================

Against run 024, the spine-side inputs are much nearer their late budget (-18.5 ps at worst, from
-54.0 ps), since the register pass moved the boundary flops that launch them to SLVT, and
``u_ch0/ring_rst_n`` is within its budget (34.5 ps early margin, from -13.3 ps). Worse: ``u_ch0``'s
inputs are 16.4 ps early at FF (11.3 ps in run 024) on 207 pins, and ``u_ch1``'s 1.1 ps; the responses
are up to 52.8 ps late (34.1 ps), while their early margins improved (-15.2 ps at worst, from -24.8 ps);
``u_ch1/scan_in[0]`` is 7.3 ps late again; and ``u_ch3/phy_rd_data[230]`` is 0.3 ps late, the receive
margin being thinner in partition run 027 (+0.85 ps of setup at its read capture, against +7.7 ps in
run 022). The item stood in ``signoff/pending`` until runs 042 and 043.

Budget check of runs 027 and 030
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 030 is run 029's routed database with the budget ECO of commit 97a0eb5: the register pass also
takes the registers of the top's own paths within 5 ps of missing, counts each Vt pair's own
clock-to-output step (RVT to SLVT as two steps, with RVT to LVT as the fallback), and the 1,028 read
data and valid buffers beside the partition pins go to SLVT (review items P15 and P22, trial 6).
``make budget-check`` on the flat timing of runs 027 and 030 fails with 15 failures and 1,492 pin
margins outside. The rows that differ from run 029's, in ps, typed from the check's output:

==============================================  ======================  ======================  ======================  ======================
Group (func), worst late / early margin         u_ch0 (MX)              u_ch1 (MX)              u_ch2 (R0)              u_ch3 (R0)
==============================================  ======================  ======================  ======================  ======================
spine-side inputs (``req_*`` and others)        -15.6 SS / -16.4 FF     -13.2 SS / -1.1 FF      -0.7 SS / 11.9 FF       -22.6 SS / 15.9 FF
pins outside                                    207                     4                       2                       9
phy_rd_valid, phy_rd_data (in)                  3.3 SS / 4.6 SS         3.4 SS / 5.0 SS         3.4 SS / 4.4 SS         3.0 SS / 4.8 SS
==============================================  ======================  ======================  ======================  ======================

The receive inputs are now inside their window on both sides in every copy (late 3.0 ps and early
4.4 ps at worst, from -0.3 ps and 6.6 ps), which was the aim of the buffer swap. ``u_ch3``'s
spine-side inputs are 4.1 ps later at worst (-22.6 ps on ``req_data[231]``, where run 029's worst was
-18.5 ps on ``req_data[54]``; 9 pins from 8): the launch register of ``req_data[231]``
(``g_data[3].data_q[231]``), an RVT flop that run 029 swapped straight to SLVT, goes to LVT now that
the two steps are counted. Every other row is as in run 029. The item stood in ``signoff/pending`` until runs 042 and 043.

Budget check of runs 031 and 032
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 031 and 032 rebuilt both levels from an empty build folder by the flow of runs 027 and 030. ``make
budget-check`` on their flat timing fails with 12 failures and 1,665 pin margins outside. The rows, in
ps, typed from the check's output:

==============================================  ======================  ======================  ======================  ======================
Group (func), worst late / early margin         u_ch0 (MX)              u_ch1 (MX)              u_ch2 (R0)              u_ch3 (R0)
==============================================  ======================  ======================  ======================  ======================
spine-side inputs (``req_*`` and others)        -48.9 SS / 5.3 FF       -77.9 SS / 5.7 FF       -1.4 SS / 3.0 FF        -52.1 SS / 2.4 FF
pins outside                                    10                      5                       1                       4
responses (``req_credit``, ``rsp_*``)           -46.6 SS / -29.5 SS     -54.6 SS / -12.5 SS     -50.4 SS / -19.1 SS     -45.2 SS / -15.3 SS
pins outside                                    250                     224                     248                     249
phy_rd_valid, phy_rd_data (in)                  4.0 SS / 4.3 SS         3.5 SS / 4.7 SS         4.7 SS / 3.8 SS         3.7 SS / 4.9 SS
==============================================  ======================  ======================  ======================  ======================

Against runs 027 and 030, the spine-side inputs keep their early budget in every copy, but the late
misses grow to 77.9 ps on fewer pins, with the register pass slowing 3,313 registers (run 030: 477); the
responses miss as before, ``u_ch1/scan_in[0]`` is within, and the receive inputs stay inside their
window. The item stood in ``signoff/pending`` until runs 042 and 043.

Budget check of runs 031 and 034
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 034 is run 032's placement with the balanced spine tree and the crowded leaf split (review items
P23, P24), on run 031's views. ``make budget-check`` on runs 031 and 034 fails with 14 failures and 1,577
pin margins outside. The rows, in ps, typed from the check's output:

==============================================  ======================  ======================  ======================  ======================
Group (func), worst late / early margin         u_ch0 (MX)              u_ch1 (MX)              u_ch2 (R0)              u_ch3 (R0)
==============================================  ======================  ======================  ======================  ======================
spine-side inputs (``req_*`` and others)        -27.7 SS / -2.3 FF      -61.9 SS / 5.9 FF       -3.0 SS / 7.0 FF        -41.8 SS / -6.5 FF
pins outside                                    40                      6                       1                       46
responses (``req_credit``, ``rsp_*``)           -54.8 SS / -18.9 SS     -49.4 SS / -18.6 SS     -47.7 SS / -17.9 SS     -51.9 SS / -7.2 SS
pins outside                                    233                     253                     253                     150
phy_rd_valid, phy_rd_data (in)                  4.0 SS / 4.3 SS         3.5 SS / 4.7 SS         4.7 SS / 3.8 SS         3.7 SS / 4.9 SS
==============================================  ======================  ======================  ======================  ======================

With the spine's registers closer together (36.5 ps of spread at SS against 71.6 ps), the late misses of
the spine-side inputs shrink and the responses' early misses too, while ``u_ch0`` and ``u_ch3`` now
miss their inputs' early side at FF. The register pass again slows about 3,200 registers. The item
stood in ``signoff/pending`` until runs 042 and 043.

Budget check of runs 035 and 036
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 036 is the top built by ``make`` from synthesis on partition run 035's views, the pair that today's
flow builds. ``make budget-check`` on runs 035 and 036 fails with 15 failures and 1,647 pin margins
outside. The rows, in ps, typed from the check's output:

==============================================  ======================  ======================  ======================  ======================
Group (func), worst late / early margin         u_ch0 (MX)              u_ch1 (MX)              u_ch2 (R0)              u_ch3 (R0)
==============================================  ======================  ======================  ======================  ======================
spine-side inputs (``req_*`` and others)        -16.8 SS / -6.5 FF      -1.2 SS / -16.7 FF      -2.1 SS / -1.7 FF       -54.9 SS / -3.3 FF
pins outside                                    90                      236                     10                      14
responses (``req_credit``, ``rsp_*``)           -44.5 SS / -7.2 SS      -58.8 SS / 1.7 SS       -46.8 SS / -14.6 SS     -44.3 SS / -11.5 SS
pins outside                                    154                     130                     214                     177
phy_rd_valid, phy_rd_data (in)                  3.9 SS / 4.0 SS         3.6 SS / 4.6 SS         3.8 SS / 4.0 SS         3.5 SS / 4.5 SS
==============================================  ======================  ======================  ======================  ======================

In flat timing of the same pair the copies' registers sit 1.3 to 22.5 ps after the common mean at SS
(``u_ch1`` the latest) and the spine's spread over 69.3 ps, so ``u_ch1``'s inputs now miss their early
side at FF on 236 pins. The register pass of the budget ECO slows no register (run 034: 3,203). The
responses' misses are traced in review item P26: their capture slots hang on clock-gated subtrees
whose early and late arrival at SS differ by up to 75 ps, which this section's derivation does not
count, and the top's hold repair puts one hold cell ahead of all six slots on a pin net. The item
stood in ``signoff/pending`` until runs 042 and 043.

Budget check of runs 040 and 041, re-derived budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition run 040 and top run 041 are the first pair built to the re-derived budgets, both by
``make`` at commit 214c9d7. ``make budget-check`` on them gives 1 failure and 1 pin margin outside. The
rows, in ps, typed from the check's output:

==============================================  ======================  ======================  ======================  ======================
Group (func), worst late / early margin         u_ch0 (MX)              u_ch1 (MX)              u_ch2 (R0)              u_ch3 (R0)
==============================================  ======================  ======================  ======================  ======================
spine-side inputs (``req_*`` and others)        72.7 SS / 6.6 FF        38.6 SS / 22.6 FF       78.0 SS / 21.3 FF       69.7 SS / 11.5 FF
responses (``req_credit``, ``rsp_*``)           104.8 SS / 14.2 SS      80.5 SS / 9.6 SS        55.6 SS / 10.0 SS       68.0 SS / 22.3 SS
core clock scan inputs (``scan_in[5:0]``)       9.4 SS / 14.1 FF        -1.9 SS / 14.9 FF       10.5 SS / 14.6 FF       5.5 SS / 11.9 FF
read data (``phy_rd_*``)                        2.4 SS / 4.8 SS         2.1 SS / 5.4 SS         3.1 SS / 4.8 SS         2.3 SS / 5.3 SS
pins outside                                    0                       1                       0                       0
==============================================  ======================  ======================  ======================  ======================

The one pin outside is ``u_ch1/scan_in[0]``, 1.9 ps late at SS in func mode against its 650 ps budget.
The spine-side inputs and the responses keep their budgets in every copy and both orientations.

Budget check of runs 042 and 043
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition run 042 and top run 043, the top built from synthesis on run 042's views, are the pair that
``make`` builds at the current commit. ``make budget-check`` on them finds every pin of every copy within
its budget in every mode at SS and FF. The rows, in ps, typed from the check's output:

==============================================  ======================  ======================  ======================  ======================
Group (func), worst late / early margin         u_ch0 (MX)              u_ch1 (MX)              u_ch2 (R0)              u_ch3 (R0)
==============================================  ======================  ======================  ======================  ======================
spine-side inputs (``req_*`` and others)        42.3 SS / 32.7 FF       68.8 SS / 26.7 FF       90.1 SS / 25.2 FF       42.8 SS / 23.2 FF
responses (``req_credit``, ``rsp_*``)           92.5 SS / 5.8 SS        66.9 SS / 8.1 SS        100.6 SS / 5.8 SS       109.2 SS / 18.6 SS
core clock scan inputs (``scan_in[5:0]``)       5.8 SS / 22.4 FF        2.0 SS / 15.2 FF        12.1 SS / 27.0 FF       10.6 SS / 13.3 FF
read data (``phy_rd_*``)                        3.0 SS / 4.7 SS         2.1 SS / 5.3 SS         2.9 SS / 4.6 SS         2.6 SS / 5.5 SS
pins outside                                    0                       0                       0                       0
==============================================  ======================  ======================  ======================  ======================

The thinnest margins are the read data (2.1 ps late at SS) and ``u_ch1/scan_in[0]`` (2.0 ps late at SS
in func). Against the budget views, the routed budget ECO of run 043 mended its one late path (-0.8 ps)
with one swap to SLVT and ended with one path 0.3 ps late after its early swaps; its log does not name
the pin. Timed flat, every pin of the pair is within its budget, and the pending item of the budget
check is removed.

Building the partition
----------------------

You run each stage from the repository root. A stage reruns only when the content of what it reads has
changed, which each stage's stamp under ``build/channel/stamps`` records with the files' hashes.

==============================  ======================================================================
Command                         Result
==============================  ======================================================================
``make channel-synth``          synthesis, with the cell count of each unit and the Vt mix
``make channel-floorplan``      size, pins, scan flops, macros, edge strips and power grid
``make channel-gpl``            global placement, scan stitching, and the checks that CI runs
``make channel-place``          repair, detailed placement, the checks on the legal placement and
                                the timing report
``make channel-check-test``     a bad layout and bad constraints, which the checks must reject
==============================  ======================================================================

After global placement the flow fails on an SDC command that names nothing, on ``check_setup``
(unconstrained endpoints, unclocked registers, ports without a delay, loops), on a macro outside the core,
off the grid or overlapping another, and on a supply pin off its net or a supply net that fails
``check_power_grid``. The shift constraints are held only to the names they use there, because OpenSTA
passes no clock through a clock gate whose test enable is held at 1, so the gated registers look
unclocked in that mode. ``scripts/check_floorplan.py`` then holds the placement to this document: the size
grid, the starting utilization, macro count, orientation, pin edges, slices and keep-outs, pin edges of
every port, routing and supply layers, the edge fences and the scan chains.
