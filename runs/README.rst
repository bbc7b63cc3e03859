Run records
===========

Each run that decided something has a record beside this table. WNS and TNS are setup at SS with the
stage's parasitics (placement estimates before routing), in ps, and a WNS of 0.0 means that no endpoint
fails. Cells are the level's own placed cells, taps and the partitions left out. Hold is the worst hold slack at FF in
ps, with ideal clocks until a clock tree is built. Overflow is global-route overflow and DRC the router's
violation count, both blank until routing has run. Area is the die area in um2.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 10 10 9 9 9 7

   * - Run
     - Level, setting
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001
     - ``ssc_channel``, ``QUEUE_DEPTH`` 32
     - detailed placement
     - 37,805
     - -50.5
     - -1,251.4
     - -13.3
     -
     -
     - not kept
   * - 002
     - ``ssc_channel``, ``QUEUE_DEPTH`` 16
     - detailed placement
     - 23,956
     - 0.0
     - 0.0
     - -14.6
     -
     -
     - 10,608
   * - 003
     - ``ssc_top``, channel views from run 002
     - detailed placement
     - 45,721
     - 0.0
     - 0.0
     - 32.6
     -
     -
     - 83,645
   * - 004
     - ``ssc_channel``, clock tree and routing
     - global route (detailed route stopped)
     - 30,142
     - -43.7
     - -996.4
     - 3.0
     - 0
     - failed
     - 10,608
   * - 005
     - ``ssc_channel``, pin columns between M5 tracks
     - detailed route stalled (timing at the clock tree)
     - 29,086
     - -14.1
     - -14.1
     - -10.6
     - 0
     - 14,512
     - 10,608
   * - 006
     - ``ssc_top``, channel views of runs 005 and 008
     - GDS, whole sign-off run
     - 63,460
     - -62.3
     - -555.7
     - -36.1
     - 0
     - 0
     - 83,645
   * - 007
     - ``ssc_channel``, pins on M4 tracks
     - GDS, whole sign-off run
     - 30,237
     - -49.5
     - -2,694.5
     - 9.3
     - 0
     - 0
     - 10,608
   * - 008
     - ``ssc_channel``, test_mode and scan outputs buffered
     - GDS, whole sign-off run
     - 30,105
     - -51.6
     - -2,682.0
     - 7.8
     - 0
     - 0
     - 10,608
   * - 009
     - ``ssc_channel``, outline 2.52:1, 2.7 um grid, designed trees
     - GDS, whole sign-off run
     - 28,522
     - 5.7
     - 0.0
     - 8.0
     - 0
     - 0
     - 10,582
   * - 010
     - ``ssc_top``, final views of run 009, scripted partition feeds
     - GDS, whole sign-off run
     - 51,713
     - -20.4
     - -37.4
     - -15.3
     - 0
     - 0
     - 78,001
   * - 011
     - ``ssc_top``, views of run 009, new top grid, halo in y (probe)
     - detailed route, stopped in its second iteration
     - 50,001 at the tree
     - -95.3
     - -982.1
     -
     - 0
     - 34,024 after the first iteration
     - 78,001
   * - 012
     - ``ssc_channel``, register file and ``capture_valid`` clocks of their own
     - GDS, whole sign-off run
     - 28,143
     - 3.8
     - 0.0
     - 9.5
     - 0
     - 0
     - 10,582
   * - 013
     - ``ssc_top``, final views of run 012, new grid, halo in y, leaves split
     - GDS, whole sign-off run
     - 52,757
     - 1.2
     - 0.0
     - 3.8
     - 0
     - 0
     - 78,001
   * - 014
     - ``ssc_channel``, wide clock leaves split after the tree
     - GDS, whole sign-off run
     - 28,485
     - 2.0
     - 0.0
     - 10.8
     - 0
     - 0
     - 10,582
   * - 015
     - ``ssc_top``, views of run 014, boundary registers in bands, long nets buffered
     - GDS, whole sign-off run
     - 53,977
     - 0.3
     - 0.0
     - 5.2
     - 0
     - 0
     - 78,001
   * - 016
     - ``ssc_channel``, flow of run 014 rebuilt from an empty build folder
     - GDS, whole sign-off run
     - 28,265
     - 0.7
     - 0.0
     - 3.7
     - 0
     - 0
     - 10,582
   * - 018
     - ``ssc_channel``, flow of run 014 rebuilt on a new machine
     - GDS, whole sign-off run
     - 28,374
     - 1.3
     - 0.0
     - 9.3
     - 0
     - 0
     - 10,582
   * - 019
     - ``ssc_top``, views of run 018, response buffer enables from registers, reset registers apart
     - GDS, whole sign-off run
     - 55,935
     - 0.3
     - 0.0
     - 5.4
     - 0
     - 0
     - 78,001
   * - 022
     - ``ssc_channel``, scan stitch of commit f67f4f4
     - GDS, whole sign-off run
     - 28,231
     - 7.7
     - 0.0
     - 8.8
     - 0
     - 0
     - 10,582
   * - 023
     - ``ssc_top``, views of run 022, own leaves for far registers, fanout limit kept, read data buffered
     - GDS, whole sign-off run
     - 56,777
     - 0.03
     - 0.0
     - 6.0
     - 0
     - 0
     - 78,001
   * - 024
     - ``ssc_top``, run 023 with the routed ECO against the port budgets (Vt swaps only)
     - GDS, whole sign-off run
     - 56,777
     - 0.03
     - 0.0
     - 6.0
     - 0
     - 0
     - 78,001
   * - 027
     - ``ssc_channel``, run 022's flow from an empty build folder on a new machine
     - GDS, whole sign-off run
     - 28,231
     - 0.85
     - 0.0
     - 9.3
     - 0
     - 0
     - 10,582
   * - 028
     - ``ssc_top``, views of run 027, budget ECO with the register pass of commit f93f8b1
     - GDS, sign-off run stopped after slack failed
     - 56,792
     - -9.0
     - -18.3
     - pass
     - 0
     - 0
     - 78,001
   * - 029
     - ``ssc_top``, run 028 with the register pass's guard counting its own step (commit e11d4ba)
     - GDS, whole sign-off run
     - 56,792
     - -1.35
     - -1.6
     - 1.0
     - 0
     - 0
     - 78,001
   * - 030
     - ``ssc_top``, run 029 with the top's own paths in the register pass and the read data buffers at SLVT (commit 97a0eb5)
     - GDS, two whole sign-off runs
     - 56,792
     - 0.14
     - 0.0
     - 1.0
     - 0
     - 0
     - 78,001
   * - 031
     - ``ssc_channel``, the flow of runs 022 and 027 from an empty build folder at 14 threads (commit 252626c)
     - GDS, whole sign-off run
     - 28,359
     - 0.10
     - 0.0
     - 10.2
     - 0
     - 0
     - 10,582
   * - 032
     - ``ssc_top``, views of run 031, the flow of run 030 from synthesis (commit 252626c)
     - GDS, whole sign-off run
     - 56,355
     - 3.0
     - 0.0
     - 2.3
     - 0
     - 0
     - 78,001
   * - 034
     - ``ssc_top``, run 032's placement with the balance and the crowded leaf split (commit 08239dc), views of run 031
     - GDS, whole sign-off run
     - 56,278
     - 4.4
     - 0.0
     - 5.1
     - 0
     - 0
     - 78,001
   * - 035
     - ``ssc_channel``, run 031's placement with the receive hold trim (commit af3a7d2), 4 threads
     - GDS, whole sign-off run
     - 28,275
     - 22.8
     - 0.0
     - 7.7
     - 0
     - 0
     - 10,582
   * - 036
     - ``ssc_top``, built by ``make`` from synthesis on run 035's views (budget ECO of commit 928e88e)
     - GDS, whole sign-off run
     - 55,971
     - 2.7
     - 0.0
     - 3.3
     - 0
     - 0
     - 78,001
   * - 037
     - ``ssc_top``, run 036's placement with registers moved off trunk nets and the ring clock pins buffered (commit 140cd14), 14 threads
     - GDS, whole sign-off run
     - 55,903
     - 1.6
     - 0.0
     - -11.7
     - 0
     - 0
     - 78,001
   * - 038
     - ``ssc_channel``, built from synthesis to the re-derived spine-side budgets (commit fc1a34a), 4 and 8 threads
     - GDS, whole sign-off run
     - 28,785
     - 19.8
     - 0.0
     - 11.0
     - 0
     - 0
     - 10,582
   * - 040
     - ``ssc_channel``, built from synthesis with the core drain that waits for owed lines (commit 09e453f), 8 threads
     - GDS, whole sign-off run
     - 28,729
     - 21.2
     - 0.0
     - 9.7
     - 0
     - 0
     - 10,582
   * - 041
     - ``ssc_top``, built from synthesis on run 040's views with port hold repaired at global routing (commit 214c9d7), 12 threads
     - GDS, whole sign-off run
     - 55,520
     - 2.7
     - 0.0
     - 2.6
     - 0
     - 0
     - 78,001
   * - 042
     - ``ssc_channel``, run 040's placement with registers moved off trunk nets at the tree stage (commit 7f5f977), 3 and 6 threads
     - GDS, whole sign-off run
     - 28,731
     - 20.9
     - 0.0
     - 11.9
     - 0
     - 0
     - 10,582
   * - 043
     - ``ssc_top``, built from synthesis on run 042's views (flow of commit 214c9d7), 12 threads
     - GDS, whole sign-off run
     - 56,167
     - 5.0
     - 0.0
     - 6.9
     - 0
     - 0
     - 78,001

