Spreadwing-SSC specification
============================

Spreadwing-SSC is the only path between the accelerator fabric and a four-die SRAM stack bonded face to face
above the logic die. Four identical channel partitions (``ssc_channel``, instances ``u_ch0`` to ``u_ch3``)
each drive one PHY. A spine between them (flat in ``ssc_top``) holds four 256-bit fabric ports, a 4x4
request crossbar, a 4x4 response crossbar, per-channel credits and the hub of a configuration ring.
The design is built in ASAP7 at 1.0 GHz. Ports and registers are listed in the interface description.
The floorplan, pin plan and partition port budgets are in the floorplan description, and what chip
integration needs in the integration notes.

Each channel follows the stack controller of "SAINT-S: 3D SRAM Stacking Solution based on 7nm TSV
technology" (its 3D SRAM Controller slide): a 256-bit single-rate interface that the PHY converts to
double rate on 128 TSV lanes with a forwarded clock, controllable delay lines that remove clock-to-data
and data-to-data skew, and an asynchronous FIFO on the returned clock. As in "3D-MAPS: 3D Massively
Parallel Processor with Stacked Memory" (section 10.6, the design flow), each die is laid out on its own
against budgets at the die-to-die boundary, and the assembled netlists are then timed together with
their extracted parasitics.

Address map
-----------

A fabric request carries a 20-bit line address (32-byte lines, 32 MB in all).

============  ================================  =====================================
Bits          Field                             Use
============  ================================  =====================================
1:0           channel                           selects ``u_ch0`` to ``u_ch3``
4:2           bank                              ``phyN_cmd_bank``
6:5           die                               ``phyN_cmd_die``, sent one-hot
19:7          row                               ``phyN_cmd_row``
============  ================================  =====================================

Sequential lines rotate over the four channels and then over the eight banks of a die. The partition
receives bits 19:2 as ``req_addr[17:0]``. Its bank identifier is ``{die, bank}``, five bits, so a channel
has 32 banks. Row 8191 of every bank is reserved for training. A fabric request to that row is answered
with an error response and never reaches the PHY.

Normal operation
----------------

A request is accepted by a fabric port, crosses the request crossbar to the channel that its address
selects, and waits in that channel's request queue until the scheduler picks it. A picked request
becomes one PHY command. Its write data leaves with the command, and its read data returns on the
PHY's receive clock some cycles later, in command order. Every request gets exactly one response on
the port that sent it, carrying the request's tag. A write's response is a completion without data.

Responses from one channel leave in the order in which that channel issued the commands. Responses
from different channels are merged by the response crossbar in any order, so a port can receive its
responses out of request order and must match them by tag.

Throughput
~~~~~~~~~~

Each channel moves one 256-bit line per cycle, 128 GB/s for the four, when each channel's requests
rotate over four or more banks in turn and arrive at one per cycle. This also needs a PHY round trip
within the full-bandwidth limit of the interface description and a fabric that takes every response when
it is offered. The rate for other bank orders is not specified.

Request latency
~~~~~~~~~~~~~~~

Counted from the edge at which a fabric port accepts a request (``fabN_req_valid`` and
``fabN_req_ready`` high) to the edge at which the PHY command register launches the command, with no
other traffic:

=====  ===========================================================
Edge   Event
=====  ===========================================================
0      fabric port buffer written
1      crossbar register beside the partition pins
2      channel ingress register
3      queue entry valid, write data written to its line
4      pick register
5      write-data line read from the macro
6      PHY command register (``phyN_cmd_valid``)
=====  ===========================================================

This is six cycles against the limit of eight.

Read latency
~~~~~~~~~~~~

Counted from the receive clock edge that samples ``phyN_rd_valid`` to the edge at which
``fabN_rsp_valid`` rises:

=====  ===========================================================
Edge   Event
=====  ===========================================================
0      receive capture register (``phy_rx_clk``)
1      FIFO macro write and Gray write pointer (``phy_rx_clk``)
2, 3   two synchronizer stages (``core_clk``), plus up to one cycle of phase
4      response decision and FIFO read address register
5      FIFO macro read
6      channel response output register
7      response buffer beside the partition pins (spine)
8      response crossbar register at the centre of the spine
9      fabric port response register (``fabN_rsp_valid``)
=====  ===========================================================

That is ten core cycles at most, or eleven when the synchronizer misses an edge, against the limit of
twelve.

Channel partition
-----------------

Data moves across the partition's short dimension. Requests enter on the spine edge, commands and
write data leave on the PHY edge, and read data returns the other way. Every partition port is
registered next to its pin, and no combinational path crosses the partition. The units below are
listed in the order a request meets them. The cycle numbers refer to the request latency table.

Ingress
~~~~~~~

``ssc_ingress`` registers the request at the spine edge (edge 2). In the following cycle it presents
the request to the scheduler as an allocation and, for a write, writes its data to the line at the
head of the write-data queue's free list. Both take effect at edge 3. A request whose row is 8191 is
allocated as an error entry and gets no line.

The ingress also owns ``req_credit``. It keeps a count of credits owed to the spine, adds one for every
queue entry that the scheduler frees, and sends one credit pulse per cycle while the count is not zero.
After a core reset the count is loaded with ``QUEUE_DEPTH`` at the end of the read drain, so the spine
receives its initial credits only then.

Scheduler
~~~~~~~~~

``ssc_scheduler`` holds ``QUEUE_DEPTH`` entries. Each entry keeps the request's direction, bank,
row, tag, write-data line and an error flag. An allocation takes the lowest free entry. The spine's
credits guarantee that one is free.

An entry is eligible when all of the following hold:

* it is valid and training does not hold the queue (``train_hold`` low);
* no older valid entry targets its bank (the same-bank rule);
* its bank timer is zero;
* a tag credit is free.

