Run 005: channel with the pin columns between M5 tracks
=======================================================

The floorplan now steps each register-file pair by sites until both pin columns lie 4 to 20 nm right
of an M5 track centre (review item P4), and the floorplan check fails a macro outside that window.
The channel was rebuilt from the floorplan with ``make channel-gpl channel-check-test channel-place
channel-cts channel-route`` at 8 threads.

Pin access held: detailed routing passed the point where run 004 stopped, and reported no DRT-0255.
It then stalled. Three iterations of 13 to 17 minutes each left about 14,500 violations, nearly all on
M4, V4 and M5, and the run was stopped in its fourth iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22869.
   [INFO DRT-0199]   Number of violations = 14670.
   [INFO DRT-0199]   Number of violations = 14512.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     19      0    883      0    131      0
   Metal Spacing        4     15      0    133      0    929      0    638      0      1
   Rect Only            0      0      0      0      0   1640      0      0      0      0
   Short                0     27      1     24      0    163    549    664      3      7
   eolKeepOut           0    234      0     26      0   2183      0   5155      0     15

The register file's pin centres lie 12 nm above a multiple of 48 nm in the macro, as the M4 tracks
do in the die. The macro band was placed at y = 16.470 um, which is 6 nm off the 48 nm pitch, so every
one of the 1,648 pins lay 6 nm off its track. Each access then needs a jog on M4, which breaks the
M4 rectangle rule and the M5 end-of-line keep-outs above it. The band now takes the nearest row whose
origin is a multiple of 48 nm (17.280 um), and the floorplan check fails pins off the M4 tracks. Run
007 is the rebuild.

Results up to global routing
----------------------------

Setup is at SS and hold at FF, in ps, one corner per session with placement parasitics.

======================  ======  =========  ========  =========  ==========  ========
Stage                   Cells   Setup WNS  TNS       Hold WNS   Hold TNS    Overflow
======================  ======  =========  ========  =========  ==========  ========
placed                  23,898  0.0        0.0
clock tree              29,086  -14.1      -14.1     -10.6      -374.1
global route                                                                0
======================  ======  =========  ========  =========  ==========  ========

Hold repair after the tree added 4,188 cells for 3,315 endpoints, and the repair after global
routing 796 BUFx2 cells for 487 endpoints. Global routing used 48.8% of M2, 38.8% of M3, 27.7% of
M4, 9.0% of M5 and 15.3% of M6, with 240,948 um of wire.

Trials
------

Two trials on copies of this run's placement and of run 004's tree were made for the open clock items
(P3, P5 in the review table), and neither was kept:

* Hold repair of the input paths first with plain buffers, then the rest with the HB cells. The
  input paths alone took 4,127 BUFx2 for 557 endpoints (7.4 each), against about 800 HB cells.
* Balancing core_clk's clock gates. Measured by group on run 004's tree at SS, the registers behind
  each gate are 23 to 35 ps before the free registers' mean of 260 ps, and the free registers
  themselves spread from 240 to 300 ps. A buffer ahead of each early gate, or moving the gates and
  register-file clock pins onto other tree nets, left setup at -33 to -62 ps against -15 ps before.
  The tree builder's ``-balance_levels`` given through ``CTS_ARGS`` did not reach the command.

Not run: detailed routing to completion, the GDS, extraction, the final views and the sign-off run.