Run 017, the top built from run 016's views at commit f94ea62, reached GDS, but its build folder was
lost before its sign-off run; it has no record and no figure.

Runs 020 and 021 have no record: run 020, the top at commit e8f3a9b, was stopped in detailed routing
when its session ended, and its placement and tree stage databases served as the probe for the tree
stage changes of run 023 (their figures are in that run's record); the number 021 was not used.

Runs 025 and 026 have no record. Run 025, the tree stage on budget views of the inputs alone, was
stopped in global routing (review item P22, trial 2). Run 026, run 023's placement with the spine's own
clock leaf chains padded towards their target arrival, reached the routed budget ECO, which ended at
-87.4 ps late and -67.9 ps early against the budget views (run 024: -79.2 and -64.8 ps), with hold at
-1.0 ps after the first ECO; its build folder was lost with its machine before its final stage, and the
padding was dropped (review item P22, trial 4).

Run 028, the top built by ``make top-final`` from run 027's views (synthesis to placement at 11
threads, from the tree stage on at 14), reached GDS in two sessions; its sign-off run was stopped once
``slack`` had failed on a register that the budget ECO's register pass had slowed (record 028). Run 029
repeats only its budget ECO, final report and GDS with that pass corrected.

Run 030 repeats run 029's budget ECO, final report and GDS with the register pass extended to the
top's own paths and the read data buffers moved to SLVT (record 030). A first run of that stage, with
no RVT-to-LVT fallback in the register pass, was stopped before its final stage and has no number.

