Interface of the INT sink digest engine
=======================================

This is what is seen at the pins of ``int_sink`` and of its partition ``sink_pipe``. Every rule that verification needs is stated here once. Sizes come from the package ``int_sink_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 0.941 ns (1.0625 GHz). Every header, strip and pipe signal is on it.
   * - ``core_rst_n``
     - in
     - Core reset, asserted low. Assertion is asynchronous, release is synchronized to ``core_clk``.
   * - ``mgmt_clk``
     - in
     - Management clock, 1.25 ns (800 MHz), asynchronous to ``core_clk`` and at any phase against it. No other frequency is specified.
   * - ``mgmt_rst_n``
     - in
     - Management reset, asserted low, asynchronous assertion and release synchronized to ``mgmt_clk``.

Both clocks must run while either reset is asserted. Outside the resets either clock may stop, and what is sampled on it (``pwr_off_req`` and ``rpt_tready`` on ``mgmt_clk``) waits until it runs again. ``core_rst_n`` must stay low for at least 16 cycles of ``core_clk`` and 16 cycles of ``mgmt_clk``, and so must ``mgmt_rst_n``. These lengths cover the two-stage release synchronizers, the reset of the partitions (which the power sequencer holds for its own 16 cycles) and the transfer of each reset into the other clock domain of the report FIFO.

A core reset alone clears all core logic: the fan-out closes, the pipes are clamped and their clock stopped until the power-up that follows, which resets them, the threshold table is rewritten with disabled entries, the report FIFO is emptied on both sides and the timestamp restarts at zero. The power sequencer leaves reset with the pipes off and then follows the level of ``pwr_off_req`` (see Power control). A management reset alone clears the report egress and empties the report FIFO on both sides. It turns ``rpt_tvalid`` low asynchronously, at most 0.61 ns after ``mgmt_rst_n`` falls at the pins, and holds it low until the reset is released. At a ``mgmt_clk`` edge that comes sooner after the fall, a receiver may still see the report offered with ``rpt_tdata`` held, or see ``rpt_tvalid`` change, so a receiver that is not reset with ``mgmt_rst_n`` must disregard that edge. Reports that reach the FIFO while it is held empty are dropped and counted (see Reports). A management reset does not touch the power handshake synchronizers, so it never changes ``pwr_off_ack`` and never starts a power-up.

Either reset reaches the FIFO's write side through a two-stage synchronizer on ``core_clk``, since the merge's counts, which a management reset does not clear, depend on whether the FIFO takes a report. Counting the ``core_clk`` edges from the first that sees the reset low as edge 1, the write side empties at edge 4 and refuses every report from edge 4 on, so such reports are dropped and counted. Reports written at edges 1 to 3 enter the FIFO and are emptied with it, like every report that it already holds, and are not counted (see Reports). Counting from the first edge that sees the reset high again as edge 1, the write side stays empty up to edge 5 and accepts reports from edge 6 on. This synchronizer has no bypass: while ``test_mode`` is high the write side still follows the reset pins three core edges late. Release 1.1 emptied the write side at edge 1 and accepted reports from edge 4 (see *Integration notes for the INT sink digest engine*, section "Release 1.2").

A core reset leaves the reports that the egress already holds in place, two at most, and the egress may read one more from the FIFO at the first ``mgmt_clk`` edge of the reset, so up to three reports from before the reset leave after it, in order, and a transfer on ``rpt_tdata`` in progress completes. No header beat is accepted while the core logic is in reset, and no report is offered while the egress is in reset.

Header streams
--------------

There are four streams, ``k`` = 0 to 3. Stream ``k`` feeds pipe ``k``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``hdrK_valid``
     - 1
     - The beat on the other signals is valid. There is no backpressure.
   * - ``hdrK_start``
     - 1
     - First beat of a header.
   * - ``hdrK_end``
     - 1
     - Last beat of a header. It may be the start beat.
   * - ``hdrK_empty``
     - 6
     - Unused bytes at the end of the last beat, 0 to 63. Read only with ``hdrK_end``.
   * - ``hdrK_data``
     - 512
     - Header bytes in network order. Byte 0 of a beat is bits 511 to 504, byte 63 is bits 7 to 0.
   * - ``hdrK_flow``
     - 22
     - Flow hash from the parser, read with ``hdrK_start``. Bits 7 to 0 give the set, bits 19 to 8 the tag and bits 21 to 20 the victim way.
   * - ``hdrK_port``
     - 7
     - Egress port, read with ``hdrK_start``. It selects the threshold entry.

