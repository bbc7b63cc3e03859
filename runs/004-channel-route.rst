Run 004: channel partition clock tree and routing
=================================================

.. image:: images/channel_route.png
   :width: 100%

The placed channel of run 002 was taken through the clock tree and global routing with
``make channel-cts channel-route`` at 8 threads. Detailed routing stopped in its first iteration, so
there is no routed database, GDS, final view or sign-off result from this run. The picture shows the
globally routed database.

Clock tree
----------

The tree was built for ``core_clk``, ``phy_rx_clk`` and ``ring_clk`` from BUFx12f cells, with clock
wires estimated on M5. The 16 register file clock pins were taken off their nets before the tree was
built and then put on the leaf net of the register tree driven closest to each pin. The constraints
were read again with the tree built, so that the port budgets count from the registers' mean arrival.
Setup was repaired first, then hold at both corners to a margin of 15 ps.

The placement had left ``scan_en`` as one unbuffered net of 5,350 pins, because the functional mode
holds it at 0 and the port buffering skips inputs under case analysis. Its slew was 18 ns at FF. The
clock tree step buffers it with the case analysis lifted (207 buffers in two nets).

The kit's HB1xp67 to HB4xp67 delay cells, which the platform's ``*xp*`` pattern bars, are allowed in
RVT during the hold repair after the tree and nowhere else. A receive input needs about 100 ps
at FF, which is three HB4xp67 cells (36 ps each at FF) against eight BUFx2 cells. The global route
repair runs under the platform's list and used BUFx2.

.. code-block:: text

   Clock core_clk
    184.6 source latency u_scheduler/g_entry[5].stored_row[11]$_DFF_P_/CLK ^
   -307.5 target latency u_scheduler/pick_row[11]$_SDFF_PP1_/CLK ^
   -130.9 hold skew
   [INFO RSZ-0046] Found 3232 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Insertion delay and skew were measured with placement parasitics, one corner per session, in ps:

============  ===============  ==========  ===============  ==========
Clock         SS insertion     SS skew     FF insertion     FF skew
============  ===============  ==========  ===============  ==========
core_clk      184.5 to 312.8   128.2       111.6 to 198.4   86.8
phy_rx_clk    142.7 to 205.2   62.5        83.4 to 123.8    40.4
ring_clk      93.3 to 118.5    25.1        54.8 to 70.6     15.8
============  ===============  ==========  ===============  ==========

The tree builder puts the 84 clock gates on a tree of their own, as it does with macros, and does
not balance the registers behind them against the free registers. At SS the gated registers of the
scheduler's entries are clocked at 184.6 ps and the free pick registers at 307.5 ps. Only 257 of the
3,232 hold endpoints are receive inputs, so most of the 4,341 HB4xp67 cells went to paths inside
``core_clk``, where this skew is the likely cause. The hold cells also went into the scheduler's pick
loop, which then missed setup by 15 ps. The hold miss left after the tree (-7.1 ps at FF) is on
the receive input ``phy_rd_data[134]``, where more delay would break setup.

Global route
------------

Global routing on M2 to M6 needed three extra iterations and then had no overflow. The congestion
report file was not written, because no gcell overflowed. Usage was 48.6% on M2, 37.6% on M3, 28.4% on
M4, 8.7% on M5 and 20.1% on M6, and the wire length 243,478 um. The repair that follows global
routing fixed two setup endpoints (-29.8 ps to +1.4 ps) and 569 hold endpoints with 834 BUFx2 cells.
The last endpoints that it repaired were scan inputs of the receive capture registers.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          1156429        336691           29.11%             0 /  0 /  0
   [INFO RSZ-0046] Found 569 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 834 hold buffers.

Detailed route failure
----------------------

Detailed routing stopped 20% into its first iteration, after 258 s, on four nets that end on the left
edge of ``u_write_queue/u_slice3/u_macro``:

.. code-block:: text

   Failed to find a path between pin u_write_queue/u_slice3/u_macro/rdata_out[5] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net line_read_data\[197\] in worker of routeBox
   ( 135660 15960 ) ( 139650 19950 ).

Every failure lies in the column of router workers from x = 135.66 um to 139.65 um, which holds that
macro's pin edge at x = 138.088 um. Three trials on a copy of the globally routed database failed in
the same way:

* With the M5 supply straps 1.5 um left of the pins removed.
* With M5 blocked over every register file's pin column and pin access run again.
* With the route guides made again on a shifted global routing grid. Other nets failed, on the same
  macro and in the same workers.

A fourth trial moved the macro 0.108 um to the left and routed again from global routing. It passed
the point of failure, and the router stopped at 70% of its first iteration on the same error at
``u_write_queue/u_slice1`` and ``u_read_fifo/u_slice1``. Across all eight register files the pattern
is the same. Each pin is 24 nm wide on M4, and the router fails on exactly the macros where an M5
track (12 nm + k x 48 nm) passes through the pins:

=============================  ======  =============  ===============  ======
Register file                  Edge    Pin column x   M5 track in pin  Failed
=============================  ======  =============  ===============  ======
``u_write_queue/u_slice0``     west    20.530 um      no               no
``u_read_fifo/u_slice0``       east    37.226 um      no               no
``u_write_queue/u_slice1``     west    53.902 um      yes              yes
``u_read_fifo/u_slice1``       east    70.598 um      yes              yes
``u_write_queue/u_slice2``     west    104.716 um     no               no
``u_read_fifo/u_slice2``       east    121.412 um     no               no
``u_write_queue/u_slice3``     west    138.088 um     yes              yes
``u_read_fifo/u_slice3``       east    154.784 um     no               no
=============================  ======  =============  ===============  ======

The floorplan must place every register file so that its pin column lies between two M5 tracks, that
is, with (x - 12 nm) mod 48 nm between 0 and 24 nm for the column's left edge x. Moving the
``u_slice1`` pair 18 nm and the ``u_slice3`` pair 12 nm to the left satisfies this. A fifth trial did
so and routed again from global routing. The first iteration then completed with 23,843 violations
and no DRT-0255, after 16 minutes. The trial was stopped early in the second iteration, so
convergence is not known. The floorplan is not changed by this run, so ``make channel-route`` still
stops at the error.

Results
-------

Setup is at SS and hold at FF, in ps, from one corner per session with placement parasitics.

======================  ======  =========  ========  =========  ==========  ========  ====
Stage                   Cells   Setup WNS  TNS       Hold WNS   Hold TNS    Overflow  DRC
======================  ======  =========  ========  =========  ==========  ========  ====
placed (run 002)        23,956  0.0        0.0       -14.6      not kept
clock tree              29,301  -15.0      -15.0     -7.1       -103.7
global route            30,142  -43.7      -996.4    3.0        0.0         0
detailed route          failed
======================  ======  =========  ========  =========  ==========  ========  ====

Run 002 had ideal clocks, and its hold figure is from that state. After global routing the worst
setup paths are the receive inputs (``u_read_fifo/capture_data[166]``, -43.7 ps). Their hold cells
add about three times as much delay at SS as at FF, which uses up the setup slack that the receive
budget leaves. The repair saw +1.4 ps with global route parasitics and both corners loaded.

The clock tree took 94 s, and global routing with its repair 251 s.

Not run: detailed routing to completion, filler and metal fill, extraction, the GDS, timing with
extracted parasitics, the final views and the sign-off run. The shift mode was not timed by these
reports.