A write's data line is always written at least one cycle before the entry can be picked, because the
line is written at the same edge that makes the entry valid. The pick is the eligible entry that no
other eligible entry is older than. Age is kept in the upper triangle of an age matrix that is updated
at allocation (the new entry is younger than every valid entry) and read in one cycle. The same-bank
rule needs no storage of its own. Every entry of one bank shares the bank timer, the tag credit and
the training hold, so the oldest eligible entry never has an older valid entry of its own bank. A
dependency matrix written only at allocation would be wrong here: a stale bit left by a freed entry
points at whichever request reuses it, and two requests to one bank can then wait on each other for
ever (see the pipeline model).

The picked entry's bank timer is loaded with 3 and the entry is freed at the same edge. The timer then
counts down once per cycle, so a bank picked at edge e can be picked again at edge e+4. This one-cycle
loop from timers and valid bits through the pick and back is what lets four banks issue back to back.
Requests to different banks may pass each other. Requests to one bank, and therefore to one line, are
issued in arrival order, even while a credit holds the oldest one back.

There are 64 tag credits, one per tag FIFO entry and per read-return FIFO line. Every pick takes one,
whatever its kind, and the response unit returns one whenever an entry leaves the tag FIFO, error
answers included.

A pick has one of three kinds, registered in the pick register with its fields (edge 4):

========  ==================================================================================
Kind      When
========  ==================================================================================
command   a fabric or training request that goes to the PHY
error     a fabric request to the reserved row; a fabric read while the channel is untrained
          or stopped by a receive reset; a training read while stopped by a receive reset
========  ==================================================================================

An error pick obeys the same eligibility rules as a command pick and loads the bank timer, but the
formatter drops it and the response unit answers it with ``rsp_error`` set. Training commands are
the third source: while ``train_hold`` is high no fabric entry is eligible, and the training engine's
command, if any, is picked when its bank timer is zero and a tag credit is free.

The scheduler reports itself idle when every bank timer is zero, all 64 tag credits are back and the
pick register is empty.

Write-data queue
~~~~~~~~~~~~~~~~

``ssc_write_queue`` holds 64 lines of 256 bits in four ``fakeregfile_64x64`` macros, one per 64-bit
slice, behind ``ssc_ram_1r1w``. Both macro clocks are ``core_clk``. The free list is a 64-bit mask with
every line free after reset, and each write takes the lowest free line. The formatter reads a line at
edge 5, and the line returns to the free list at that edge. Lines in use never exceed the queued writes plus the two
in the pick pipeline, which is at most 50, so the free list never runs dry.

Formatter
~~~~~~~~~

``ssc_formatter`` turns the pick register into a PHY command. In the cycle after edge 4 it reads the
write data's line. At edge 5 the command fields move to a second stage, and at edge 6 they enter the
PHY transmit registers at the south edge together with the write data, which is the macro's output or,
for a training write, the training engine's pattern. Error picks are dropped. The formatter also
registers the training engine's sideband requests into ``phy_sb_*``. It is empty when neither stage
holds a command and the transmit register is not launching one.

Read-return FIFO
~~~~~~~~~~~~~~~~

``ssc_read_fifo`` captures ``phy_rd_valid`` and ``phy_rd_data`` on ``phy_rx_clk`` in registers at the
south edge. At the next receive edge the line is written into four ``fakeregfile_64x64`` macros behind
``ssc_ram_2clk`` (write on ``phy_rx_clk``, read on ``core_clk``) and the binary and Gray write pointers
advance. The pointers count lines modulo 256, four times the depth, so that the difference from the
command count below keeps its sign. The eight-bit Gray write pointer is synchronized into the core
domain by two-flop synchronizers and converted to binary. A line is available while that pointer differs
from the read pointer. A pop advances the read pointer and registers the read address. The macro reads
at the next edge, and the data is valid in the second cycle after the pop. The FIFO has no full flag,
because the tag credits never let more than 64 reads be outstanding.

The FIFO also counts the read commands that leave the PHY transmit register, modulo 256 as well. This
count less the synchronized write pointer is the number of lines that the PHY still owes, and a
difference below zero counts as none. A core reset clears neither count, and a receive reset clears both.
At every realignment the command count takes the synchronized write pointer.

The receive side resets from ``phy_rx_rst_n`` through a synchronizer on ``phy_rx_clk``. The core side
takes the raw ``phy_rx_rst_n`` through its own reset synchronizer, so it learns of a receive reset
before the write pointer's jump to zero can reach the pointer synchronizer.

Response
~~~~~~~~

``ssc_response`` keeps a 64-entry tag FIFO with one entry for every pick (tag, direction, error flag
and training flag), in issue order. Each cycle it answers at most one entry at the head:

* an error entry, or a read while the channel is stopped by a receive reset: an error response, with
  no read data taken;
* a write: a completion;
* a read: once its line is available in the read-return FIFO, a data response with that line.

A response to the fabric also needs a credit for the spine's response buffer. The channel starts with
six and gets one back on each ``rsp_credit`` pulse. A training entry goes to the training engine
instead of the spine and needs no such credit. Answers pass through two stages, matching the FIFO's
read latency, into the output registers at the spine edge. Every entry that leaves the tag FIFO returns
one tag credit to the scheduler.

The response unit also runs the drains after a core or receive reset, described under resets below.

Training engine
~~~~~~~~~~~~~~~

``ssc_trainer`` centres each receive lane's delay-line code. A lane carries two bits of the 256-bit
read data (lane i carries bits 2i and 2i+1). A run starts on a ring command and goes as follows:

1. The engine clears ``trained`` and raises ``train_hold``, so fabric picks stop. It waits until the
   scheduler is idle and the formatter is empty.