A header is positioned at the INT shim: byte 0 of its start beat is the first byte of the shim. Beats with ``hdrK_valid`` low may fall inside a header and are ignored. A start beat always opens a new header. A header that had no end beat before it is abandoned and counted as malformed. Beats outside a header are ignored.

The start beat and the header's INT fields:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0, bits 7 to 4
     - Shim type. 1 is INT-MD, 15 is a configuration packet, any other value is unsupported.
   * - 1
     - Shim length, in 4-byte words, counting the shim, the INT-MD header and the stack.
   * - 2 and 3
     - Not read.
   * - 4, bits 7 to 4
     - INT-MD version, which must be 2.
   * - 6, bits 4 to 0
     - Hop metadata length, in 4-byte words.
   * - 7
     - Remaining hop count. Not read.
   * - 8 and 9
     - Instruction bitmap. Bit 15 of the bitmap is bit 7 of byte 8 and stands for bitmap bit 0 of the INT specification, the node ID.
   * - 10 to 15
     - Domain-specific fields. Not read.
   * - 16 onwards
     - The stack of per-hop records, the most recent hop first.

Record length and field positions follow the instruction bitmap. INT bitmap bits 0 to 8 and 15 are supported. Bits 4, 5 and 6 (the timestamps and the second-level interface IDs) add two words, each other supported bit adds one. Bits 9 to 14 are reserved. The switch ID is the record's word 0 (INT bit 0, node ID). The hop latency is the word after the node ID and the first-level interface IDs (INT bit 2), so it is word 1, or word 2 when INT bit 1 is set. Both are 32-bit unsigned numbers, most significant byte first. The longest record is 13 words, so the longest stack digested, eight such records and the 16 header bytes, takes 432 bytes or seven beats.

A header of INT-MD type is classified at its end beat, in this order:

1. Version other than 2, or shim length below 4: malformed.
2. Shim length 4 (an empty stack): zero-hop.
3. Bitmap without INT bit 0 or bit 2, with any reserved bit, or hop metadata length other than the record length of the bitmap: malformed.
4. Stack words (shim length less 4) not a whole multiple of the record length, or more than eight records: malformed.
5. Fewer bytes delivered than 4 x shim length: malformed. The bytes delivered are 64 for each beat before the end beat and 64 less ``hdrK_empty`` for the end beat.
6. Otherwise the header is digested, with its hop count between 1 and 8.

Headers of unsupported type are malformed. Configuration, zero-hop and malformed headers make no flow-state access. A malformed header is counted in the pipe's ``malformed_count`` (see Reports); zero-hop and configuration headers are not counted.

Strip lengths
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``stripK_valid``
     - 1
     - A strip length for the header admitted on stream ``k``, high for one cycle.
   * - ``stripK_len``
     - 10
     - Bytes to remove, 4 x shim length (0 to 1020). Zero when ``stripK_valid`` is low.

Every header admitted by the fan-out gets exactly one strip length, whatever its type and whether or not it is digested, unless a core reset is asserted before its strip length is due. When the start beat is on the pins in cycle *c*, ``stripK_valid`` is high in cycle *c* + 4 and in no other cycle for that header. The latency is fixed, so the rewrite stage can match a strip length to its header by time alone: a header with no valid strip length in its cycle *c* + 4 was not admitted and must not be stripped. Headers are not admitted while the pipes are off or powering up, while the core logic is in reset, or after a power-off request has closed the fan-out (see Power control).

Flow state
----------

Each pipe keeps a table of 256 sets and four ways. An entry holds a 12-bit tag, a 32-bit path signature, a 16-bit latency baseline and a 4-bit hop count. Hop count 0 marks an empty way. After its reset each pipe writes empty entries into all 256 sets, the four ways in parallel, and raises its ready signal when done; no header is admitted before.

For each digested header the pipe forms:

- the path signature, a CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final inversion, over the 32-bit switch IDs in stack order, each most significant bit first;
- the latency sum, the 35-bit sum of the hop latencies, which cannot overflow;
- the hop count.

