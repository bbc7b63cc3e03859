Run 008: channel with test_mode and scan outputs buffered
========================================================

.. image:: images/channel_final.png
   :width: 100%

The whole sign-off run of run 007 found ``test_mode`` unbuffered (25 clock gate ``SE`` pins over the
320 ps slew limit at SS) and four scan outputs driven by a flop with no buffer before the port. The
step after the clock tree now buffers ``test_mode`` with ``scan_en``, with their case analysis lifted,
and puts a BUFx2 in front of each such scan output. The buffer is made in odb, because
``insert_buffer`` crashed in the name uniquifier of this hierarchical netlist (signal 11 in
``odb::dbBlock::makeNewInstName``). The channel was rebuilt from the tree with ``make channel-cts
channel-route channel-final`` at 8 threads, while the top's detailed routing ran beside it, and the
views were written again from the final database.

.. code-block:: text

   Scan: scan_out[2] buffered
   Scan: scan_out[3] buffered
   Scan: scan_out[6] buffered
   Scan: scan_out[7] buffered

Results
-------

Setup is at SS and hold at FF, in ps, one corner per session. The routed row reads the project's own
extraction, and the final row the flow's SPEF.

======================  ======  =========  ========  =========  ==========  ========  ====
Stage                   Cells   Setup WNS  TNS       Hold WNS   Hold TNS    Overflow  DRC
======================  ======  =========  ========  =========  ==========  ========  ====
clock tree              29,118  66.2       0.0       -10.5      -310.8
detailed route          30,105  -30.3      -2,309.5  -19.1      -1,907.4    0         0
final (SPEF)            30,105  -51.6      -2,682.0  7.8        0.0
======================  ======  =========  ========  =========  ==========  ========  ====

Hold repair added 4,237 cells after the tree and 983 after global routing, which used 48.3% of M2,
39.5% of M3, 27.7% of M4, 7.8% of M5 and 14.7% of M6, with 239,613 um of wire. Detailed routing went
from 10,104 violations to none in seven iterations and took 57 minutes.

One slew miss is left at SS, 320.15 ps against 320 ps on ``u_scheduler/g_entry[1].u_entry_gate/u_icg/SE``.
The ``test_mode`` net was repaired with placement parasitics and has no margin after routing. The
receive capture registers still miss setup (review item P3). The partition's ``core_clk`` insertion
delay in the new slow view is 256.9 ps, against 197.7 ps in the clock-tree view that the top of run 006
was built with.

Run times at 8 threads: clock tree 104 s, global route 202 s, detailed route 3,426 s, filler 20 s,
final report 118 s and GDS 8 s.