2. It writes ``TRAIN_LINES`` lines of a pseudo-random pattern, seeded from ``TRAIN_SEED``, to row 8191
   of banks 0 to ``TRAIN_LINES``-1, and waits until the scheduler is idle again.
3. For each code from 0 to 63 it broadcasts the code to all 128 lanes over the sideband, waits
   ``TRAIN_SETTLE`` cycles, reads the pattern lines back in bank order, and marks a lane as passing when
   both of its bits match on every line. At the ports the first read of a code follows its broadcast
   by exactly ``TRAIN_SETTLE`` + 3 cycles.
4. Each lane keeps the first and last passing code of its first window. After code 63 every lane gets
   a sideband write of its own, in lane order: a lane with a window is set to its centre,
   (first + last) / 2, and a lane without one to code 0.
5. After ``TRAIN_SETTLE`` more cycles the engine lowers ``train_hold``. It sets ``trained`` when every
   lane has a window, and sets the failure status otherwise.

The pattern comes from a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1) loaded with the seed at the
start of each write or read pass, where a seed of 0 counts as 1. Each step shifts the word right by one
bit and, when the bit shifted out is 1, XORs 0x80200003 into it. Lines come in pairs: the even line
uses the current word and the odd line its complement, and the generator then advances 32 steps. Slice k
of a line (bits 32k+31 to 32k) is the word rotated left by 5k bits, inverted when k is odd.

Training commands use the channel's command path, bank timers and tag FIFO, and their read data goes
to the engine and not to the fabric. Fabric requests wait in the queue during training. If any training
read is answered with an error (a receive reset during the run), the run ends at once with the failure
status set. While ``trained`` is low every fabric read on the channel is answered with an error;
writes are served. ``trained`` is low after a core reset, so each channel must be trained before its
reads return data.

Ring node
~~~~~~~~~

``ssc_ring_node`` is one hop of the configuration ring on ``ring_clk``. It holds the channel's
configuration and status registers (listed in the interface description) in the ring domain. Commands
that act on the core domain cross by a four-phase request and acknowledge handshake with held data: the
update command copies the training configuration into the core domain, the train command starts a run,
and reads of the lane results and failure count fetch core-domain values. Status bits that change
slowly cross as individual synchronized levels.

Spine
-----

The spine is a strip along the die's centre line. ``fab0`` and ``fab1`` enter at its west end, ``fab2``
and ``fab3`` at its east end, and every span runs register to register.

Fabric port
~~~~~~~~~~~

``ssc_fabric_port`` has a two-entry request buffer. ``fabN_req_ready`` is a register output that is
high while the buffer has room for the next cycle's request. The buffer's head is offered to the
request crossbar and leaves when the crossbar takes it. On the response side the port holds a response
buffer sized to its loop with the response crossbar, and its output register drives ``fabN_rsp_*``. A
response leaves when ``fabN_rsp_valid`` and ``fabN_rsp_ready`` are both high.

Request crossbar
~~~~~~~~~~~~~~~~

``ssc_request_xbar`` has one round-robin arbiter per channel. A port's head competes for the channel
that its address bits 1:0 select, and the arbiter grants it only when it holds a request credit for
that channel. The granted request, with the port number added as tag bits 9:8, is registered beside the
partition's pins. Each channel's credit count starts at zero after a core reset and counts the
``req_credit`` pulses that the channel sends.

A port's buffer is in order, so a head that waits for a busy channel also holds back the requests
behind it.

Response crossbar
~~~~~~~~~~~~~~~~~

``ssc_response_xbar`` has a six-entry response buffer per channel, placed beside that channel's pins,
and returns one ``rsp_credit`` pulse each time an entry leaves. One round-robin arbiter per port picks
among the channel buffers whose head carries that port's number, and registers the response at the
centre of the spine. It grants only while it holds a credit for the port's response buffer.

The free entry at each buffer's write pointer loads the partition's response pins on every cycle, and
the pointer moves on when ``rsp_valid`` is high, so the entry holds that cycle's response. The entries'
clock gates and load enables thus come from the pointer and occupancy registers alone, and
``rsp_valid`` reaches only those registers. Up to run 017 each entry's gate was enabled by
``rsp_valid`` itself, whose path to the six gates (each ahead of a 270-register tree, so clocked early)
missed the spine-side output budget by up to 281.0 ps in the budget check of runs 014 and 015.

Ring hub
~~~~~~~~

``ssc_ring_hub`` accepts one ring command at a time on ``ring_cmd_*``, answers the spine's own
registers itself, and sends any other command around the ring in a frame whose hop count is the node
number. Each channel node decrements the hop count of a command that is not for it, so identical
partitions need no strap. The ring runs hub, ``u_ch0``, ``u_ch1``, ``u_ch2``, ``u_ch3``, hub. The
addressed node puts its response frame on the ring, and the hub returns it on ``ring_rsp_*``. With at
most one command on the ring, frames never collide. The hub answers with an error when no response
returns within ``RING_TIMEOUT`` ring cycles, and drops a response that arrives after that.

Credit and ready loops
----------------------

Each loop has as many buffer entries as its round trip has cycles, so it carries one beat per cycle.
The channel's response loop starts at the response decision, two cycles ahead of the launch, because
the read-return FIFO's macro read lies between them. Counted from there the loop has six cycles, so the
spine's response buffer beside each partition has six entries, not the four that a loop counted from the
launch would give.

.. list-table::
   :header-rows: 1
   :widths: 22 54 10 14

   * - Loop
     - Round trip, in edges
     - Cycles
     - Entries
   * - channel response to spine buffer
     - decision 0, two read stages, launch 2, buffer written 3, entry leaves with its credit pulse 4,
       channel credit register 5, next decision 6
     - 6
     - 6
   * - request credits
     - grant 0, ingress 1, entry valid 2, pick 3, credit register 4, spine credit register 5, count 6,
       next grant 7
     - 7
     - ``QUEUE_DEPTH`` (16)
   * - tag credits
     - pick 0, PHY command 2, read data up to 50, response decision up to 56, credit back 57
     - up to 58
     - 64
   * - port response buffer
     - centre register 0, port output register 1, response leaves 2, credit counted by the crossbar 3,
       next centre register 4
     - 4
     - 4