The lookup reads all four ways of the set. A way hits when its hop count is not zero and its tag equals the flow's tag. On a hit the entry is rewritten with the new signature, the new hop count and the saturated sum (the smaller of the sum and 65,535) as baseline. On a miss the flow is installed, with the same fields, in the lowest-numbered empty way of the set, or in the victim way named by the flow hash when no way is empty.

A report is made when either reason holds:

- latency over threshold: the port's latency enable is set and the 35-bit sum is greater than the zero-extended 16-bit threshold, on a hit or a miss;
- path change: the port's path enable is set, and either the lookup hits and the signature or the hop count differs from the stored one, or the lookup misses (release 2.2 on).

A miss on a port with path enable therefore reports the path of a new flow, or of a flow that returns after it was evicted, with the path-change bit set and the old signature and old baseline zero, as on every miss. The miss installs the flow and chooses its way exactly as any miss does, and the latency rule is unchanged, so a miss that is also over the threshold makes one report with both bits set. A later header of the same flow sees the installed entry and hits, however close it follows (see below), so it reports a path change only when its path differs. The flow reports as new again only after it is evicted. A header uses the path enable of the pipe's copy of its port's entry: a header whose start beat is 24 cycles or more after a configuration packet that writes the enable uses the new value, and an earlier one may use either (see Thresholds). After a core reset or a pipe power-up each pipe's table is empty, so the first header of every flow on a port with path enable then reports. Release 2.1 and earlier report a miss only when it is over the threshold, and leave bits 255 to 248 of every report zero (see Reports).

Two headers of one flow are looked up in the order of their start beats, and the second sees the entry as the first left it, however close they follow each other. Two flows of one set are handled the same way. Flow-state accesses of one pipe are at least two cycles apart.

Rates
-----

At ``HOPS_PER_CYCLE`` = 4 a digested header occupies the digest for max(2, ceil(hops / 4)) cycles, which is two cycles for one to eight hops, or 531 Mpps per pipe. That covers 400 Gb/s of minimum-size frames with two to eight hops. Minimum-size frames with one hop arrive at 555.6 Mpps, 4.6% above it, and then some of them are not digested. Each pipe queues four digest jobs between extraction and digest. From an idle pipe, a run of back-to-back one-beat digested headers loses its eighth header first and then every second one. A header that completes while the queue is full is not digested and is counted in ``overrun_count``. Strip lengths never wait for the queue.

Thresholds
----------

The threshold table has 128 entries, one for each egress port. Each entry holds a 16-bit threshold, a latency enable and a path enable. After a core reset the table is rewritten with disabled entries (threshold 0, both enables clear) in 128 cycles, before the first restore sweep and before any configuration packet is applied. A pipe power cycle does not clear it. Configuration packets are decoded on every stream, whether the pipes are on or off.

A configuration packet is a header whose shim type is 15. It carries one write:

.. list-table::
   :header-rows: 1

   * - Bytes of the start beat
     - Field
   * - 4
     - Opcode. 1 is a threshold write, others are ignored.
   * - 5, bits 6 to 0
     - Port.
   * - 6 and 7
     - Threshold, most significant byte first.
   * - 8, bit 0
     - Latency enable.
   * - 8, bit 1
     - Path enable.

Each stream holds one pending write, and the four are applied round robin, one a cycle. A write whose stream still holds a pending one is dropped, so a stream should carry at most one configuration packet in four cycles. Configuration packets whose start beat arrives during the core reset are ignored, and so may be those that arrive within 160 cycles after ``core_rst_n`` rises, while the table is being cleared. When two streams write one port in the same cycle, either write may be applied last: the order is free.

A write reaches the table and the four pipes' copies within 24 cycles of its start beat. Headers whose start beat is 24 cycles or more after the configuration packet's start beat use the new entry; earlier ones may use either. After a power-up every pipe's copy is restored from the table before the fan-out reopens, and a write that arrives during the restore is never lost.

Reports
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``rpt_tvalid``
     - 1
     - A report is offered, on ``mgmt_clk``. Once high it stays high, with ``rpt_tdata`` held, until ``rpt_tready`` is high at a rising edge or a management reset is asserted.
   * - ``rpt_tdata``
     - 256
     - The report.
   * - ``rpt_tready``
     - 1
     - The receiver takes the report.

