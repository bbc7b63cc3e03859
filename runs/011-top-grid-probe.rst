Run 011: top grid probe on run 009's views, stopped in detailed routing
=========================================================================

Run 011 built the top by ``make top-final`` from channel run 009's final views with the new top power
grid, the one-row halo in y at the partitions, the split of wide clock leaves and a hold margin on the
fabric inputs, to see them through the clock tree and global routing while channel run 012 was built.
It ran at 7 threads (restarted from 12 after one minute, so that run 012 could have 8). Its flow
differs from commit 1387a2d only in ``flow/ssc_top/post_clock.tcl``, where the 20 ps hold margin was
given to every fabric input (see below), and it had no slew and load margins in its repairs. It was
stopped in the second detailed routing iteration once run 012 was finished, to give its threads to run
013, which is built from run 012's views. It has no final database and no sign-off run.

Findings
--------

* The floorplan stage built the new grid (M7 at 4.32 um, M8 and M9 at 8 um, 1.8 um wide) without
  error, and ``make top-bumps`` wrote the same feed points as for run 010 (48 VDD and 54 VSS bumps, 136
  and 162 feed points), since the bump pitch and offset are unchanged.
* The tree split 19 leaf nets wider than 40 um with 23 buffers. The spine registers were at 379.9 ps at
  SS, and the partition feeds reached their pins at 191.5 to 213.5 ps against a target of 165.8 ps,
  as in run 010.
* The 20 ps hold margin on every fabric input put a hold buffer (HB4xp67, 93.6 ps at SS) on
  ``fab2_rsp_ready`` and the other response ready inputs, in front of the fabric ports' queue clock
  gates. Their enables then missed setup by up to 107.5 ps after the tree (-95.3 ps in the stage's
  last report, against -34.6 ps in run 010). The margin now applies to the request inputs alone, whose
  hold failed in run 010's sign-off.
* Global routing had no overflow. The denser M7 straps took M7's resource from 583,043 to 482,455
  tracks, and the top's signals used 1.65% of it. Global routing repair brought setup to +0.2 ps and
  added 1,286 hold buffers (1,688 at the tree).
* Detailed routing ended its first iteration with 34,024 violations at 7 threads, against 25,109 in
  run 010.

.. code-block:: text

   Clock: 19 leaf nets wider than 40 um split, 23 buffers added
   Clock: spine registers at 379.9 ps at SS, partition insertion 214.1 ps, feed target 165.8 ps
   u_fab2/g_queue_data[1].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1212.01 1319.52 -107.51 (VIOLATED)
      3    2.4   49.2   93.6 1131.9 v u_fab2/hold16105/Y (HB4xp67_ASAP7_75t_L)
   M7              482455          7947            1.65%             0 /  0 /  0

Run times at 7 threads: synthesis 56 s, floorplan 57 s, global placement 379 s, repair and detailed
placement 98 s, clock tree 318 s, global route 938 s.