The port's response buffer is its output register and a three-entry queue. The crossbar counts the
port's registered credit pulse in the cycle it arrives, without a second register, which keeps that loop
at four cycles. The channel likewise counts the registered ``rsp_credit`` pulse in the cycle it arrives.

Clocks, resets and modes
------------------------

=========================  ====================  =========  ==========================================
Clock                      Partition port        Period     Relation
=========================  ====================  =========  ==========================================
``core_clk``               ``core_clk``          1.0 ns     main clock
``phy0_rx_clk`` to         ``phy_rx_clk``        1.0 ns     asynchronous to ``core_clk`` and to each
``phy3_rx_clk``                                             other
``ring_clk``               ``ring_clk``          4.0 ns     asynchronous
=========================  ====================  =========  ==========================================

No clock is divided or generated inside the block. Every flop has a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous one. ``core_rst_n`` and ``ring_rst_n`` are synchronized once in
the spine and distributed as registered resets with equal depth to the spine and all four partitions,
so every part of a domain leaves reset in the same cycle. ``phy0_rx_rst_n`` to ``phy3_rx_rst_n`` are
asynchronous and are synchronized inside the partition.

Core reset
~~~~~~~~~~

Every core-domain register in the spine and all channels returns to its reset state, apart from the
read-return FIFO's command count. Requests in flight are dropped without a response. A write that was
already in the pick register or the formatter may or may not reach the stack, so after a core reset its
line holds either the old or the new data. The tag FIFO is empty and all 64 tag credits are free from
the reset on. The spine's credit counts reset to zero. Fabric ports hold ``req_ready`` and ``rsp_valid``
low during the reset. A request accepted in the first cycle after the reset waits in the fabric port's
buffer until credits arrive. ``trained`` is cleared, so reads return errors until each channel is
trained again. The ring's handshakes into the core domain are reinitialized on both sides, as described
under ring reset below.

After the reset each channel discards PHY read data until its drain has passed, because the stack can
still return lines for reads issued before the reset. The drain lasts at least ``READ_DRAIN_CYCLES``
(64) core cycles and, beyond that, until the PHY owes no line for a read command sent before the reset,
so nothing bounds the PHY's round trip across a core reset. Even after the shortest core reset, a line
that the PHY returns within about 62 cycles of its command (from the edge that launches the command to
the receive edge that samples the line) is counted before the 64 cycles have passed, so only a longer
round trip lengthens the drain. A receive reset clears the count of owed lines, so a drain that waits
for them can end a few cycles after the core side sees a receive reset. At the end of the drain the read
pointer takes the synchronized write pointer, which discards every line of an old read, and the channel
returns its ``QUEUE_DEPTH`` request credits.

Receive reset of channel N
~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``phyN_rx_rst_n`` is low the receive capture registers, the write pointer and the receive-side
synchronizer are held in reset, and ``phyN_rd_valid`` is ignored. Once the core side sees the reset, the
channel is stopped:

* the scheduler keeps picking, and every read that it picks is answered with an error without reaching
  the PHY, so request credits keep returning to the spine and the other channels are never held up;
* writes continue to the PHY as before;
* every read still waiting in the tag FIFO is answered with an error when it reaches the head, and
  takes no read data;
* every answer, error or not, returns its tag credit.

The channel leaves the stopped state when the receive reset has ended, ``READ_DRAIN_CYCLES`` core
cycles have passed since then, and no read issued to the PHY is left in the tag FIFO. At that point the
read pointer takes the synchronized write pointer, which discards any line that arrived for an old read,
and reads go to the PHY again. A line for an old read can arrive at most 48 cycles of PHY latency after
its command, and reaches the synchronized write pointer about six cycles later (command register,
capture, FIFO write and two synchronizer stages), so the 64-cycle drain covers it.

The response unit stops answering reads from the read-return FIFO in the cycle in which the core-side
reset synchronizer reports the receive reset, one cycle before ``rx_stopped`` rises. The write pointer's
jump to zero needs two receive edges to reach the pointer register and two core edges through the
pointer synchronizer, so it arrives after the stop. The margin is one core cycle, and none when the
core-side synchronizer goes metastable on the same edge. For this reason ``phyN_rx_rst_n`` must stay low
for at least three cycles of both ``core_clk`` and ``phyN_rx_clk``. A shorter pulse can reset the
receive side without the core side seeing it, and a read whose line is lost then waits for ever.

The stop path sets the longer minimum on ``core_clk``: eight cycles. Reads go to the PHY until the stop.
Counting from the core edge at which the synchronizer's first stage takes the low level as edge 1, the
second stage reports the reset at edge 2 and ``rx_stopped`` rises at edge 3. The pick register still
takes a read at edge 3, because the scheduler reads ``rx_stopped`` from before that edge. That read
passes the formatter stage at edge 4 and the PHY command register at edge 5, and the PHY takes it at
edge 6. The fall reaches the synchronizer up to 1,000 ps (one core cycle) after the pin, the bound that
the constraints set, and the first stage takes it within one more core cycle, counting an edge at which
it goes metastable and resolves high. The PHY therefore takes the channel's last read up to seven core
cycles after the pin falls. With the reset low for eight core cycles, every read that the channel sends
before it stops reaches the PHY while the reset is low, so its line comes back within the 48-cycle bound
on lines after a receive reset, or not at all, and the drain discards it. After a shorter pulse the
last of these reads can reach the PHY after the pin has risen. The PHY serves them as ordinary reads,
while the channel counts them as old ones, so with a round trip above 48 cycles such a line can arrive
after the drain's realignment. It then answers the channel's next read, and every later read of the
channel gets the line of the read before it, until the next receive reset. Bench run
``rx_reset_slow_phy`` holds the reset low for 8.15 core cycles on a round trip of 90 cycles, with a
read reaching the PHY in every cycle up to the stop, and every later read returns its own line; with the
pulse cut to three cycles in a copy of the bench, three of those reads reach the PHY after the rise and
later reads return wrong lines. The bench has neither the pin's delay to the synchronizer nor
metastability, so it shows the rule with about two cycles in hand, not the worst case.