The report fields, from bit 0 up:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1 to 0
     - Pipe.
   * - 2
     - Path change.
   * - 3
     - Latency over threshold.
   * - 11 to 4
     - Set (flow hash bits 7 to 0).
   * - 13 to 12
     - Way that the entry occupies.
   * - 25 to 14
     - Tag (flow hash bits 19 to 8).
   * - 32 to 26
     - Port.
   * - 36 to 33
     - Hop count of the header, the new one when it changed.
   * - 68 to 37
     - Old signature: the stored one on a hit, zero on a miss.
   * - 100 to 69
     - New signature.
   * - 135 to 101
     - Latency sum, all 35 bits, never saturated.
   * - 151 to 136
     - Old baseline: the stored one on a hit, zero on a miss.
   * - 167 to 152
     - The port's threshold.
   * - 183 to 168
     - Drop count: reports of this pipe lost since its previous report that reached the FIFO, saturating at 65,535.
   * - 215 to 184
     - Timestamp: ``core_clk`` cycles counted from the first edge after the core reset is released inside, when the report entered the FIFO. It wraps at 2\ :sup:`32`.
   * - 231 to 216
     - Overrun count: headers of this pipe not digested because the queue was full, since its previous report, saturating.
   * - 247 to 232
     - Malformed count: malformed headers of this pipe since its previous report, saturating.
   * - 255 to 248
     - Report format revision: 1 from release 2.2 on, whose path-change reports include misses on ports with path enable. Releases 2.1 and earlier have 0 here. From revision 1 a path-change report with a zero old signature and a zero old baseline is a new flow, but for a stored path whose signature and baseline were both zero, which a collector can tell from its own record of the flow.

Reports of one pipe leave in the order of their headers. A pipe queues four reports. A report that finds its pipe's queue full is lost and counted, and the overrun and malformed counts then stay with the pipe for its next report. The merge takes at most one report a cycle into the 128-entry FIFO, round robin over the pipes whose reports are complete in that cycle, starting after the pipe taken last. A report that finds the FIFO full, or the FIFO held empty by a reset, is lost and counted. A report that the FIFO has taken is emptied with it by either reset and is not counted, with the overrun and malformed counts that it carried; this includes reports written at the first three core edges of a reset, before the write side empties (see Clocks and resets). The read side's reset clears the read pointer at its first management edge, so in those three edges the write side may see that pointer jump to zero and take the FIFO for full. A report written then may be refused and counted instead, never both and never neither. Every lost report is counted exactly once, in the drop count of a later report of its pipe that reaches the FIFO, but for those that a power-off or a core reset clears uncounted (below): a report lost in the pipe's queue is counted in the next report that the pipe queues, and a report lost at the merge in the next report of that pipe that the merge writes. The overrun and malformed counts that a report lost at the merge carried are added to that next report too. The pipe's own counts restart at zero when it is reset, so a power-off or a core reset clears uncounted the reports that a pipe lost in its queue after the last report that it queued, and its overrun and malformed counts since its last report. The merge's drop count of a pipe is kept through a power cycle of the pipes and cleared only by a core reset.

A pipe passes at most one report every seven cycles of ``core_clk`` to the merge (152 million a second, 607 million for the four pipes), since it holds one credit and the credit's round trip through the merge takes seven cycles. This is below the egress's rate of one report a cycle of ``mgmt_clk``, so with ``rpt_tready`` always high the FIFO does not fill. Every report above that rate waits in its pipe's queue of four, and is lost there and counted when the queue is full. The FIFO fills and the merge drops reports only while ``rpt_tready`` is low long enough. The merge's round robin serves complete slots, so under such an overload the pipes need not get equal shares of the FIFO.

From release 2.2 every header of a new flow on a port with path enable reports. In the worst case every header that a pipe digests is of a new flow, for example after a core reset or a pipe power-up, which empty the tables, or while more flows are active in a set than it has ways, so that they evict each other. A pipe then makes up to one report every two cycles (see Rates) and passes one in seven: about 71% of its reports are lost, each counted in the drop count of a later report of its pipe that reaches the FIFO. The headers are digested and their flows installed as usual. A collector therefore learns of every new flow only while each pipe's reports of every kind average no more than one in seven cycles, in bursts of at most four. Otherwise the drop counts say how many reports were lost, not which flows they named.