Runs 031 and 032 rebuilt both levels from an empty build folder on a new machine by ``make
channel-final`` and ``make top-final`` on a clean checkout of commit 252626c (records 031 and 032).
Run 033 is run 032's placement taken through the tree stage of commit 5bf9041 (at 4 threads), which balances the
spine's ungated registers to the gated ones: its tree stage ended at setup WNS -29.9 ps (TNS -50.0 ps)
with 3,443 hold buffers, and global routing's repair at +1.09 ps with no overflow (run 032: -48.4 ps,
-115.1 ps, 3,497 and +0.31 ps). Its first detailed routing, at 8 threads, was killed by the kernel for
want of memory beside run 032's final stage; the second was stopped in its second iteration to free the
machine for run 032's checks and run 034, so it has no routed figure and no record.

Run 034 took run 032's placement through the tree stage of commit 08239dc (6 threads), which adds the
split of clock leaves of more than 16 registers to run 033's balance. Its first detailed routing (12
threads) was stopped; the run was then finished from global routing at 11 threads in the same build
folder (record 034).

Run 035 took run 031's placement through the partition's tree stage of commit af3a7d2 (record 035). Two
earlier tries on the same placement were stopped: a hold repair with a 20 ps setup margin, which changed
nothing (stopped in detailed routing), and a trim that only removed hold cells with 20 ps of hold kept
(8 cells, setup unchanged; tree stage only). A third, whose trim re-estimated all parasitics after each
change, was stopped for its run time before the tree stage ended.

Run 036 is the top that ``make top-final TOP_BUILD=build/top_z`` built from synthesis on run 035's
views, over two sessions (10 threads to global routing, 14 from global routing on); it was stopped once
after the routed ECO so that its budget stages ran under a ``make`` that had read commit 928e88e
(record 036).

Run 037 took run 036's placement through the tree stage of commit 140cd14 (record 037). Its tree stage
was started once at commit 8c4597e and stopped after a few minutes, to add the ring clock pin buffers.
Its routed hold at FF misses sign-off (review item P28); a scripted hold ECO on its routed database was
stopped in its detailed routing and is not in the flow.

Run 038 is the partition built from synthesis to the re-derived spine-side budgets of commit fc1a34a
(record 038). Synthesis to the tree stage ran at 4 threads beside run 037's routing, and from global
routing on at 8 threads once run 037's detailed routing had ended. No top has yet been built on it.

Run 039, the top that ``make top-final`` started on run 038's views, reached global routing (tree stage
setup WNS -41.6 ps, TNS -316.4 ps, 2,771 hold buffers) before its build folder was lost with its
machine; it has no record. Run 040 is the partition rebuilt from synthesis on an empty build folder with
the RTL of commit 09e453f (record 040). Run 041 is the top built by ``make top-final`` on run
040's views (record 041); run 040 and run 041 are the pair of flat timing and the budget check. Run 042
is run 040's placement through the tree stage of commit 7f5f977 (record 042), built beside run 041's
sign-off. Run 043 is the top built by ``make top-final`` on run 042's views (record 043); run 042 and
run 043 are the pair that ``make`` builds at the current commit, and the pair of flat timing, the budget
check, the cell accounting, the pin plan and the hand-off views.