A core reset during a receive drain ends that drain, and the core drain realigns the read pointer in its
place. If the receive reset is still seen when the core drain ends, the channel stays stopped and the
receive drain realigns later. A receive reset that falls and rises inside a core drain stops the channel
as usual, and the channel stays stopped until its own drain has passed, after the end of the core drain.

Ring reset
~~~~~~~~~~

The hub, the ring nodes and the configuration registers return to their reset values, and no ring
command is accepted. The core-domain copy of the configuration keeps its values, because it changes
only on an update command, so traffic continues unchanged. A handshake into the core domain that is in
flight when the ring reset comes either completes in the core domain with its held data or is dropped.
The held data registers have no reset, so a request that the core domain sees always carries the data
it was sent with.

Core reset seen from the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel raises a core-domain ``core_ready`` flag at the end of its read drain, and its ingress
sends the first request credit pulse in the next cycle. The hub derives its own ``core_ready`` from
these pulses. It sets a flag for each channel on that channel's first credit pulse after the reset, and
registers ``core_ready`` from the AND of the four flags. A two-flop synchronizer takes it into the ring
domain, and the hub holds ``ring_cmd_ready`` low while it is low, so no ring command is accepted until
every channel's drain has passed, however long the PHY keeps a drain waiting for owed lines.

Each ring node synchronizes its channel's flag as well, and answers a command that needs the core logic
with an error at once while that flag is low. A node that is waiting on a core-domain handshake when its
flag falls drops the request and answers the command with an error. The core side of the handshake comes
out of reset treating a request that is already high as old, and acts only on a request that rises after
it has seen it low. Every flag is low for at least ``READ_DRAIN_CYCLES`` core cycles, which is longer
than the ring side needs to see it.

Modes
~~~~~

=========  ===============  ================================  ====================================
Mode       Purpose          Clocks                            Case analysis
=========  ===============  ================================  ====================================
``func``   operation        as above                          ``test_mode`` = 0, ``scan_en`` = 0
``shift``  scan shift       every clock port at 10 ns         ``test_mode`` = 1, ``scan_en`` = 1
=========  ===============  ================================  ====================================

Clock gating and scan
---------------------

Wide data registers (request data, write data, read capture, response data) are clocked through
``ssc_clock_gate``, which wraps an ``ICGx1_ASAP7_75t_L`` cell with its test enable on ``test_mode``.
Every flop becomes a scan flop (``SDFHx1``, whose only output is QN, so chains invert). Chains never mix
clock domains. The partition has six core chains, one receive chain and one ring chain, and the spine
eight chains, 40 in all at the top's ``scan_in`` and ``scan_out`` ports. The scan ports stand in the RTL
with their outputs tied low until insertion.

Clock structure
---------------

``core_clk`` enters the top on the north edge at the centre line and runs down the channel between
``u_ch0`` and ``u_ch1`` to the centre of the spine, which is the root of its tree. The tree is balanced to
the registers inside the partitions, not to their clock pins (R7). Each partition's timing view carries
its own insertion delay from the ``core_clk`` pin to its registers, so the top's tree reaches each
partition pin earlier than the spine's registers by that delay, and the registers on both sides of
every boundary are clocked together. Flat timing of the assembled block confirms the balance.

Inside the partition ``core_clk`` enters at the middle of the north edge and ``ring_clk`` on the same
edge. ``phy_rx_clk`` enters at the middle of the south edge and drives a short tree along the PHY strip
that clocks the receive capture registers, the FIFO macros' write port and the write pointer. The
receive input budget counts from the ``phyN_rx_clk`` port, so the insertion delay of that tree and of
the top's port buffer adds setup slack and costs hold at FF. The plan estimates about 360 ps of the
first at SS and about 60 ps of the second with a 0 ps minimum delay, and placement with ideal clocks
already shows 14.6 ps of hold missing on those inputs (run 002). Delay cells in the south strip make up
the hold (R9). The macros' clock pins hang on
the register tree of their own clock, not on a separate macro tree.

Every clock gate is an ``ICGx1_ASAP7_75t_L`` behind ``ssc_clock_gate``, with its test enable on
``test_mode``, so in scan shift every gated register sees the clock.

Floorplan and sizes
-------------------

The partition is 163.296 um wide and 64.8 um tall (2.52:1, 10,582 um2). Every partition pin is on M3 at
a long edge and the top routes over the partitions only on M7, so the height needs only whole row pairs,
and 64.8 um, on the 2.16 um step of the top's origins, is the height nearest 2.5:1 at 54% starting
utilization with every flop counted at its scan flop's size (run 009). The floorplan description gives
the derivation, the bands, fences, macro places and pin plan.

The top places the four partitions on a die of 334.368 um by 233.280 um (run 010):

===========================  ====================================================================
Dimension                    Derivation
===========================  ====================================================================
die width, 334.368 um        two partitions of 163.296 um, the 5.184 um plain channel between
                             them, and the core margins
spine strip, 95.04 um        2,212 bus wires cross its busiest section at 24.1 wires per um on M4
                             and M6 at 70% use (91.8 um, with 3% in hand), against 48.8 um that its
                             cells need