Power control
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pwr_off_req``
     - 1
     - From the power controller. High asks for the pipes' rail to go off, low says that it is on.
   * - ``pwr_off_ack``
     - 1
     - High from the end of each power-off to the end of the next power-up, and from a core reset, by its fourth ``mgmt_clk`` edge, to the end of the power-up that follows it.

Both ports are timed on ``mgmt_clk`` at the pins and synchronized inside. The handshake has four phases: the controller raises ``pwr_off_req``, waits for ``pwr_off_ack`` to rise, turns the rail off, and later turns it on, lowers ``pwr_off_req`` and waits for ``pwr_off_ack`` to fall. The rail may go off only after ``pwr_off_ack`` has risen, low to high, since ``pwr_off_req`` rose. ``pwr_off_req`` must not rise from the assertion of ``core_rst_n`` until ``pwr_off_ack`` falls at the end of the power-up that follows the reset. The sequencer finishes a transition that has begun before it follows a new level.

Power-off: the fan-out closes within 32 cycles of ``core_clk`` after ``pwr_off_req`` rises at the pins, at a header boundary on each stream, so every header already admitted is completed. A header that is still open (its end beat not yet seen) is ended in the pipe by the next start beat on its stream, which is not admitted, and is then counted as malformed. The sequencer waits for every pipe to be idle and for the merge to hold no report of any pipe, then closes the clamps, resets the pipes, stops their clock and raises ``pwr_off_ack``. A header left open with no later start beat holds the power-off back.

Power-up: the sequencer starts the pipes' clock with their reset held for 16 cycles, releases the reset, opens the clamps four cycles later, waits for every pipe's table to be cleared and for the restore sweep of the thresholds, opens the fan-out and lowers ``pwr_off_ack``. A header is admitted only from a start beat after the fan-out has opened.

After a core reset the sequencer starts with the pipes off, clamped and in reset, with their clock stopped and ``pwr_off_ack`` high, and powers up only while ``pwr_off_req`` is low. While the pipes are off, the strip outputs are low, no header is admitted and configuration packets are still applied. The clamps are open whenever ``test_mode`` is high.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``test_mode``
     - 1
     - Test mode. Low in functional use.
   * - ``scan_en``
     - 1
     - Scan shift enable. Low in functional use.
   * - ``scan_in``
     - 11
     - Chain inputs.
   * - ``scan_out``
     - 11
     - Chain outputs.

Chains 0 to 7 are the pipes', two for each pipe (pipe ``k`` has chains 2k and 2k + 1), chains 8 and 9 the top's ``core_clk`` domain and chain 10 its ``mgmt_clk`` domain. No chain crosses a supply or a clock. Synchronizer flops are not on a chain.

Partition ports
---------------

``sink_pipe`` has these ports. Every input is registered inside the partition before use and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - The pipes' gated ``core_clk``.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, asserted low, from the power sequencer.
   * - ``pipe_id``
     - in
     - 2
     - The pipe's number, tied at the top.
   * - ``hdr_valid``, ``hdr_start``, ``hdr_end``, ``hdr_empty``, ``hdr_data``, ``hdr_flow``, ``hdr_port``
     - in
     - as at the top
     - The admitted header stream, one cycle after the top's pins.
   * - ``thr_wr_valid``, ``thr_wr_addr``, ``thr_wr_data``
     - in
     - 1, 7, 18
     - Threshold write: port, then threshold in bits 15 to 0, latency enable in bit 16 and path enable in bit 17. It is used from the second cycle after it is on the pins.
   * - ``rpt_credit``
     - in
     - 1
     - One cycle high for each report slot that the merge frees.
   * - ``strip_valid``, ``strip_len``
     - out
     - 1, 10
     - Strip length, two cycles after the start beat is on the partition's pins.
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 128
     - Report beats: bits 127 to 0 of the report, then bits 255 to 128 in the next cycle. The timestamp and bits 255 to 248 are zero; the top fills them. A report is sent only while the pipe holds a credit. It holds one after reset.
   * - ``ready``
     - out
     - 1
     - The table is cleared.
   * - ``idle``
     - out
     - 1
     - No header, job, report or strip length is in the pipe.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - The pipe's two chains.
