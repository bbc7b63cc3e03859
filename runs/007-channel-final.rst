Run 007: channel routed to GDS
==============================

The macro band now sits on a row whose origin is a multiple of the M4 pitch (17.280 um), so the
register files' pins lie on M4 tracks, and the pin columns stay between M5 tracks as in run 005. The
channel was rebuilt from the floorplan with ``make channel-gpl channel-check-test channel-place
channel-cts channel-route channel-final`` at 8 threads, and the partition views were written from the
final database with ``make views``. Run 008 rebuilt it from the clock tree with two more buffering
steps, and its record shows the layout, which looks the same at this scale.

Detailed routing converged in seven iterations, against 14,500 violations left after three in run 005:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9989.
   [INFO DRT-0199]   Number of violations = 1141.
   [INFO DRT-0199]   Number of violations = 748.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:03:17, elapsed time = 00:47:05, memory = 11244.49 (MB)

Results
-------

Setup is at SS and hold at FF, in ps, each corner in a session of its own. The last row reads the
flow's SPEF of the final database.

======================  ======  =========  ========  =========  ==========  ========  ====
Stage                   Cells   Setup WNS  TNS       Hold WNS   Hold TNS    Overflow  DRC
======================  ======  =========  ========  =========  ==========  ========  ====
placed                  23,868  0.0        0.0
clock tree              29,113  66.2       0.0       -11.0      -309.0
detailed route          30,237  -30.3      -2,281.2  -19.1      -1,823.0    0         0
final (SPEF)            30,237  -49.5      -2,694.5  9.3        0.0
======================  ======  =========  ========  =========  ==========  ========  ====

Hold repair added 4,236 cells after the tree and 1,119 after global routing. Global routing used
48.2% of M2, 39.5% of M3, 27.9% of M4, 7.8% of M5 and 14.7% of M6, with 239,475 um of wire. The routed
row reads parasitics from the project's own extraction of the routed database, and the final row the
flow's SPEF, which is why the two hold figures differ.

Only the receive clock's group misses setup in the final database, down to -49.5 ps at the capture
register ``u_read_fifo/capture_data[41]``. That is review item P3: the capture registers' hold cells,
sized for FF, cost three times as much at SS. The worst core_clk path has 72.7 ps to spare, and the
ring_clk and path-delay groups meet with more.

The final SS report also finds 25 slew violations, up to 339 ps against 320 ps, on the clock gates'
``SE`` pins. ``test_mode`` is held at 0 by case analysis in the functional mode, so the flow's
repair never buffered its net, as it did not buffer ``scan_en`` before run 004.

=============  ===============  ==========
Clock          SS insertion     SS skew
=============  ===============  ==========
core_clk       178.1 to 288.7   110.6
=============  ===============  ==========

Run times at 8 threads: clock tree 104 s, global route 309 s, detailed route 2,980 s, filler 17 s,
final report 140 s and GDS 10 s.