die height, 233.280 um       two partitions of 64.8 um, the spine strip, twelve-row buffer strips
                             along the north and south edges, and the core margins
===========================  ====================================================================

Cell counts
-----------

The plan's estimates left out boundary registers, port buffers, repeaters and hold cells (R8). The
table compares them with the first synthesis and with placement at ``QUEUE_DEPTH`` 16 (runs 002 and
003). The routed partition has 28,522 cells (run 009), of which 3,747 are hold cells and 721 clock
buffers and inverters, and the routed top 51,713 cells of its own (run 010), so the whole block has
165,801 cells against the 103,000 planned (see Cell accounting).

=========================  ==========  ==========  ==========
Unit                       Estimate    Synthesis   Placed
=========================  ==========  ==========  ==========
``ssc_ingress``            1,500       623         620
``ssc_scheduler``          6,500       3,502       3,337
``ssc_write_queue``        1,000       519         804
``ssc_formatter``          1,500       1,375       1,303
``ssc_read_fifo``          1,500       742         1,015
``ssc_response``           2,500       3,959       3,522
``ssc_trainer``            5,000       11,701      10,915
``ssc_ring_node``          1,500       1,134       997
partition buffers          3,400       15          1,443
partition in all           22,000      23,570      23,956
four fabric ports          7,000       16,080
request crossbar           3,500       5,436
response crossbar          6,000       17,444
ring hub                   1,000       786
top in all, own cells      15,000      39,837      45,721
=========================  ==========  ==========  ==========

``QUEUE_DEPTH`` is 16, the lowest accepted depth, because the placed partition comes closest to 22,000
there. At 32 it placed 37,805 cells (run 001). The training engine's 128 lanes of window registers and
the spine's buffers, whose depths the counted loops set, are the main reasons that both levels are
above their estimates.

Cell accounting
---------------

``make cell-accounting`` counts the cells of both levels at four points of a run: synthesis
(``1_synth.odb``), placement (``3_place.odb``), clock tree (``4_cts.odb``) and routing (``6_final.odb``).
It sorts them by master and by the names that the flow gives the cells it adds, and it fails on any
cell that no rule covers. Cells are counted as the sign-off counts them, without taps, fill, decap and
macros. You name the results folders of the runs with ``FIGURES_CHANNEL`` and ``FIGURES_TOP``, and the
tables are written to ``build/figures/cell_accounting.rst``.

==================  ===========================================================================
Kind                Recognized by
==================  ===========================================================================
registers           a sequential master other than a clock gate
logic               a synthesis name such as ``_1234_``, inverters included
ties                a TIEHI or TIELO master
synthesis buffers   a buffer with a synthesis name (the floorplan step removes them)
port buffers        ``input*``, ``output*``, ``*_port_buffer`` and ``scan_out_buffer_*``
repair buffers      ``place*``, ``wire*``, ``load_slew*``, ``max_cap*``, ``max_length*``,
                    ``rebuffer*`` and ``split*``
clock buffers       ``clkbuf*``, ``clkload*``, ``delaybuf*``, ``core_clk_root``, and every other
                    buffer or inverter on a clock net
clock gates         an ICG master
hold cells          ``hold*``
==================  ===========================================================================

The tables below are of channel run 009 and top run 010, read from their databases. The partition's
counts are for one copy. Cells that the timing repair clones (``clone*``) count as repair buffers.

=================  =========  ======  ======  ======
``ssc_channel``    synthesis  placed    tree  routed
=================  =========  ======  ======  ======
registers              5,350   5,350   5,350   5,350
logic                 15,989  15,989  15,989  15,989
ties                      10     514     514     514
synthesis buffers      2,137       0       0       0
port buffers               0   1,204   1,208   1,208
repair buffers             0     635     904     909
clock buffers              0       0     721     721
clock gates               84      84      84      84
hold cells                 0       0   3,639   3,747
cells                 23,570  23,776  28,409  28,522
taps                       0   1,832   1,832   1,832
fill and decap             0       0       0  32,044
macros                     8       8       8       8
=================  =========  ======  ======  ======

=================  =========  ======  ======  =======
``ssc_top``        synthesis  placed    tree   routed
=================  =========  ======  ======  =======
registers             15,563  15,563  15,563   15,563
logic                 21,342  21,342  21,342   21,342
ties                       3       4       4        4
synthesis buffers      2,866       0       0        0
port buffers               0   4,554   4,554    4,554
repair buffers             0   4,510   5,752    5,816
clock buffers              0       0   1,337    1,337
clock gates               56      56      56       56
hold cells                 0       0   2,233    3,041
cells                 39,830  46,029  50,841   51,713
taps                       0   3,235   3,235    3,235
fill and decap             0       0       0  132,918
macros                     4       4       4        4
=================  =========  ======  ======  =======

Runs 012 to 015 changed the trees, the top's grid and the top's placement of its boundary registers,
not the logic. Their routed counts, from the same ``make cell-accounting`` on their databases, differ
from those above in the added cells alone:

==================  ===========  ===========  ===========  ===========  ===========  ===========
Routed              ``ssc_channel``                        ``ssc_top``
------------------  -------------------------------------  -------------------------------------
Kind                run 009      run 012      run 014      run 010      run 013      run 015
==================  ===========  ===========  ===========  ===========  ===========  ===========
port buffers        1,208        1,208        1,208        4,554        4,565        4,586
repair buffers      909          905          904          5,816        6,140        7,061
clock buffers       721          738          746          1,337        1,375        1,509
hold cells          3,747        3,355        3,690        3,041        3,712        3,856
cells               28,522       28,143       28,485       51,713       52,757       53,977
==================  ===========  ===========  ===========  ===========  ===========  ===========

