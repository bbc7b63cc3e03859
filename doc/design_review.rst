Design review
=============

The architecture plan was reviewed against the requirements before design work began, by reviewers who
had no part in it. Each finding below was shown with a concrete failing case and fixed in the plan. The
specification was then read against the requirements a second time, and the cases that held are listed
as S1 to S5. Findings that the project made itself while counting its own loops and budgets are P1
onwards. The floorplan of the outline at RTL freeze (the partition at 163.296 um by 64.8 um, the 2.7 um
supply grid and the top that follows) was read once more by a reviewer with no part in it, and its
findings are F1 to F9. The last column names the testbench run, model or flow run that covers each finding. A finding
whose cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two credits into a spine buffer at the crossbar centre, a channel launches two beats in six
       cycles (43 GB/s in all).
     - serious
     - Response buffers beside the partition pins, and every credit or ready loop gets as many entries
       as its counted round trip (see P1).
     - bench run ``workload`` (``throughput_gbps``)
   * - R2
     - A bank timer loaded with 4 holds a bank five cycles, so traffic over exactly four banks moves four
       beats in five cycles.
     - serious
     - The timer is loaded with 3, so a bank is busy four cycles counting the issue cycle.
     - bench run ``banks4``, pipeline model
   * - R3
     - A read held back by credits is passed by a younger write to its line and returns the new data.
     - serious
     - An entry is eligible only when no older valid entry targets its bank.
     - bench run ``same_line``, pipeline model
   * - R4
     - A port holding ``rsp_ready`` low while another streams writes leaves completions with no storage.
     - serious
     - Every command takes a tag FIFO entry at its pick, and responses leave each channel in issue order.
     - bench run ``stall``, message model
   * - R5
     - Resets leak credits and misalign the read-return FIFO (a late line shifts every later read).
     - serious
     - Realign the read pointer at the end of the drain, and count credits so that none is made or lost
       (see S1 and S2).
     - bench run ``resets``, message model
   * - R6
     - Training starts with reads in flight, displaces commands in the formatter and ignores bank
       timers.
     - serious
     - Training waits for an idle scheduler and an empty formatter, and uses the bank timers and the tag
       FIFO. A lane without a window sets a failure bit, and reads then return errors.
     - bench run ``training``
   * - R7
     - A top tree balanced to the partition clock pins breaks PHY transmit setup and boundary hold.
     - serious
     - The top's tree is balanced to the registers inside the partitions.
     - flat timing run (not run yet)
   * - R8
     - Cell estimates leave out boundary registers, port buffers, repeaters and hold cells.
     - serious
     - ``QUEUE_DEPTH`` is set from the placed partition's count, and the spine's estimate is corrected
       from its first synthesis and placement.
     - run table, cell counts
   * - R9
     - Receive inputs fail hold at FF by about 60 ps with a 0 ps minimum delay.
     - minor
     - The south strip holds room for about four delay cells per receive bit.
     - partition timing at FF (not run yet)
   * - R10
     - A second training run overwrites fabric data in its pattern block.
     - minor
     - Row 8191 is reserved for training, and fabric requests to it get an error response.
     - bench run ``ring`` (reserved row)
   * - R11
     - A 64 um partition misses the 8.64 um grid, and an 86 um spine cannot carry its bus wires.
     - minor
     - Partitions 60.48 um tall, a spine about 94 um tall, a die about 340 um by 220 um. At RTL freeze
       the outline became 163.296 um by 64.8 um on a 2.16 um step (review F5), with a spine of 95.04 um
       and a die of 334.368 um by 233.28 um.
     - floorplan check script, global routes of runs 009 and 010 (no overflow)
   * - S1
     - After a receive reset with ``rsp_ready`` held low, about 30 old reads are still in the tag FIFO
       when the drain ends. New reads resume, and the head old read takes the first new line without an
       error, so every later read gets the wrong line.
     - serious
     - Reads go to the PHY again only when the drain has passed and no read that went to the PHY is left
       in the tag FIFO. Until then every such read is answered with an error.
     - bench run ``resets`` (receive reset with a stalled port)
   * - S2
     - Reloading 64 tag credits after a receive reset while 8 writes are still in the tag FIFO makes 72
       credits, and 72 reads overwrite eight FIFO entries. Error answers that return no credit stop
       writes.
     - serious
     - Every entry that leaves the tag FIFO returns one credit, error answers included, and there is no
       reload after a receive reset.
     - bench run ``resets``, message model
   * - S3
     - A channel held in receive reset stops picking reads, its queue fills, its credits stop, and the
       in-order fabric port buffers then stop all four channels.
     - serious
     - The stopped channel keeps picking and answers its reads with errors without sending them to the
       PHY, so its credits keep flowing. Writes are served.
     - bench run ``resets`` (long receive reset under traffic from every port)
   * - S4
     - A core reset during training leaves the PHY at a sweep code, and reads afterwards return wrong
       data without an error.
     - serious
     - A core-domain ``trained`` flag, cleared by a core reset and at the start of a run and set only by
       a successful run. Reads return errors while it is clear.
     - bench run ``training`` (core reset during a run)
   * - S5
     - The ring accepts a command while the core logic behind it is in reset, and the command is lost.
     - serious
     - The hub holds ``ring_cmd_ready`` low until the core drain has passed, and a node answers with an
       error a command whose core handshake is cut by a core reset. The core side ignores a request that
       is already high when it leaves reset.
     - bench run ``ring`` (ring command during core reset)
   * - P1
     - The plan counts the channel's response loop from the launch (four cycles). The response decision
       comes two cycles earlier because of the read-return FIFO's macro read, so four credits carry two
       thirds of a beat per cycle.
     - serious
     - The loop is counted from the decision (six cycles), and the spine's buffer beside each partition
       has six entries.
     - bench run ``workload`` (``throughput_gbps``)
   * - P2
     - A same-bank dependency matrix written only at allocation keeps a stale bit for a freed entry. Two
       requests A and B to one bank wait behind training, A is picked, C to the same bank reuses A's
       entry, and B now waits on C while C waits on B.
     - serious
     - No dependency matrix. The oldest-eligible pick keeps same-bank order by itself, because every
       eligibility condition is shared by all entries of a bank.
     - pipeline model (deadlock found, then 1,184,136 states clean), bench run ``training`` (requests to
       16 shared banks wait behind a training run), and the scheduler's same-bank order assertion in
       every bench run
   * - P3
     - The receive capture clock passes a clock gate and a 256-sink tree, 83 ps at FF and 143 ps at SS.
       Hold cells sized for FF add about three times their delay at SS, so the capture registers miss
       setup by 43.7 ps after global routing. The review's R9 assumed 73 ps of latency and 360 ps of
       setup slack.
     - serious
     - Fixed in run 009. The capture registers have a tree of their own (gate at the ``phy_rx_clk`` pin,
       one driver, eight leaves of 32), which brings the capture clock to 106.8 to 121.0 ps at SS and 60.3
       to 75.0 ps at FF, and hold is repaired with the LVT and SLVT hold buffers alone, whose SS to FF ratio
       is 1.75 to 1.9. The receive budget is derived from the measured tree in the floorplan document.
       Setup at SS is +5.7 ps. ``capture_valid`` stayed on the receive register tree, 55.7 ps ahead of
       the capture tree's mean. Fixed in run 012: it has a branch of its own from the pin, matched to
       the capture tree within 10 ps, and the port skew passes. Setup at SS is +3.8 ps.
     - runs 004, 005, 009 and 012 (sign-off ``slack``, ``clocks``)
   * - P4
     - An M5 track passes through the 24 nm M4 pins of three register files, and detailed routing stops
       on pin access (DRT-0255).
     - serious
     - Open: the floorplan keeps each macro's pin column between M5 tracks. Moving the two failing pairs
       by 18 nm and 12 nm let the first routing iteration finish.
     - run 004
   * - P5
     - The clock tree builder puts the 84 clock gates on a tree of their own. The hold check then sees
       the scheduler's entry registers clocked 123 ps before the free pick registers at SS, hold repair
       adds 4,341 delay cells, and the pick loop misses setup by 15 ps. Placement also leaves
       ``scan_en`` as one unbuffered net of 5,350 pins.
     - serious
     - Partly fixed in run 009. Clusters of at most 16 registers within 30 um, scan chains that keep
       each clock net's registers together, and hold repair with the hold buffers alone took the hold
       cells from 5,274 to 3,801 and the core clock's spread at the registers from 45.0 to 36.1 ps at
       SS. The gated branches are still about 130 ps ahead of the deepest free registers in the tree
       builder's own report. Moving each gate beside its registers before the tree changed nothing.
       ``scan_en`` and ``test_mode`` trees are built after the tree with 20% of the slew limit in hand.
     - runs 004, 005 and 009 (``make channel-clock-report``)
   * - P6
     - From a random start, the spine's reset synchronizer output is itself random for its first two
       edges, so the response crossbar's overflow assertion, which checks whenever ``rst_n`` is high,
       fires at the first edge on random buffer state. The gate-level runs of the sign-off command
       fail on it from every start but one.
     - moderate
     - The testbench holds the design's assertions off (``$assertoff``) from time 0 until its first
       core reset has been held for 12 edges, when it also starts judging the ports. Every gate-level
       run then passes from every start on run 007's netlists.
     - run 007 sign-off (gatesim), then ``signoff run ... --only bench,gatesim``
   * - P7
     - The channel's static drop is 1.47% on VDD and 1.33% on VSS against 0.6%, worst at
       ``u_read_fifo/u_slice0/u_macro``, fed over the 11 M6 supply pin shapes of the abstract.
     - serious
     - Fixed in run 009: M5 and M6 straps at 2.7 um (three of each rail over every register file, 23
       and 24 M6 pins). The drop is 0.574% on ``VDD`` and 0.541% on ``VSS``. The drop along the M6 pins
       between the top's M7 straps is counted at neither level (review item F2).
     - runs 007 and 009 (sign-off ``ir``)
   * - P8
     - Clock slew at the registers reaches 107.8 ps at TT against 60 ps, at 180 of the 5,350 clock pins
       (``u_ingress/line_write_data[15]``).
     - serious
     - Partly fixed in run 009: clusters of at most 16 within 30 um took the pins over 60 ps from 171 to
       41 (112.1 ps). Each of the 41 sits on a leaf that also drives two register-file clock pins of
       25 fF. Partly fixed in run 012: each register file has a leaf buffer of its own for each clock,
       and 6 pins remain at 61.8 ps, all on one leaf of the gated ``u_ingress/data_clk`` whose 16
       registers the tree builder spread over 113 um, in spite of the 30 um cluster limit. Fixed in run
       014: leaf nets wider than 40 um are split after the tree (7 leaves, 8 buffers), and sign-off's
       worst clock slew at the registers is 49.9 ps at TT, with no pin over.
     - runs 007, 009, 012 and 014 (sign-off ``clocks``)
   * - P9
     - The top's tree puts the spine's 56 clock gates and the partitions' clock pins on one macro tree.
       The spine's registers are clocked from 211.9 ps to 529.8 ps at SS, the latest behind the
       response crossbar's slot gates, and the partitions' registers at about 409 ps, so R7's balance
       to the partitions' registers is not met. Hold repair at the top had 13,240 endpoints.
     - serious
     - Fixed on the means in run 010: the partitions' ``core_clk`` pins are fed by script from the
       clock port, timed by the partition's insertion delay from its slow view, and flat timing puts
       each copy's registers within 4.8 ps of the common mean at SS (spine -1.1 ps). Hold cells at the
       top fell from 13,806 to 3,041. The spine's own spread (346 to 488 ps at SS) left 63 port
       registers over the 50 ps port skew, and 27 crossbar clock pins over 60 ps of slew on leaves of
       up to 118 um. Run 013 splits leaves wider than 40 um after the tree: 2 pins stay over (76.4 ps),
       the spine spreads 372 to 481 ps, and 16 port registers (``u_fab0/head_data``) stay 53.4 ps
       early. The spine's mean moved 26 ps later between the tree's placement estimate, which sets the
       partitions' feeds, and the extracted database, so flat timing misses hold between the levels at
       SS by 12.8 ps. In run 015, with the boundary registers in bands (P16), the spine's port registers
       spread at most 43.4 ps from the mean and its worst clock edge at a register is 57.8 ps at TT:
       sign-off's ``clocks`` check passes. From run 015 the hold repair at the tree derates the
       partitions' arcs 10% early,
       and the responses hold +19.1 ps at SS in flat timing. The spine's mean again moved 16 ps later
       than its estimate, the partitions' feeds were already at their least delay, and ``u_ch0``'s
       registers landed 17 ps after the common mean: 55 request inputs of ``u_ch0`` and ``u_ch3`` miss
       hold at FF by 4.0 ps. From run 019 that repair also derates the partitions' hold checks 10% early
       (commit 3d40d96): flat timing of runs 018 and 019 is clean in every mode at SS and FF (hold
       +4.9 ps at FF), with the spine 5.3 ps before the common mean at SS and the copies 0.4 ps before
       to 7.3 ps after it. Fixed for flat timing; the spine-side budget misses remain under P16.
     - runs 006, 010, 013, 015 and 019 (sign-off ``clocks``, ``make flat-timing``)
   * - P10
     - The top of run 006 was built against the partition's clock-tree views to start early, and
       sign-off's macro check finds the abstract's obstructions changed in the final views. Its
       routing check also finds four VSS rails on M2 touching the final abstract's obstruction at the
       partitions' inner edges (for example at 88.983 um, 164.165 um beside ``u_ch0``).
     - moderate
     - Partly fixed in run 010, built by ``make`` from the final views: the macro check passes. The four
       rail shorts remained, at the middle of each copy's spine edge, where the top's rows met the
       partition with no halo across the rows. Fixed in run 013 by a one-row halo in y
       (``MACRO_ROWS_HALO_Y``): the routing check passes.
     - runs 006, 010 and 013 (sign-off ``macros``, ``routing``)
   * - P11
     - The 32 nets around the spine's 16 scan port buffers, whose instance names held brackets
       (``scan_out[39]_port_buffer``), have no parasitics in sign-off's extraction, and its power and
       drop analysis stop because the parasitics name an instance that the netlist escapes differently.
     - moderate
     - Fixed: the buffers and nets are named without brackets (``scan_out_39_port_buffer``), and run
       010's parasitics, power (313.86 mW for the block at TT) and drop checks run.
     - runs 006 and 010 (sign-off ``parasitics``, ``power``, ``ir``)
   * - P12
     - Two survivors of the top's mutants check (28 of 30) and one of the partition's (29 of 30). The
       top's mutant 5 makes ``hold_update`` of a channel's ring node toggle on every ring edge after a
       request, but the core reads it within three core cycles of the request edge, before the next
       ring edge at every accepted ratio (4 to 15 core cycles per ring cycle). Only a ring clock faster
       than about 345 MHz would show it. The top's mutant 20 holds ``next_line`` bit 5 at 0, and at
       ``QUEUE_DEPTH`` 16 no line above 15 is ever chosen. The partition's mutant 8 inverts bit 2 of the
       write queue's lowest-free-line choice at line 55, which reaches ``free_line`` only when lines 0
       to 55 are all taken, and the request credits never let more than 16 lines be in use.
     - minor
     - The interface description states the accepted ring ratios and why lines above 15 are never
       chosen. The bench's ``ring`` run repeats its test at 14.29 core cycles per ring cycle with a
       drifting phase, which does not catch the ring mutant either. All three stay listed survivors
       with their reasons, since the sign-off command cannot declare a mutant equivalent and its own
       proof does not finish on them. Neither the design nor the draw was changed. The partition's
       other survivor of the control draw, the training pattern's step condition inverted, is caught
       since the PHY model checks every training write against the pattern of the specification.
     - bench run ``ring`` (second pass) and ``training``, mutants checks (top 28 of 30, control 20 of
       20; partition 29 of 30, control 20 of 20)
   * - P13
     - The top's static drop is 9.47% on ``VDD`` and 6.62% on ``VSS`` against its 1.4% share, worst at
       each partition's supply node and in the PHY strips at the die's north and south edges (54 mV at
       y = 1.9 um). Each strip holds one M6 pair, but the M8 straps of each rail lie 40 um apart, so
       the M7 straps carry the strips' and the partitions' current up to 40 um at 0.74 ohm per um.
     - serious
     - Run 013 has M8 and M9 straps of each rail every 8 um and M7 every 4.32 um (floorplan document,
       Top level power grid): 3.23% and 2.71% in sign-off. Its worst nodes are the partitions' pin
       centres, where the command's analysis draws each partition's whole current, so the item stays
       open on a ``tool:`` row. ``make top-ir-spread``, with the current along the pins, gives 0.775%
       and 0.750%. The partition meets its own 0.6% (runs 009 and 012), so the split between the levels
       is not the cause. Run 043, the latest top, gives 3.257% and 2.730% in sign-off and 0.661% and
       0.651% with ``make top-ir-spread``; ``ir`` is the only item open in its sign-off run.
     - runs 010 and 013 (sign-off ``ir``, ``make top-ir-spread``, ``make top-ir-spread-bad``), run 043
   * - P14
     - The hold repair at the top's tree puts hold buffers of up to 94 ps at SS on the fabric response
       ready inputs, which feed both a register that needs hold delay and the enables of the fabric
       ports' queue clock gates, which are clocked about 220 ps ahead of the registers. The enables
       then miss setup by up to 107.5 ps at the tree (run 011, with a 20 ps hold margin on every
       fabric input) or 95.8 ps (run 013, margin on the request inputs alone).
     - moderate
     - Global routing repair and the ECO's threshold swaps mend it in run 013 (setup +1.2 ps in
       sign-off). Run 015's flat timing missed setup there by 2.1 ps; run 019's is clean (setup +0.3 ps
       at SS, elsewhere). Open as a design weakness: the delay belongs on the register's branch alone.
     - runs 011, 013 and 019 (tree stage log, ``make flat-timing``)
   * - P15
     - The receive data inputs reach the partitions up to 6.2 ps earlier than their -10 ps minimum at
       SS, counted from the ``phy_rx_clk`` pin (0.3 ps within it in run 010).
     - moderate
     - The first guess, that the top should buffer the clock with the data's cell, was wrong. Run 013's
       flat times show the returned clock at the partition's first clock cells 31.9 ps after the port
       edge at SS (late), and the read data at its first cells after 15.9 ps (early): the port's
       driver (BUFx2 in the SDC) drives the partition's clock pin, its capture gate and two clock
       buffers itself, while each data bit's driver sees one BUFx3. From run 015 the top puts a BUFx12f
       beside each partition's ``phy_rx_clk`` pin, which takes that load off the port's driver.
       In run 015 the clock still reaches those cells after 33.9 ps, and the inputs are 8.1 ps early:
       the buffer's own delay takes what it saves. Run 019 repairs the read data for hold against a
       minimum input delay 15 ps below the budget (commit 3d40d96), and the inputs are still 8.1 ps
       early at SS: the repair adds delay where the partition's hold arcs bind (FF), while the budget
       binds at SS. From run 023 the top gives each read data and valid bit a BUFx6f beside its
       partition pin as well, which is what the budget's derivation assumed (the same buffering on
       clock and data). On run 020's tree stage database a BUFx6f there adds 15.7 ps at SS and 9.1 ps
       at FF to the read data (a BUFx12f 17.2 and 9.3 ps); with it the read data stand 10.4 ps ahead of
       the clock pin at SS and 9.2 ps at FF, on placement estimates, which ran about 6 ps pessimistic
       against run 019's routed figures. Run 023's flat timing puts every receive input within its budget on all four copies: 0.3 ps of
       the late margin left at SS at worst, and 5.8 ps of the early one (``make budget-check``). Fixed;
       the late margin is thin. With partition run 027 it was -0.3 ps late and 6.6 ps early at worst
       (run 029), and flat timing found eight read capture registers 1.6 to 3.1 ps late at SS. From
       commit 97a0eb5 the budget ECO moves the 1,028 buffers beside the read data pins from LVT to SLVT,
       which takes 2.6 to 3.2 ps off the latest arrival at SS and 2.3 to 2.9 ps off the earliest (probe
       on run 029's sign-off parasitics). Run 030: late 3.0 ps and early 4.4 ps at worst on all four
       copies, flat timing clean.
     - runs 013, 015, 019, 023, 029 and 030 (``make budget-check``, ``make flat-timing``)
   * - P16
     - The top leaves the partitions' boundary registers (the request crossbar's output registers, the
       six-entry response buffers and the credit registers) to the placer. In run 013 the response
       buffer slots lie up to 189 um from their pins, and the budget check finds the spine-side groups
       up to 342 ps late at SS, against the floorplan's assumption of a band at most 10 um deep.
     - serious
     - From run 015 the top fences each partition's boundary registers, found by tracing its spine-side
       pins through buffers (and two gates for the response control pins), into a band 10.26 um deep
       along the partition's spine edge, cut into one fence per 64-bit slice (``flow/ssc_top/bands.tcl``,
       7,656 registers). The fences hold through global placement and are released before
       legalization, because this OpenROAD's placement check and improver stop on any fence at a top
       whose rows the partitions cut. The budget check of run 015 finds the
       spine-side inputs within 24.2 ps of their budget but for ``core_rst_n`` (one register that synthesis
       merged from the spine's stage and the four partitions' reset registers, -214.7 ps) and
       ``u_ch1/req_addr[6]`` (-94.5 ps), and ``rsp_data`` within 49.4 ps; ``rsp_valid``, which feeds the
       write enables of six slots of 270 bits, misses by up to 281 ps. From run 019 each partition has
       its own reset register (commit f94ea62), and the response crossbar enables each entry from its
       pointer and occupancy registers (commit 6c294b8; top bench, coverage and mutants pass): both
       pins are within their budgets. Still outside in run 019: spine-side inputs up to 77.2 ps late at
       SS on every copy and 6.7 ps early at FF on ``u_ch2``, response data up to 66.4 ps late and
       21.0 ps early. Open.
     - runs 013, 015 and 019 (``make budget-check``)
   * - P17
     - The ring's partition-to-partition nets have a 4 ns period and no setup pressure, so the top left
       the 420 um net from ``u_ch1``'s ring outputs to ``u_ch2``'s ring inputs unbuffered, and 32 ring
       outputs of ``u_ch1`` miss the 1,000 ps ring budget by up to 465.2 ps.
     - moderate
     - From run 015 the top's placement repair buffers every net longer than 150 um
       (``repair_design -max_wire_length 150``), as the ring budget's derivation assumes. In run 015 the ring outputs of
       ``u_ch1`` keep 308.6 ps. Fixed.
     - runs 013 and 015 (``make budget-check``)
   * - P18
     - The partition's shift mode had 0 ps as every minimum port budget, counted from the mean arrival,
       where the functional mode has -5 ps for inputs, -25 ps for spine-side outputs and -10 ps for the
       receive inputs from the ``phy_rx_clk`` pin. A hold check does not depend on the period, so the
       shift minimums asked less of the partition's outputs and more of its inputs than the same
       wires allow in functional mode; the budget check of runs 012 and 013 found them up to 88.2 ps
       off.
     - moderate
     - The shift minimums now repeat the functional ones (floorplan document, Port budgets). The
       partition's sign-off run 014 passes hold in shift at +16.8 ps at SS with them.
     - run 014 (sign-off ``slack``), ``make budget-check``
   * - P19
     - With the boundary registers in bands (P16), the response buffers' slot select nets run along the
       bands' inner edges with up to 66 pins, and in run 015 45 pins exceed the 320 ps slew limit at SS
       once routed (worst 439.4 ps at ``u_response_xbar/_16600_/B2``), where global routing's repair saw
       19 and the ECO's threshold swaps mend none.
     - moderate
     - Open. Run 019 limits every net to 32 pins in the repairs and keeps 30% of the slew limit in hand
       in place of 20% (commit 3d40d96): 35 pins over at SS, worst 419.7 ps at
       ``u_response_xbar/_22039_/A1``, after the ECO's threshold swaps took 100 to 35. Cause, from
       run 019's routed database: all 35 pins hang on one net of 69 pins, driven by a BUFx6f that the
       placement repair had given at most 32. The limit was set in the placement repair only and is
       not in the SDC that the stage writes, so the tree stage and global routing repaired with no
       fanout limit, and their setup repair's buffer removal joined nets: run 020 had 14 nets of 40
       to 63 pins after the tree stage and 20 after global routing, against none after placement.
       From run 023 the tree stage and global routing set the limit again
       (``flow/ssc_top/clock.tcl``, ``flow/ssc_top/route_limits.tcl``) and the setup repair removes no
       buffers; run 020's tree stage then left no net over 32 pins. Run 023: no slew or load miss before the ECO, and sign-off's ``electrical`` passes at every
       corner (worst slew 288.1 ps at SS against 320 ps). Fixed.
     - runs 015, 019 and 023 (sign-off ``electrical``)
   * - P20
     - The top's scan stitch keeps a synchronizer's first stage off the end of a chain, but finds first
       stages only through buffers and inverters. The ``core_ready`` synchronizer's first stage has a
       synchronous reset, so an AND gate stands in front of its data pin, and run 019 ended the spine's
       ring chain on it: sign-off's ``crossings`` check fails (the stage feeds ``scan_out[39]``).
     - moderate
     - The search now passes any logic of the data cone up to eight levels and stops at partitions
       and macros (commit f67f4f4). On run 019's database it marks exactly the top's three first
       stages. In run 020's placement the ring chain ends on ``u_ring_hub/ring_out_valid``, and run
       023's sign-off passes ``crossings``. Fixed.
     - runs 019 and 023 (sign-off ``crossings``)
   * - P21
     - With each partition's reset registers kept apart (commit f94ea62), the four ring reset registers
       sit beside their partitions' ring pins, up to 100 um from the ring tree's other sinks. The tree
       builder left them on long ring tree nets, which it buffered as long wires itself, and the leaf
       split skips nets that hold such buffers or a dummy load cell. Sign-off finds 102.7 ps of clock
       slew at TT on those 4 pins against 60 ps.
     - moderate
     - First guess, that the placement repair had buffered the clock net: the placement repair now
       leaves every net that reaches a register clock pin to the tree builder
       (``flow/ssc_top/place_repair.tcl``), and in run 020's placement the four registers hang on the
       ``ring_clk`` port net unbuffered, but its tree stage database again has them behind wire
       buffers 40 to 95 um away. Those buffers come from the tree builder itself
       (``clock_tree_synthesis -repair_clock_nets``, named ``wire`` and ``max_length``), which hung the
       four registers on one ring clock leaf near x = 40 um, up to 210 um from them, and buffered that
       leaf's wire. From run 023 the tree stage gives each register more than 60 um from its leaf
       buffer, or on a leaf net that runs on through a buffer more than 60 um away, a leaf of its own:
       a chain of BUFx12f, one every 40 um at most, from the nearest buffer of its path from the root,
       the last beside it (``flow/ssc_top/own_leaves.tcl``). In run 023 it moved 13 registers, the
       four ring reset registers among them. Sign-off's ``clocks`` passes on run 023: worst clock slew
       37.7 ps at TT, no pin over 60 ps. Fixed. The chains leave the spine's ring clock registers spread
       over 198.9 to 413.5 ps at SS in flat timing, and the ring reset register of ``u_ch0``, on a
       one-buffer chain, 17.0 ps before its ring budget's minimum at FF (budget check of run 023).
     - runs 019 and 023 (sign-off ``clocks``)
   * - P22
     - The top's repairs time the partition pins against the partition's real timing views, whose
       setup arcs at the spine-side inputs leave more than 500 ps of slack, so no repair holds the spine
       to the port budgets. In run 023 the spine-side inputs are up to 72.7 ps late at SS: the request
       crossbar's boundary flops are SDFHx1 and SDFHx2 in LVT and RVT, and ``u_ch3/req_data[228]``
       takes 141.7 ps from clock to QN on an RVT flop and 53.4 ps through an RVT INVx1 (routed,
       extracted), where the derivation counts 56 ps for an LVT flop and 52 ps for a buffer. The
       inverters sit within 5 um of their flops (537 of 572 spine-side inverters of ``u_ch0`` and
       ``u_ch3``), so the wire is not the cause. The responses miss on both sides (47.4 ps late and
       24.8 ps early), and ``u_ch0``'s requests are 11.3 ps early at FF: the response buffer slots and
       the request registers hang on clock-gated subtrees, whose arrival against the partition's mean
       differs from slot to slot and between SS and FF, and the budget check counts the derated
       clock and data paths against the mean of the midpoints.
     - serious
     - The top now writes budget views of the partition (``flow/ssc_top/budget_views.tcl``): the real
       views with every pin budgeted from the mean arrival set to its budget, counted from the
       partition's mean register arrival on its final database (core_clk 209.7 ps at SS, 131.4 ps at
       FF), and each output group's late budget as a maximum delay through its pins. Three uses were
       tried. (1) The tree stage's repairs on all budget views, on run 023's placement: setup repair
       stopped at -36.0 ps, and hold repair found 10,773 endpoints early, inserted 2,641 hold buffers
       and stopped at -72.4 ps, held back by the outputs' late budgets; stopped before routing.
       (2) The tree stage on views with only the inputs budgeted (run 025): setup repair stopped at
       -24.2 ps, and hold repair, which added an HB4xp67 of 87 to 109 ps at SS to inputs of ``u_ch0``
       whose launch flops are early at FF, took the tree stage's setup to -86.3 ps against the budget;
       stopped in global routing. (3) A routed ECO that swaps Vt on the budget views with the extracted
       parasitics and changes no wire (``flow/ssc_top/budget_eco.tcl``, run 024): 1,397 swaps on 1,343 cells, 1,305 to SLVT on late paths and 92 to a slower Vt on early ones;
       spine-side inputs late from -72.7 to -54.0 ps, responses late from -47.4 to -34.1 ps,
       ``u_ch1/scan_in[0]`` within its budget, the early misses unchanged; 15 failures and 1,698 pin
       margins outside, from 16 and 1,866. Kept. (4) The spine's own clock leaf chains padded with
       BUFx12f buffers towards their target arrival (run 026, on run 023's placement): 6 buffers, the
       ring reset leaf 255.9 ps against 253.0 ps; the first ECO left hold at -1.0 ps, and the budget ECO
       ended at -87.4 ps late and -67.9 ps early against the budget views, where run 024 ended at -79.2
       and -64.8 ps; dropped, and its build folder was lost before its final stage. (5) A register
       pass in the budget ECO (commit after run 027): the spine registers at either end of the paths
       that miss, swapped to SLVT on late paths or to a slower Vt on early ones where every data pin
       keeps 20 ps on the other side, made with odb's swapMaster before the parasitics are read. On the
       partition's routed database with core_clk tightened to 800 ps (``make
       top-budget-registers-probe``, run 027) it swapped 656 registers and took the worst late path from
       -385.7 to -361.7 ps. On run 028's routed top it swapped 1,188 registers to SLVT and 778 to a
       slower Vt, and the budget ECO ended at -79.8 ps late and -56.2 ps early (run 024: -79.2 and
       -64.8 ps), but one swap broke the top's own setup: ``g_buffer[1].slot_tag[19]``, LVT to RVT, kept
       20.8 ps of late slack at its output and gained 29.8 ps of clock to output (sign-off setup
       -9.0 ps). The guard now adds the swap's own step at the register's outputs, 0.55 of its clock to
       output going slower and 0.35 going faster (the largest one-step ratio of the kit's DFFH and SDFH
       tables at SS and FF is 1.548), and the pass searches one path for every failing endpoint, where
       it took 5,000 of 6,097 (run 029). With the step, the probe swaps 637 registers and takes the worst
       late path only from -385.7 to -385.2 ps, since the registers of the worst paths keep too little
       hold slack at their outputs. A fault found on the way: run 024's ECO
       converted the pins' slack, already in ps, as if it were in seconds, so its 20 ps guard on the
       other side never applied and any cell with positive slack there could be taken; run 024's
       sign-off hold stayed +16.1 ps at SS and +6.0 ps at FF. Fixed in the same commit. (6) Run 029's sign-off missed setup by 1.35 ps on two of the top's own paths, from ``u_fab2/head_valid`` (LVT, its late clock at 441.5 ps at SS on the ungated register tree) to two request crossbar registers behind a clock gate (early clock 354.5 ps, 62.5 ps of skew once the reconvergence pessimism is removed), with every cell between them SLVT; the pass had kept ``head_valid``, whose scan output keeps 15.7 ps of hold at FF, under the 20 ps guard. The pass now also takes the registers of the top's own paths (spine register to spine register, timed as sign-off times them) within 5 ps of missing, guarded by the 5 ps margin plus the step, and counts each Vt pair's own step (1.548 between LVT and RVT, 1.425 between SLVT and LVT, RVT to SLVT as both, with RVT to LVT as the fallback; commit 97a0eb5). Run 030: 23 registers on own paths, 10 swapped, ``head_valid`` among them; sign-off setup +0.1 ps at SS, hold +1.0 ps at FF, flat timing clean; the budget check moves only ``u_ch3``'s worst spine-side input, 4.1 ps later. The spine's register spread that the miss lies across (375.7 to 439.8 ps at SS in flat timing) is not corrected; at the tree builder's output the gated and ungated registers' means are 7 ps apart (diagnostic probe in run 030's record). Run 032, the top rebuilt from synthesis by the same flow on channel run 031's views: the register pass slows 3,313 registers (run 030: 477), the spine-side inputs keep their early budget in every copy but miss late by up to 77.9 ps (``u_ch1``), and the responses miss by up to 54.6 ps late and 29.5 ps early; 12 failures, 1,665 pin margins outside. Open: in runs 024 to 030 the inputs of ``u_ch0`` missed on both sides
       (run 024: late -38.9 ps, early -11.3 ps), which no repair of the data paths alone can close; it needs the
       boundary registers' clocks to follow the partition's mean at both corners, for example leaves
       for the band's registers taken from the partition's own clock feed.
     - runs 023, 024, 025, 026, 027, 028, 029, 030 and 032 (``make budget-check``, tree stage and ECO logs, the
       register pass probe)
   * - P23
     - The top's tree stage measures two things before the edits that change them. (1) The partition
       feeds are timed against the spine registers' mean taken before any feed exists, and each feed
       is timed before the next is added, but every feed buffer hangs on the ``core_clk`` port net,
       which the port's driver (BUFx2 in the SDC) also drives to the root buffer: with all four in
       place the root's input is reached at 100.5 ps at SS, the spine's registers move from 386.3 to
       417.5 ps, and the partition pins are reached at 213.7 to 214.8 ps, not the 191.6 to 213.6 ps
       that the stage prints. The partitions' registers then sit about 17 ps after the spine's mean
       at the tree stage, and every feed is at its minimum of two buffers, so the loop cannot correct
       it. (2) The leaf edits after the tree (far sinks, wide leaf splits) load the ungated registers'
       branch, whose leaves drive 15 to 17 loads, and leave the 1,059 registers without a clock gate
       16.2 ps after the 14,336 behind one (432.6 against 416.4 ps at SS), where the tree builder had
       them 7 ps apart. The worst setup paths of runs 029 and 030 ran from such an ungated register
       (``u_fabN/head_valid``) to registers behind a clock gate.
     - moderate
     - (2) From commit 5bf9041 (after run 032) the stage removes buffers from the ungated branch's
       chain of single-sink delay buffers next to the root, one for each stage delay (16.2 ps at SS)
       of the excess, once the leaf edits are made (``flow/ssc_top/balance.tcl``). Rerun from run
       032's placement (run 033) it removes one of eight and leaves the two groups 0.2 ps apart; the
       tree stage ends at setup WNS -29.9 ps and TNS -50.0 ps with 3,443 hold buffers (run 032:
       -48.4 ps, -115.1 ps and 3,497), and global routing's repair at +1.09 ps (run 032: +0.31 ps).
       Not yet carried to sign-off. (1) The stage now also prints every feed's arrival and the
       spine's mean with all feeds in place; the feeds themselves are unchanged. Open: a feed that
       can arrive earlier than its target needs its first buffer off the port net's slow edge, for
       example one strong buffer beside the port driving the trunk to the root and the feeds.
       Flat timing of runs 035 and 036 put ``u_ch1``'s registers 22.5 ps after the common mean. A
       diagnostic probe of run 036's routed database and its route guides finds the cause in the
       routing of that copy's feed: global routing took ``u_ch1_clock_feed_out`` 73.5 um along M2,
       and its extracted resistance is 3.72 kOhm against 1.80 to 2.21 kOhm for the other three feeds,
       which puts ``u_ch1_clock_drive_0`` at 68.4 ps at FF against 41.5 ps for ``u_ch2``'s. The
       kit's clock layers (M4 and up) do not hold the router off M2 here: run 037's global route,
       and a global route of run 037's tree stage database with the clock layers set again just
       before it (diagnostic, one thread), both leave 21.7 to 24.5 um of ``u_ch0``'s feed on M2,
       while ``u_ch1``'s moved up. Open: route the four feeds before the rest (or give them a
       non-default rule that keeps them on M5 to M7), so that all four see the same wire.
     - run 032 (diagnostic probe on the tree stage database), run 033 (tree stage and global
       routing logs)
   * - P24
     - Run 032's top fails sign-off's clock slew at TT: 63.39 ps against 60 ps on 9 ring hub registers,
       all on one ring clock leaf, ``clknet_4_3__leaf_ring_clk_regs``, a BUFx12f on 22 registers over
       27 um by 8.6 um at the die's west edge, more than the tree builder's clusters of 16. The tree
       stage splits leaves by width only (over 40 um), and its placement estimate put that leaf at
       48.9 ps at TT (a diagnostic probe on the tree stage database, clock wires on M5), 14.5 ps
       under the routed figure. The same probe on the routed database finds the partitions' ring clock
       pins, two to a BUFx12f over long wires, at 131.3 ps (``u_ch0``, ``u_ch2``) and 107.4 ps
       (``u_ch1``, ``u_ch3``) at TT; sign-off counts only the spine's registers there, so this is not a
       sign-off item, and flat timing of the ring paths is clean.
     - moderate
     - From commit 08239dc the tree stage also splits every leaf of more than 16 registers into
       groups of at most 16 neighbours, each on a buffer of the leaf's cell fed from the leaf buffer's
       input (``split_crowded_leaves`` in ``flow/ssc_top/own_leaves.tcl``). Rerun from run 032's placement (run 034, tree stage only, with the balance of P23), the stage splits that one leaf, and the estimate of its worst register pin at TT falls from 48.9 ps to under 32.4 ps, the next leaf's figure; the tree stage ends at setup WNS -29.9 ps with 3,445 hold buffers. Not yet carried to
       sign-off. The new procedure repeats the net loop of the shared leaf split in ``flow/lib/clock_leaves.tcl`` and of the far-sink procedure (``duplicates``: three runs of 6 to 11 lines); it stays apart because ``clock_leaves.tcl`` is an input of the partition's tree stage. From commit 140cd14 the tree stage also buffers each partition's ring clock pin with a BUFx12f of its own beside the pin, fed from the net that fed the pair. In run 037 the four pins' clock slew at TT is 11.3 to 12.6 ps, against 133.2 to 140.2 ps in run 036 (a diagnostic probe of both routed databases).
     - run 032 (sign-off ``clocks``, diagnostic probes), the tree stage rerun of run 032's placement
   * - P25
     - The partition's read capture margin fell from +7.7 ps at SS (run 022) to +0.85 (run 027) and
       +0.1 ps (run 031), and flat timing of runs 031 and 032 missed by 0.5 ps at ``u_ch3``'s
       ``capture_data[144]``. The tree stage's hold repair sizes the receive inputs' hold delay on
       overlapping cells at its own estimate; legalization then moves that estimate, and on run 031's
       placement the receive inputs' worst setup at SS went from 35.3 ps after the repair to 8.5 ps
       after legalization, with 90 inputs under 25 ps of setup and 46 to 54 ps of hold where the repair
       had aimed at 15 ps. ``phy_rd_data[144]`` kept four HB4xp67 and, routed, 0.1 ps of setup at SS with
       62.2 ps of hold at FF: those cells fall about 1.4 times slower than they rise at SS, so the setup
       side pays more than the hold side gains. The repair's worst receive hold before it was the SS
       corner's (-143.3 ps with its margin, against -96.9 ps at FF). A hold repair with a setup margin of
       20 ps changed nothing, since the setup was still 35.3 ps when the repair ended.
     - moderate
     - From commit af3a7d2 the partition's tree stage trims the receive hold delay after legalization
       (``flow/ssc_channel/post_cts.tcl``): while a receive input has less than 25 ps of setup at SS it
       loses the hold cell whose own early delay its hold slack can spare above the repair's 15 ps
       margin, or else a hold cell takes the smallest size of its kind that keeps 15 ps. On run 031's
       placement (run 035) it trims 141 inputs (78 cells removed, 63 made smaller) and the tree stage
       ends at setup WNS +25.0 ps (was +8.5 ps). Routed, run 035 keeps setup +22.8 ps at SS and hold
       +7.7 ps at FF; the worst receive capture hold is 15.5 ps. A trial flat timing of run 035's
       partition inside run 034's top (not a built pair: the top was built on run 031's views, with
       the same LEF) is clean in every mode, setup +2.3 ps at SS. The stage also prints the receive
       capture slacks before and after the repair, after legalization and after the trim.
     - diagnostic probes on run 031's tree stage and global routing databases; run 035 (tree stage log,
       sign-off); flat timing of runs 035 and 034 (trial)
   * - P26
     - The responses miss their port budget on both sides in every run since run 023, and the budget
       ECO cannot close them. A diagnostic probe on flat timing of runs 031 and 034 (func, SS, the
       late and early paths through ``u_ch0/rsp_data[5]`` and ``rsp_data[43]``) shows why. (1) The
       top's hold repair put an HB4xp67 (``hold23902``) on the pin net ahead of all six response
       buffer slots: 115.0 ps at SS with a 113.8 ps slew, after which the slot's setup time is
       36.8 ps. (2) The slots hang on six clock-gated subtrees whose arrival differs from slot to
       slot and between the early and late side of one register: ``g_buffer[0].g_slot[3]`` is
       clocked at 353.2 ps early and ``g_slot[4]`` at 378.4 ps early and 453.1 ps late, against
       ``u_ch0``'s mean of 404.3 ps. 74.7 ps between the early and late arrival of one register is
       the 5% derate on about 450 ps of insertion (about 45 ps) and the ``core_clk`` port's own
       arrival (84.1 ps late, 66.7 ps early, from the port's BUFx2 driving cell), which the
       reconvergence pessimism removal does not credit (0.0 ps in every report, though the port is
       common to launch and capture). (3) The derivation of the response budget in
       ``doc/floorplan.rst`` counts 30 ps of skew at a capture register, but neither the derate on
       the clock paths nor the port's uncredited pessimism (the budget check nets the clock
       uncertainty out on both sides). The 175 ps window that the budget leaves the top (150 ps
       late, 25 ps early) then holds about 75 ps of one slot's clock spread and up to 100 ps between
       slots, the capture's setup and hold, and whatever delay the early side needs at the other
       corner.
     - serious
     - Found by the probe; not fixed. A register pass of the budget ECO that slowed the slots
       themselves (3,203 registers in run 034) changed neither side, since a capture register's own
       Vt moves neither the data nor the clock at its data pin: from commit 928e88e early paths take
       only their launch register (run 036: 0 slowed, 114 to a faster Vt on late paths and 11 on the top's own paths; its cells pass ended at late -83.6 ps on 3,029 endpoints and early -55.2 ps on 4,403). Open, for the next top and partition runs: the clock
       port's driving cell (a chip clock buffer would be far stronger than the BUFx2 that every input
       has), the slots' clock gates moved to the root of their subtrees or the slots on leaves near
       the partition's own feed, hold delay on each slot's branch rather than one cell ahead of all
       six, and a derivation of the budget that counts the derates. From commit fc1a34a the spine-side
       budgets count the derate on the clock insertion and the port's pessimism (floorplan document,
       Port budgets): 250 ps late each way, -30 ps early on the inputs and -50 ps on the outputs (were
       150, -5 and -25 ps). The early budgets move the hold delay from the top, where one cell delays
       all six slots, into the partition, which keeps more than 400 ps of setup slack at these pins.
       Channel run 038 is built with them and its sign-off is open on F1 alone; the top built on its
       views is not yet built, so the top's side of the change is not yet measured.
     - diagnostic probe on flat timing of runs 031 and 034; run 034's register pass log; the register
       pass of commit 928e88e on run 034's routed database; diagnostic probes of run 035's database
       with the new budgets; run 038
   * - P27
     - Run 036's top fails sign-off's clock slew at TT on one pin: ``u_fab3/head_data[197]`` at
       71.686 ps against 60 ps. The register hangs on the trunk net
       ``clknet_1_0__leaf_u_fab3/head_data_clk``, whose BUFx12f also drives nine leaf buffers spread
       over about 35 um by 42 um, so the register sees the trunk's slew, and it is also the spine's
       earliest port register (359.3 ps at SS against the mean of 389.8 ps, port skew 30.5 ps). The
       tree stage moves registers far from their leaf buffer or on long leaf wires (P21) and splits
       wide and crowded leaves (P24), but no step looks for a register on a net that drives clock
       buffers. Run 034, the same flow on another placement, had no such register (42.2 ps). The register
       is already on that net in the tree stage's database (``4_1_cts.odb``); whether the tree builder or
       one of the stage's leaf edits put it there is not traced.
     - moderate
     - From commit 8c4597e the tree stage moves every register on a trunk net (a clock net that also
       drives leaf buffers) to the nearest leaf with room within 40 um, or to a leaf buffer of its own
       (``move_registers_off_trunks`` in ``flow/ssc_top/own_leaves.tcl``), and reports the count. On
       run 036's tree stage database it moves that one register and, on a second pass, none. In run
       037 it moved the same register to a buffer of its own; a diagnostic probe of the routed
       database at TT gives its clock pin 7.3 ps of slew (the same probe gives run 036's 71.7 ps, as
       sign-off did). Run 037's whole sign-off run passes every clock item: clock slew at TT 47.8 ps, none of
       15,571 pins over, and port skew 24.0 ps at SS.
     - run 036 (sign-off ``clocks``, diagnostic probes of the tree stage and routed databases), run 037
   * - P28
     - Run 037's top fails sign-off's hold at FF: 11.7 ps short on ``scan_in[36]`` to
       ``u_request_xbar/g_data[1].data_q[63]/SI`` (4.7 ps at TT) and 1.6 ps on ``fab0_req_addr[10]``
       to ``u_fab0/skid_addr[10]``. The first path's port buffer is already the slowest Vt, and its
       capture register sits behind ``clkbuf_leaf_5_core_clk_spine20102``, 74.8 ps at FF behind a long
       routed wire, 44 ps after the reference register that sign-off picks at the mean arrival. The
       routed ECO counts hold against the flow's own SDC over both corners (-7.5 ps there) and has no
       hold move. A session that re-extracts the routed wires and reads the project's SDC after them,
       one corner alone, picks another reference register and finds the first path at -25.8 ps and 20
       endpoints under 2 ps, 1,108 under 20 ps: hold on port paths moves by more than 10 ps with the
       choice of reference.
     - serious
     - Global routing's repair now works against a minimum input delay 20 ps below budget on the
       fabric request inputs and the spine's core clock scan inputs, and the tree stage's hold repair
       gives the scan inputs the same margin; the budgets are restored after each repair. Run 041
       passes sign-off's hold at every corner (+2.6 ps at FF, +14.5 ps at TT) and flat timing with
       run 040 is clean (hold +2.6 ps at FF). A scripted hold ECO with incremental routing, tried once
       on run 037's routed database, was stopped when its detailed routing took the whole database
       again, and is not in the flow.
     - run 037 (sign-off ``slack``), run 041 (sign-off ``slack``, ``make flat-timing`` with run 040)
   * - P29
     - With a PHY round trip of 80 cycles, a 4-cycle core reset in mid-traffic leaves lines of the last
       reads before it on their way when the 64-cycle drain ends. The read pointer is realigned before
       they arrive, they enter the read-return FIFO with no tag FIFO entry, the next training run
       centres lanes on lines that are not its own (lane 0 at code 36 where the centre is 31), and every
       later read returns the line of the read before it with no error.
     - serious
     - Each channel counts the read commands in its PHY transmit register and the lines written into
       its read-return FIFO, in pointers that neither a core reset clears (a receive reset clears both).
       The drain after a core reset lasts at least 64 cycles and then until no line is owed, so lines of
       reads issued before the reset are discarded whatever the round trip. The hub raises its
       ``core_ready`` only when every channel has returned its first request credit after the reset,
       so ``ring_cmd_ready`` stays low until every channel's drain has passed.
     - bench run ``core_reset_slow_phy``
   * - P30
     - Run 040's partition fails sign-off's clock slew at TT on one pin: 89.6 ps against 60 ps at
       ``u_trainer/window_last[181]/CLK``. The tree builder hung this register on the trunk net
       ``clknet_4_0__leaf_core_clk_regs`` beside the 16 leaf buffers that the net drives over 37 um,
       so the register sees the slew at the far end of the trunk's wire (43 ps at the driver). This is
       the top's fault of P27, which the partition's tree stage did not mend.
     - serious
     - The partition's tree stage now moves each register that hangs on a trunk net onto the nearest
       leaf of that trunk with room within 20 um, before the repairs. On run 040's placement it moves
       exactly that register, 2.0 um to ``clkbuf_leaf_168_core_clk_regs``; routed, run 042 gives 39.6
       ps of clock slew at TT with none of 5,363 pins over. A BUFx12f of the faster Vt at the trunk's
       driver had given only 87.0 ps, and a routed ECO that moved the pin was stopped when its detailed
       routing took the whole partition again.
     - run 040 (sign-off ``clocks``, diagnostic probes), run 042 (sign-off ``clocks``)
   * - P31
     - The partition's own timing report of the routed database read hold -30.8 ps at FF (TNS -1,490 ps)
       and -12.5 ps at SS in runs 040 and 042, where the final SPEF and sign-off read +9.7 and +11.9 ps.
       Its session extracted the routed wires in memory, and this OpenROAD's timer reads an extraction
       only through ``write_spef`` and ``read_spef``: the report's paths carried pin loads alone (1.1 fF
       on a net that the SPEF gives 3.8 fF). A flow stage that trusted the report would have repaired
       hold that was not missing.
     - moderate
     - The routed report now reads the routed ECO's SPEF, which ``flow/lib/eco.tcl`` extracts from the
       same wires and writes and reads as the final report does. On run 042's routed database it reads
       setup +20.9 ps at SS and hold +11.9 ps at FF, as the final SPEF does; writing and reading the
       in-session extraction instead gives the same +11.9 ps. The extraction branch of
       ``flow/ssc_channel/timing.tcl`` still has the fault and no stage uses it; the file is in the
       tree stage's hash, so it is left as it is until that stage changes.
     - run 042's routed database (the report, by hand, at SS and FF)
   * - F1
     - The locked aspect ratio goal divided ``width_um`` by ``height_um``, but the sign-off command
       reports the outline as ``die_width_um`` and ``die_height_um``, so the goal could not be judged
       and the partition could not pass.
     - serious
     - The locked goal now divides ``die_width_um`` by ``die_height_um``. Run 040's sign-off run judges
       the outline of 163.296 um by 64.8 um at 2.52:1 and passes it, and the pending row is removed. The
       floorplan check still holds the ratio to 2.2 to 2.8 from the first placement on.
     - run 040 sign-off (``goals``), floorplan check in ``make channel-gpl``, bad-layout test ``make
       channel-check-test``
   * - F2
     - The grid's derivation used a vectorless share of the register files' power (71%) where sign-off
       gives 82%, which leaves the estimated 3.1 mV drop at about 3.9 mV against 4.2 mV. The drop along
       the M6 pins between the top's M7 straps (every 10.8 um) is counted at neither level.
     - moderate
     - The derivation now uses sign-off's share and says the margin is thin. The drop between the top's
       straps is an open point of the split between the levels.
     - run 009 sign-off (ir); the top's share is open
   * - F3
     - The new checks of the height grid, the aspect ratio and the area were never seen to fail.
     - moderate
     - The bad layout of the check test also makes the die 76 um high, and the test now requires all
       three failures (14 faults in all).
     - ``make channel-check-test`` (in CI)
   * - F4
     - The integration notes, the plan, the README and the review row R11 still give the old outline,
       die, spine height and strip depths.
     - moderate
     - Updated from runs 009 and 010.
     - runs 009 and 010
   * - F5
     - The height's derivation gave the M2 and M4 pitches as reasons. M2 follows the rows, and the macro
       band finds its M4 alignment inside the partition, so only row pairs are needed.
     - minor
     - The derivation now rests on row pairs, and 64.8 um on the 2.16 um step of the top's origins.
     - document only
   * - F6
     - The layout section still gave the strips of the old outline (13 and 15 rows) and slices of
       33.4 um; run 009 has 14 and 16 rows, slices of 31.1 um and logic columns of 14.4 um between pairs.
     - minor
     - Updated. The congestion at the logic columns is judged in run 009's global route.
     - run 009 (global route)
   * - F7
     - The track share of the straps counted metal only. With the wide-metal spacing the straps block
       about 18% of the M5 tracks and 31% of the M6 tracks.
     - minor
     - Corrected in the floorplan document.
     - run 009 (global route overflow)
   * - F8
     - The 2.16 um step left the spine 1.2% above the wiring height it needs, against 3.5% before.
     - minor
     - The top's setup keeps 3% of the wiring height in hand before it snaps the spine to the step.
     - run 010 (global route overflow)
   * - F9
     - The document gave 24 M6 pins of each rail where the database has 23 of ``VDD`` and 24 of ``VSS``,
       and the width, on which the top's floorplan depends, was not pinned.
     - minor
     - Corrected, and ``CHANNEL_WIDTH_UM`` is pinned at 163.296 um.
     - run 009
