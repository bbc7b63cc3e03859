Spreadwing-SSC interface description
====================================

This describes what you see at the ports of ``ssc_top`` and ``ssc_channel`` and in the ring registers.
Timing budgets at the ports are in the floorplan description. The behaviour behind the ports is in the
specification.

Top-level ports
---------------

N is the fabric port or channel number, 0 to 3. Every signal is active high unless its name ends in
``_n``. Every port is sampled or launched on the rising edge of its clock.

Fabric request (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========  ======================================================
Port                   Width  Direction    Meaning
=====================  =====  ===========  ======================================================
``fabN_req_valid``     1      in           a request is offered
``fabN_req_ready``     1      out          the port takes the request at this edge
``fabN_req_write``     1      in           1 for a write, 0 for a read
``fabN_req_addr``      20     in           line address (channel 1:0, bank 4:2, die 6:5, row 19:7)
``fabN_req_tag``       8      in           returned with the response
``fabN_req_data``      256    in           write data, ignored for a read
=====================  =====  ===========  ======================================================

A request is transferred at an edge where ``fabN_req_valid`` and ``fabN_req_ready`` are both high.
``fabN_req_ready`` is a register output and does not depend on ``fabN_req_valid`` in the same cycle.
A request that has not been taken may be withdrawn or changed.
Tags are not interpreted, so the fabric may reuse a tag while an earlier request with it is outstanding,
but it then cannot tell the two responses apart.

Fabric response (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========  ======================================================
Port                   Width  Direction    Meaning
=====================  =====  ===========  ======================================================
``fabN_rsp_valid``     1      out          a response is offered
``fabN_rsp_ready``     1      in           the fabric takes the response at this edge
``fabN_rsp_write``     1      out          1 for a write completion, 0 for a read
``fabN_rsp_error``     1      out          the request was not served (see below)
``fabN_rsp_tag``       8      out          the request's tag
``fabN_rsp_data``      256    out          read data, valid only when write and error are both 0
=====================  =====  ===========  ======================================================

Once ``fabN_rsp_valid`` is high it stays high, with the other outputs unchanged, until the edge at which
``fabN_rsp_ready`` is high. The port may hold ``fabN_rsp_ready`` low for any time. Every accepted request
gets exactly one response on the same port. Note that each channel's responses leave in issue order
through one buffer in the spine, so a port that holds ``fabN_rsp_ready`` low also holds back, after a
few cycles, the responses that the same channels owe to the other ports.

A response has ``fabN_rsp_error`` set, and carries no data, exactly in these cases:

* the request's row is 8191, which is reserved for training (read or write);
* it is a read, and its channel is not trained when the read is picked (after a core reset until a
  training run succeeds, and after a training run that failed);
* it is a read, and its channel is stopped by a receive reset when the read is picked, or the read was
  issued to the PHY but not yet answered when the channel saw the receive reset.

A write completion is sent once the write's command has gone to the PHY and every earlier command of the
same channel has been answered.

PHY command and write data (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========  ======================================================
Port                   Width  Direction    Meaning
=====================  =====  ===========  ======================================================
``phyN_cmd_valid``     1      out          one command in this cycle
``phyN_cmd_write``     1      out          1 for a write
``phyN_cmd_die``       4      out          die select, one-hot (bit d selects die d)
``phyN_cmd_bank``      3      out          bank within the die
``phyN_cmd_row``       13     out          row
``phyN_wr_data``       256    out          write data, in the same cycle as its command
=====================  =====  ===========  ======================================================

The PHY cannot stall the channel. A bank receives at most one command in any four consecutive cycles, so
a bank that receives a command at edge e can receive the next at edge e+4. Row 8191 is addressed only by
training.

PHY read data (``phyN_rx_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========  ======================================================
Port                   Width  Direction    Meaning
=====================  =====  ===========  ======================================================
``phyN_rd_valid``      1      in           one line of read data in this cycle
``phyN_rd_data``       256    in           read data; lane i carries bits 2i and 2i+1
=====================  =====  ===========  ======================================================

The PHY returns exactly one line for every read command, in command order, on its own receive clock.
Full bandwidth holds for a round trip from command to read data of up to 48 core cycles. Any longer
latency is served correctly at a lower rate. While ``phyN_rx_rst_n`` is low, ``phyN_rd_valid`` is
ignored. After a receive reset the PHY may still return lines for reads issued before or during it, up to
48 cycles after their commands, and these lines are discarded. With the minimum low time of
``phyN_rx_rst_n`` in the port table, every read that the channel sends before it stops reaches the PHY
while that reset is low. Across a core reset the round trip is not bounded. Lines for reads issued
before the reset are discarded, and the channel's drain waits for them.

PHY sideband (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ===========  ======================================================
Port                     Width  Direction    Meaning
=======================  =====  ===========  ======================================================
``phyN_sb_valid``        1      out          one sideband write in this cycle
``phyN_sb_broadcast``    1      out          write the code to all 128 receive lanes
``phyN_sb_lane``         7      out          the lane to write when not broadcasting
``phyN_sb_code``         6      out          delay-line code, 0 to 63
=======================  =====  ===========  ======================================================

A sideband write takes effect in the PHY within the settle interval that the training configuration
gives (``TRAIN_SETTLE`` cycles).

Configuration ring (``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========  ======================================================
Port                   Width  Direction    Meaning
=====================  =====  ===========  ======================================================
``ring_cmd_valid``     1      in           a command is offered
``ring_cmd_ready``     1      out          the hub takes the command at this edge
``ring_cmd_write``     1      in           1 for a register write
``ring_cmd_node``      3      in           0 to 3 for ``u_ch0`` to ``u_ch3``, 4 for the spine
``ring_cmd_addr``      8      in           register address
``ring_cmd_data``      32     in           write data
``ring_rsp_valid``     1      out          one-cycle pulse with the response
``ring_rsp_error``     1      out          the command was not carried out
``ring_rsp_data``      32     out          read data; 0 for a write or an error response
=====================  =====  ===========  ======================================================

A command is transferred at an edge where ``ring_cmd_valid`` and ``ring_cmd_ready`` are both high. The hub
takes one command at a time. For a spine register, or a node number of 5 to 7, ``ring_rsp_valid`` is high
in the ring cycle after the accepting edge, and ``ring_cmd_ready`` stays high. A command for a channel
node takes ``ring_cmd_ready`` low from the accepting edge until the cycle of its response, and its
``ring_rsp_valid`` is sampled high at most 15 ring edges after the accepting edge, so ``RING_TIMEOUT``
must be at least 13. After a time-out the hub drops frames, and ``ring_cmd_ready`` stays low for 32 ring
cycles, counted from the cycle of the time-out's error response, so that a late answer is never taken for
the next command's. Every accepted command gets exactly one response, unless a ring reset comes first. The
response has no ready and must be taken when it comes. ``ring_rsp_error`` is set for a node number of 5 to
7, an address that the node does not have, a write to a read-only register, a command that no node answers
within ``RING_TIMEOUT`` ring cycles, and a command that needs the channel's core logic while that logic is
not ready (``STATUS`` bit 4 low) or goes into reset.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========  ======================================================
Port                   Width  Direction    Meaning
=====================  =====  ===========  ======================================================
``core_clk``           1      in           1.0 GHz
``core_rst_n``         1      in           core reset, asynchronous assertion and release
``ring_clk``           1      in           250 MHz at most, asynchronous (see below)
``ring_rst_n``         1      in           ring reset, asynchronous
``phyN_rx_clk``        1      in           PHY N's returned clock, 1.0 GHz
``phyN_rx_rst_n``      1      in           PHY N's receive reset, asynchronous, low for at least
                                             eight cycles of ``core_clk`` and three of
                                             ``phyN_rx_clk``
``scan_en``            1      in           scan shift enable
``test_mode``          1      in           test mode: clock gates open, scan shift clocks
``scan_in``            40     in           scan chain inputs
``scan_out``           40     out          scan chain outputs
=====================  =====  ===========  ======================================================

Scan chains 0 to 31 run through the partitions (chains 8N to 8N+7 through ``u_chN``), and 32 to 39
through the spine. In functional mode ``test_mode`` and ``scan_en`` are held low.

``ring_clk`` has no fixed relation to ``core_clk``. The design accepts any phase and any ratio from 4 to
15 ``core_clk`` cycles per ``ring_clk`` cycle, which is 250 MHz down to 66.7 MHz with ``core_clk`` at
1.0 GHz. The fast end is the period at which the ring domain and the ring ports are timed. The slow end
comes from ``STATUS``. Its busy bit clears 16 core cycles after the trained and failed bits take their
final values, and each bit crosses through its own synchronizer, which can take a new value one ring
cycle late. A ring cycle of at most 15 core cycles leaves one core cycle for the synchronizers'
sampling window, so a read that sees busy clear also sees the final trained and failed bits. The other
crossings need no ratio. Commands for the core logic cross by a four-phase handshake whose held fields
do not change until the acknowledge has returned, and ``core_ready`` stays low for at least 64 core
cycles after a core reset, which is more than four ring cycles at the slow end.

Ring registers
--------------

Bits above a register's field read 0, and writes to them are ignored.

Channel node (``ring_cmd_node`` 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ================  ======  =========  ==========================================================
Address      Name              Access  Reset      Meaning
===========  ================  ======  =========  ==========================================================
0x00         ``CONTROL``       W       0          bit 0 ``UPDATE``: copy the training configuration to the
                                                  core logic; bit 1 ``TRAIN``: start a training run (after
                                                  the update when both are set); reads return 0
0x01         ``STATUS``        R       0          bit 0 trained, bit 1 training busy, bit 2 training failed,
                                                  bit 3 stopped by a receive reset, bit 4 core logic ready
0x02         ``TRAIN_SETTLE``  RW      16         cycles to wait after each sideband broadcast (7:0)
0x03         ``TRAIN_LINES``   RW      4          pattern lines per code, 1 to 8 (3:0)
0x04         ``TRAIN_SEED``    RW      1          pattern seed (31:0)
0x05         ``FAIL_COUNT``    R       0          lanes without a passing window in the last run (7:0)
0x80-0xFF    ``LANE``          R       0          lane (address - 0x80): bit 18 window found, 17:12 first
                                                  passing code, 11:6 last passing code, 5:0 code set
===========  ================  ======  =========  ==========================================================

``TRAIN_LINES`` and ``TRAIN_SEED`` read back as written, 0 and 9 to 15 included, because the substitution
is made in the core logic. It counts a ``TRAIN_LINES`` of 0 as 1 and one of 9 to 15 as 8, and a
``TRAIN_SEED`` of 0 as 1. ``TRAIN_SETTLE``, ``TRAIN_LINES`` and ``TRAIN_SEED`` take effect in the core
logic only on ``UPDATE``. The core copy returns to the reset values (16, 4 and 1) on a core reset.
``UPDATE`` while a run is busy is not supported, and the run may then use either value.

A ``CONTROL`` write with bits 1:0 clear does nothing. Any other ``CONTROL`` write is answered once the core
logic has taken it, and reading ``FAIL_COUNT`` or ``LANE`` fetches the value from the core logic. These
are the commands that need the core logic. A ``TRAIN`` command while a run is busy is answered without an
error and ignored.

``STATUS`` bits cross from the core domain as separate synchronized levels, so they can be read a few
ring cycles after the core logic changes them. A ``STATUS`` read accepted after the response to the
``CONTROL`` write that starts a run sees busy set, unless the run has already ended. The busy bit stays
set for 15 core cycles after a run ends, so a read that sees it clear also sees the final trained and
failed bits. Bit 4 is low from a core reset until the channel's drain after that reset has passed, and a
receive reset never lowers it.

A run clears trained, failed, ``FAIL_COUNT`` and every lane's window when it starts. During a run,
``LANE`` shows the windows found so far, with bits 5:0 at the middle of the window so far, and
``FAIL_COUNT`` stays 0 until the run sets each lane's code, when it counts the lanes without a window. A
``LANE`` read of a lane without a window returns 0. A run that a receive reset ends stops before it sets
the codes, so ``FAIL_COUNT`` then reads 0, and ``LANE`` holds the windows of the codes read back before
the reset, with bits 5:0 that were never sent to the PHY.

Spine (``ring_cmd_node`` 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ================  ======  ============  =======================================================
Address      Name              Access  Reset         Meaning
===========  ================  ======  ============  =======================================================
0x00         ``ID``            R       0x5353_4301   design identifier
0x01         ``SCRATCH``       RW      0             free for software
0x02         ``RING_TIMEOUT``  RW      255           ring cycles to wait for a node's response (7:0)
===========  ================  ======  ============  =======================================================

Partition ports
---------------

The partition's PHY ports are the top's ``phyN_*`` ports without the channel number, and connect to them
directly. Its spine-side ports connect only to the spine.

=======================  =====  =====  ===========  ==================================================
Port                     Width  Dir    Clock        Meaning
=======================  =====  =====  ===========  ==================================================
``req_valid``            1      in     core         a request from the request crossbar
``req_write``            1      in     core         1 for a write
``req_addr``             18     in     core         fabric address bits 19:2
``req_tag``              10     in     core         fabric port number in 9:8, fabric tag in 7:0
``req_data``             256    in     core         write data
``req_credit``           1      out    core         one pulse per request credit returned to the spine
``rsp_valid``            1      out    core         a response to the response crossbar
``rsp_write``            1      out    core         as ``fabN_rsp_write``
``rsp_error``            1      out    core         as ``fabN_rsp_error``
``rsp_tag``              10     out    core         the request's tag
``rsp_data``             256    out    core         read data
``rsp_credit``           1      in     core         one pulse per freed entry of the spine's response buffer
``ring_in_*``            47     in     ring         ring frame from the previous node
``ring_out_*``           47     out    ring         ring frame to the next node
``core_clk``             1      in                  core clock
``core_rst_n``           1      in     core         registered core reset from the spine
``ring_clk``             1      in                  ring clock
``ring_rst_n``           1      in     ring         registered ring reset from the spine
``phy_rx_clk``           1      in                  the PHY's returned clock
``phy_rx_rst_n``         1      in     none         raw receive reset
``scan_en``              1      in     none         scan shift enable
``test_mode``            1      in     none         test mode
``scan_in``              8      in     per chain    chains 0 to 5 core, 6 receive, 7 ring
``scan_out``             8      out    per chain    as ``scan_in``
=======================  =====  =====  ===========  ==================================================

A ring frame has the fields ``valid``, ``response`` (0 for a command, 1 for a response), ``hop`` (3 bits),
``write``, ``error``, ``addr`` (8 bits) and ``data`` (32 bits). The spine may send a request only while
it holds a request credit, and the channel sends a response only while it holds a response credit. The
spine starts with no request credits after a core reset and receives ``QUEUE_DEPTH`` pulses at the end
of the channel's read drain. The channel starts with six response credits.

The request credits also bound the write-data queue. A write's line is held from the edge at which its
entry becomes valid to the edge after its pick, when the formatter reads it. In a cycle in which a line
is chosen, the request in the ingress register holds one credit, and a write in the pick register has
freed its entry while that entry's credit is still on its way back to the spine. The queue entries and
the pick register therefore hold at most ``QUEUE_DEPTH`` - 1 lines, and because every write takes the
lowest free line, no line above ``QUEUE_DEPTH`` - 1 is ever chosen. At ``QUEUE_DEPTH`` 16 only lines 0
to 15 of the 64 are used, so bits 5:4 of every line index in the queue entries and the pick register are
always 0. Reads and requests to the reserved row take no line, and a read's entry keeps the free line
index of its allocation cycle, which obeys the same bound.

Where requests meet
-------------------

==========================================  =============================================================
Case                                        Outcome
==========================================  =============================================================
One port, two requests to one line          Served in the order the port accepted them. A read returns
                                            the data of the last write to the line that was served
                                            before it.
Two ports, requests to one line             Served in the order in which the request crossbar delivers
                                            them to the channel, which is free. A read returns the data
                                            of a write to that line that was accepted before the read's
                                            response, and never data older than the newest write whose
                                            response the fabric had received before it offered the read,
                                            older in the order in which the channel served the writes.
Requests to one bank                        Issued in the order in which they reach the channel.
Requests to different banks                 May be issued in any order. Their responses on one port may
                                            return in any order.
Two ports, requests to one channel          The channel's round-robin arbiter alternates between the
in one cycle                                ports that hold requests for it.
Request to the reserved row                 Error response. No PHY command, no change to any line.
Training against fabric traffic             Requests wait in the queue while training runs and are served
                                            after it, as the training result allows. Training never
                                            changes a fabric line.
Core reset against traffic                  Requests and responses in flight are dropped without a
                                            response. A line keeps the data of the last write that
                                            reached the PHY, and a write accepted before the reset may or
                                            may not have reached it. ``fabN_req_ready`` and ``fabN_rsp_valid`` are low
                                            during the reset. After it, requests wait in the port until
                                            the channels return their credits at the end of the drain,
                                            and reads return errors until each channel is trained again.
Receive reset of channel N against traffic  Reads to channel N picked from then on, and reads to it not
                                            yet answered, get error responses. Writes to it are served.
                                            Other channels are not affected. Reads to channel N return
                                            data again once the drain has passed and every old read has
                                            been answered.
Ring reset against traffic                  Fabric traffic is not affected. A ring command in flight gets
                                            no response. ``ring_cmd_ready`` is low during the reset.
Ring command against core reset             ``ring_cmd_ready`` is low from the core reset until every
                                            channel's drain has passed, also when a drain waits for lines
                                            owed by the PHY. Commands for the spine's own registers wait
                                            as well. A command accepted before the reset and needing a
                                            channel's core logic is answered with an error.
==========================================  =============================================================

When each port accepts again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is synchronized and distributed through registers, so a port accepts again a few cycles after
its reset pin rises. Edges are counted from the first ``core_clk`` edge after the pin rises. After a core
reset, edges 1 and 2 are the spine's synchronizer, 3 and 4 the distribution registers (spine, then
partition), 5 to 68 the drain, 69 to 72 the credit's return and grant, and 73 to 77 the request path to
the PHY, when the PHY owes no line for a read sent before the reset. The hub takes each channel's first
credit pulse (edge 69) into a flag of its own at edge 70, and raises its ready at the next edge once
every channel's flag is set (edge 71). Two synchronizer stages and the ready register on ``ring_clk``
follow. After a receive reset, edges 1 and 2 are the channel's synchronizer, 3 to 66 the drain, 67 the
end of the stop, and 68 to 70 the pick, formatter and PHY registers.

==================  ===============================================================================
Reset               First acceptance after the pin rises
==================  ===============================================================================
``core_rst_n``      ``fabN_req_ready`` is high from the fifth core edge. A write offered from then on
                    waits in the port for the channel's credits and reaches the PHY at the 77th
                    core edge (78th when the synchronizer catches the rise one edge late).
                    When the PHY still owes lines for reads sent before the reset, the channel's
                    drain ends at the third core edge after the ``phyN_rx_clk`` edge that follows
                    the one sampling the last owed line (the fourth when the pointer synchronizer
                    catches it one edge late), if that is after the 68th edge, and the write
                    reaches the PHY as many edges later. ``ring_cmd_ready`` rises at the third
                    ``ring_clk`` edge after the core edge that comes three edges after the last
                    channel's drain ends (the fourth ring edge when its synchronizer catches the
                    change one edge late). With no line owed, that core edge is the 71st, or the
                    72nd when the reset synchronizer catches the rise one edge late.
``ring_rst_n``      ``ring_cmd_ready`` rises within six ring cycles.
``phyN_rx_rst_n``   ``phyN_rd_valid`` is sampled again within three receive cycles. Reads to channel N
                    return data again after the drain of 64 core cycles, once every old read has been
                    answered. With no old read left, a read waiting in the queue reaches the PHY at
                    the 70th core edge (71st).
==================  ===============================================================================