The block of runs 012 and 013 has 165,329 cells, 17,132 of them hold cells and 4,327 clock buffers; the
block of runs 014 and 015 has 167,917 cells, 18,616 of them hold cells and 4,493 clock buffers. Run
015 has 921 more repair buffers than run 013, 216 of them on the nets longer than 150 um that its
placement buffers; the rest was not traced.

Runs 018 and 019 (``make cell-accounting`` on their databases). Run 019's spine has the response
crossbar of commit 6c294b8 and one reset register per partition, so its synthesis differs from run
015's as well: 40,226 cells, 15,571 of them registers and 21,677 logic.

==================  =================  =================
Routed              ``ssc_channel``    ``ssc_top``
Kind                run 018            run 019
==================  =================  =================
port buffers        1,208              4,586
repair buffers      899                7,934
clock buffers       747                1,522
hold cells          3,583              4,585
cells               28,374             55,935
==================  =================  =================

The block of runs 018 and 019 has 169,431 cells, 18,917 of them hold cells and 4,510 clock buffers.

Runs 022 and 023 (``make cell-accounting`` on their databases), with the same synthesis as runs 018 and
019. Run 023's port buffers include the 1,028 read data buffers beside the partition pins, and its
clock buffers the 12 of the own leaves of far registers; the partition's tree column of this run comes
from a stopped rerun of its tree stage (see run 022's record).

==================  =================  =================
Routed              ``ssc_channel``    ``ssc_top``
Kind                run 022            run 023
==================  =================  =================
port buffers        1,208              5,614
repair buffers      903                7,992
clock buffers       750                1,538
hold cells          3,433              4,325
cells               28,231             56,777
==================  =================  =================

The block of runs 022 and 023 has 169,701 cells, 18,057 of them hold cells and 4,538 clock buffers.

Runs 027 and 029 (``make cell-accounting``), the same flow on a new machine with the budget ECO's
register pass at the top: the partition is 28,231 cells routed as in run 022, the top 40,226 at
synthesis, 47,725 placed, 55,834 after the tree and 56,792 routed (5,614 port buffers, 7,967 repair
buffers, 1,518 clock buffers, 4,385 hold cells). The block has 169,716 cells, 18,121 of them hold cells
and 4,518 clock buffers.
Run 030 (the budget ECO of commit 97a0eb5 on run 029's routed database) changes threshold voltages
only, and ``make cell-accounting`` gives the same counts.

Runs 031 and 032 (``make cell-accounting``), both levels rebuilt from an empty build folder by the same
flow: the partition is 23,570 cells at synthesis, 23,776 placed, 28,064 after the tree and 28,359
routed (3,559 hold cells, 749 clock buffers); the top 40,226 at synthesis, 47,674 placed, 55,409 after
the tree and 56,355 routed (5,614 port buffers, 7,887 repair buffers, 1,526 clock buffers, 4,020 hold
cells). The block has 169,791 cells, 18,256 of them hold cells and 4,522 clock buffers.

Runs 034 and 035 (``make cell-accounting``): the top of run 034 (run 032's placement with the changed
tree stage) is 55,353 cells after the tree and 56,278 routed (7,874 repair buffers, 1,526 clock
buffers, 3,956 hold cells), which with four partitions of run 031 makes a block of 169,714 cells, 18,192
of them hold cells. The partition of run 035 (run 031's placement with the receive hold trim) is 27,986
cells after the tree and 28,275 routed (902 repair buffers, 3,479 hold cells).

Runs 035 and 036 (``make cell-accounting``): the top of run 036, built from synthesis on run 035's
views, is 40,226 cells at synthesis, 47,743 placed, 55,195 after the tree and 55,971 routed (5,614 port
buffers, 7,947 repair buffers, 1,544 clock buffers, 3,558 hold cells), which with four partitions of run
035 makes a block of 169,071 cells, 17,474 of them hold cells and 4,540 clock buffers.

Runs 035 and 037 (``make cell-accounting``): the top of run 037 (run 036's placement with the trunk and
ring clock edits) is 55,197 cells after the tree and 55,903 routed (7,941 repair buffers, 1,549 clock
buffers, 3,491 hold cells), a block of 169,003 cells with 17,407 hold cells. The partition of run 038,
built to the re-derived budgets, is 28,785 cells routed (its final timing report): 510 more than run
035, mostly hold cells at the spine-side pins (3,508 at its tree stage against 3,269).

Runs 040 and 041 (``make cell-accounting``), both levels rebuilt from an empty build folder with the
drain that waits for owed lines: the partition is 23,765 cells at synthesis, 23,960 placed, 28,574
after the tree and 28,729 routed (910 repair buffers, 748 clock buffers, 3,755 hold cells); the top
40,203 at synthesis, 47,905 placed, 54,587 after the tree and 55,520 routed (5,614 port buffers, 8,126
repair buffers, 1,520 clock buffers, 2,973 hold cells). The block has 170,436 cells, 17,993 of them hold
cells and 4,512 clock buffers.

Runs 042 and 043 (``make cell-accounting``), the pair that ``make`` builds at the current commit: the
partition of run 042 is run 040's placement with one register moved off a trunk net at its tree stage,
28,579 cells after the tree and 28,731 routed (910 repair buffers, 748 clock buffers, 3,757 hold cells);
the top of run 043, built from synthesis on run 042's views, is 40,203 cells at synthesis, 47,970 placed,
55,189 after the tree and 56,167 routed (5,614 port buffers, 8,197 repair buffers, 1,506 clock buffers,
3,563 hold cells). The block has 171,091 cells, 18,591 of them hold cells and 4,498 clock buffers.

Against the plan
~~~~~~~~~~~~~~~~

The routed block of runs 009 and 010 has 165,801 cells against the 103,000 planned (runs 008 and 006
had 183,880). The table splits each level into the function that synthesis makes (registers, logic and
clock gates) and the cells that the flow adds.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 14 10 10 16

   * - Level
     - Plan
     - Registers, logic, clock gates
     - Port and repair buffers, ties
     - Clock buffers
     - Hold cells
     - Placed, routed
   * - ``ssc_channel``, one copy (run 009)
     - 22,000
     - 21,423
     - 2,631
     - 721
     - 3,747
     - 23,776, 28,522
   * - ``ssc_top``, own cells (run 010)
     - 15,000
     - 36,961
     - 10,374
     - 1,337
     - 3,041
     - 46,029, 51,713
   * - block, four partitions and the top
     - 103,000
     - 122,653
     - 20,898
     - 4,221
     - 18,029
     - 141,133, 165,801

Note that the unit rows of the cell counts table add up to more than its totals: 24,400 for the
partition with the 3,400 planned for its buffers, and 17,500 for the spine's four units against the
top's 15,000.

The partition's function is on plan. Its registers, logic and clock gates come to 21,423 cells against
21,000 for its units, although the training engine is more than twice its estimate and the scheduler
about half of its own (see the cell counts table). The partition is over because of what the flow
adds: 7,099 cells routed against the 3,400 planned for port buffers and hold cells. Of these, 3,747 are
hold cells, 721 clock buffers and inverters, which the plan has no row for, and 512 are TIEHI cells that
hold the register files' write-mask pins (64 on each macro).

The top's function is 36,961 cells, more than twice the 17,500 of its units. The loop-sized buffers set
it. The response crossbar has 7,604 registers, most of them in its 24 entries of 268 bits (six for each
channel, from the response loop), and each fabric port has 1,648 registers in its request and response
buffers (run 003 gives the derivation). Run 003 therefore put the top at about 46,000 cells as placed,
which run 010 meets at placement (46,029). The clock tree and the repairs after it add 5,684 more,
against 17,291 in run 006.

The planned sizes are therefore corrected to what the function and the measured flow need: about
28,500 cells for a partition and about 52,000 for the top, about 166,000 for the block, at the lowest
accepted ``QUEUE_DEPTH`` of 16. Neither level was padded nor cut to reach a size.

Hold cells are still the largest part of the excess, 18,029 in the block (34,686 in runs 008 and 006).
``make cell-accounting`` traces each hold cell through hold, port and repair buffers to the pins that it
delays, and back to where the path starts:

=================================================  ===========  ==========
Hold cells in front of                             Partition    Top
                                                   (run 009)    (run 010)
=================================================  ===========  ==========
scan inputs, from the previous flop of the chain   1,236        628
scan inputs, from a scan port                      10           7
data inputs, from input ports                      1,389        826
data inputs, from the partitions' outputs          0            651
data inputs, from logic                            1            76
register file pins, from logic                     494          0
logic, whose endpoints the trace does not follow   617          853
all                                                3,747        3,041
=================================================  ===========  ==========

Scan links, where a flop's QN drives the next flop's SI with no logic between, keep a hold check at SI
although the functional constraints hold ``scan_en`` at 0. Runs 009 and 010 keep each clock net's
registers together along a chain, and repair hold with the kit's hold buffers alone, which took the
scan-link hold cells from 2,313 to 1,236 in the partition and from 11,630 to 628 at the top. Of the
partition's hold cells from input ports, 1,000 are behind ``phy_rd_data`` (about four on each receive
input, see the receive budget in the floorplan document) and 283 behind ``req_data``. At the top, 821
are behind the fabric ports' request data and 651 between the partitions' outputs and the spine.

Protocol models
---------------

The ordering rules were model-checked in Murphi before the scheduler was written. ``make model`` runs
both models with rumur, each limited to five minutes, and fails on any error, deadlock or time-out.
These runs are outside CI.

================  ==================================================  =================================
Model             Scope and sizes                                     Checks
================  ==================================================  =================================
``ssc_messages``  two fabric ports with two tags each, two channels,  unexpected messages, data, one
                  two request credits and two tag credits per         port's same-line order, one
                  channel, one-entry response buffers, in-order PHY   response per request with its
                  returns, read-return FIFO, core and receive         tag and error flag, conservation
                  resets, a short training run; line 0 and the        of four credit counts, deadlock
                  reserved row collide on channel 0                   after a final drain
``ssc_credits``   the message model with three requests in flight     as above
                  and no receive resets
``ssc_pipeline``  one channel cycle by cycle: three entries, two      pick equals the oldest eligible
                  banks, two tag credits, one spine response credit,  entry, same-bank order, no bank
                  age matrix, bank timers, pick register, formatter,  picked twice in four cycles,
                  PHY, tag FIFO and an abstract training run          data, one answer per request, no
                                                                      FIFO or credit overflow, drain
                                                                      within 41 cycles
================  ==================================================  =================================

The models leave out the ring, bank timers and the age matrix at message level, Gray coding, training's
write phase, codes and lane windows, and the resets in the pipeline model. Throughput cannot show at
message level, so findings R1, S3 and P1 rest on the testbench alone.

What the models found or forced the specification to decide:

* A same-bank dependency matrix written only at allocation deadlocks (P2 in the review table).
* The receive drain must cover the PHY latency plus the command and receive paths, about 54 cycles,
  which the 64-cycle drain does.
* A read issued just before a receive reset loses its line, so the channel may resume reads only once
  no such read is left in the tag FIFO (S1), and every answer must return its credit (S2).
* The write pointer's jump to zero must reach the core side after the stop, which needs the receive
  reset low for at least three cycles of each clock. The longer minimum of eight cycles on
  ``core_clk`` comes from the stop path (receive reset section), which neither model times: the
  message model has no cycles, and the pipeline model leaves out the resets.
* A write still in the pick pipeline at a core reset may or may not reach the stack.
