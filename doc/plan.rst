Plan of the INT sink digest engine
==================================

The INT sink digest engine (``int_sink``) digests the INT-MD metadata stacks of four 400 Gb/s egress header streams in ASAP7 at 1.0625 GHz. Each stream feeds a sink pipe (``sink_pipe``), a partition that is hardened once and placed four times. A pipe extracts the switch ID and hop latency of up to eight per-hop records, forms a CRC-32 path signature and a latency sum, and keeps the state of 1,024 flows in four SRAM banks. A path change, or a latency sum above the port's threshold, becomes a 256-bit report. The pipe also returns a strip length for every header to the rewrite stage. The top stays on the always-on supply VDD while the pipes sit on VDD_SW, which the power controller can switch off. The top fans the headers out, decodes the configuration packets carried in the streams, keeps the per-port thresholds, merges the reports of the four pipes into a two-clock FIFO that is drained as AXI4-Stream on the management clock, and sequences the power of the pipes. Everything seen at the ports and registers is specified in *Interface of the INT sink digest engine*, and this plan does not repeat it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level, design and sign-off name
     - ``int_sink``
   * - Partition
     - ``sink_pipe``, instances ``u_pipe0`` to ``u_pipe3``, pipe ``k`` on stream ``k``
   * - Clocks
     - ``core_clk`` (0.941 ns), ``mgmt_clk`` (1.25 ns, asynchronous), and the gated pipe clock derived from ``core_clk``
   * - Modes of ``int_sink``
     - ``func``, ``pipes_off`` (the top alone, pipes off and clamped), ``shift``
   * - Modes of ``sink_pipe``
     - ``func``, ``shift``
   * - Supplies
     - ``VDD`` (always on), ``VDD_SW`` (partitions), ``VSS`` (shared)
   * - Sizing parameter
     - ``HOPS_PER_CYCLE`` = 4 in the package ``int_sink_pkg``, which holds all sizes

The pipe is instantiated with no parameter override. Its number arrives on ``pipe_id``, tied at the top.

Sink pipe
---------

Every input of ``sink_pipe`` is registered once inside the partition, and the registered reset is the reset of all its logic. Every output comes from a register, so a pipe's control outputs take their reset values two edges after its reset is asserted at the pins. The units form one pipeline::

   pins -> input registers -> int_aligner -> stack_extract -> job queue (4 jobs)
        -> path_digest, with the thr_shadow lookup -> flow_state -> rpt_out -> pins

   int_aligner -> strip length register -> pins

Only control registers (valids, counters, states) are reset. Data registers are loaded with their valid and need no reset.

The pipe is estimated at about 26,000 cells, above the target of 22,000 because of the threshold copy and the job queue that the rate needs. Its largest stores follow from the sizes in the package:

.. list-table::
   :header-rows: 1

   * - Store
     - Size
     - Flops
   * - Input registers
     - header stream (550 bits), threshold write (26), credit and reset
     - 578
   * - Job queue in ``stack_extract``
     - 4 jobs of 545 bits (flow 22, port 7, hop count 4, eight records of 64)
     - 2,180
   * - Threshold copy in ``thr_shadow``
     - 128 ports of 18 bits
     - 2,304
   * - Report queue in ``rpt_out``
     - 4 reports of 216 bits (the report less its timestamp and reserved bits)
     - 864

These alone come to 5,926 flops. The cell count of each unit is taken from the first synthesis, which corrects this estimate.

int_aligner
~~~~~~~~~~~

The aligner takes the registered beat. On a start beat it decodes the shim and the INT-MD header in one cycle and registers the header information (``header_info_t``), which is held for the whole header. The information gives the class of the header (digested, malformed or configuration), the hop count, the record length in words, the word of the hop latency within a record (1, or 2 when INT bit 1 is set), the stack length in bytes, the flow hash and the port. The hop count is found without a divider, by comparing the stack words with the eight multiples of the record length. The classification rules are those of *Interface of the INT sink digest engine*, section "Header streams". Only the byte count is left to the end beat.

In the same cycle the aligner computes the strip length (four times the shim length) and registers it directly into the partition's strip output register, ahead of any queue. The beat is forwarded one register stage later, so that ``stack_extract`` sees the start beat and its header information in the same cycle.

stack_extract
~~~~~~~~~~~~~

The extractor has eight record slots. For slot ``i`` the switch ID is word 4 + ``i`` x record length of the header, and the hop latency follows at the latency word of the record. The word indices are formed once per header from constant multiples and small adders and held for the header. As the beats pass, each slot captures its two fields from the beat that holds them (beat = word / 16, word in beat = word mod 16). The header takes 16 bytes and records are whole words, so a field never straddles a beat. The largest index, the latency of record 8 in a stack of 13-word records, is word 97 in the seventh beat.

At the end beat the bytes delivered are compared with the stack length. A digested header then pushes its job (flow, port, hop count and the eight records) into the queue of four jobs, or pulses ``overrun`` when the queue is full. A malformed header, including a short one and one abandoned by a new start beat, pulses ``malformed``. Zero-hop and configuration headers do neither. The queue head is offered to ``path_digest``.

path_digest
~~~~~~~~~~~

The digest takes the head job and folds ``HOPS_PER_CYCLE`` records a cycle into the path signature and the latency sum. A job occupies the digest for max(2, ceil(hops / 4)) cycles, which is two cycles for one to eight hops. The floor of two cycles holds the flow-state accesses at least two cycles apart.

The path signature is the CRC-32 defined in *Interface of the INT sink digest engine*, section "Flow state" (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection, no final inversion), over the 32-bit switch IDs in stack order, each most significant bit first. Four switch IDs, 128 bits, enter the CRC in one cycle. The latency sum is 35 bits wide, since eight 32-bit latencies sum to less than 2\ :sup:`35`, so it cannot overflow.

While the records are folded, the digest reads the threshold entry of the job's port from ``thr_shadow``. That read is a 128-to-1 multiplexer of 18 bits and is registered in a separate cycle. The result passes to ``flow_state`` as one request: flow hash, port, hop count, signature, sum and threshold entry.

flow_state
~~~~~~~~~~

The flow table has 256 sets of four ways. Way ``w`` is the ``fakeram_256x64`` bank ``w`` and the set is its address, so two flows that share a set do not evict each other. An entry is the package's ``flow_entry_t`` (tag 12 bits, signature 32, baseline 16, hop count 4), and hop count 0 marks an empty way. After its reset the unit writes zero into all 256 sets, the four ways in parallel, in 256 cycles, and then raises ``ready``.

An access reads all four ways at one edge (E0) and registers the read data at the next (E1), so the macro's read, 218 ps or 240 ps with the 10% derate of a single-view macro, has only to meet a flop's setup. That leaves about 670 ps of the 941 ps period, after the 28 ps uncertainty, for the flop's setup, the skew and the derate of the clock paths. In the following cycle the four tags are compared, the forward is applied, the way is chosen, the report reasons are decided and the new entry is formed. The result is registered at E2 into a one-entry write buffer (way, set, entry and a pending flag) together with a report request that carries every report field known to the pipe.

A tag is installed only on a miss, so at most one way of a set holds it. On a miss the flow goes into the lowest-numbered empty way, or into the victim way named by flow hash bits 21 and 20 when no way is empty. A miss installs the flow and reports only when the latency sum is over the threshold. The hit, update and report rules are those of *Interface of the INT sink digest engine*, section "Flow state". The sum is compared in full with the zero-extended 16-bit threshold, so a sum of 65,536 or more is above any enabled threshold. The baseline takes the sum, saturated at 65,535, on every hit and every install, so it restarts with the sum on a path change. The report carries the full 35-bit sum.

The buffered write goes to the SRAM at the first edge after E2 at which no read is issued. Accesses are at least two cycles apart, so that edge is E3 or E4, always before the next access's result reaches the buffer. The buffer therefore holds the only update that a later read can miss, and the forward reaches back exactly one access. When the previous access wrote the same set, its buffered entry replaces the read data of the way it wrote::

   edge           E0       E1       E2       E3       E4       E5
   access A       read     data     buffer   write
   access B                         read     data     buffer   write
   access C                                           read     data
   SRAM port      read A            read B   write A  read C   write B

Access B reads at E2, before A's write at E3, and during E3 to E4 it takes A's entry from the buffer. Access C reads at E4, after A's write, and takes B's entry from the buffer. When B comes one cycle later (read at E3), A's write waits until E4 and the next access cannot read before E5, so the same holds. An assertion in the unit checks that two reads never fall in consecutive cycles. The spacing is what keeps the single buffer sufficient, and zero-hop, malformed and configuration headers make no access for this reason.

Each bank's clock is gated to its accesses: all four in a read cycle, only the written way in a write cycle, and all four during the clear.

thr_shadow
~~~~~~~~~~

The threshold copy holds the threshold and both enables of all 128 ports (``thr_entry_t``, 18 bits), 2,304 flops. It is written from the registered threshold bus and read by ``path_digest`` through the registered 128-to-1 multiplexer. The storage has no reset, because the restore sweep fills it before any header is admitted (see Thresholds).

rpt_out
~~~~~~~

The report queue holds four reports in header order. The unit keeps three 16-bit saturating counts: overrun (from the extractor's pulses), malformed, and drops (reports that found this queue full). The three counts are attached to a report when it enters the queue and are then cleared. A report that finds the queue full is lost and increments the drop count, and the other two counts stay for the next report. The serializer sends bits 127 to 0 of the head report and then bits 255 to 128 in the next cycle, and it starts a report only while it holds a credit (see Reports and drops). The timestamp field is zero at this point.

``idle`` is high when no beat is in the aligner or extractor, the job queue is empty, the digest and the flow-state unit have no access or pending write, the report queue and serializer are empty and no strip length is in flight. ``ready`` is high once the table clear is done.

Headers and the longest stack
-----------------------------

The header formats, the classification and the configuration packet are specified in *Interface of the INT sink digest engine*, sections "Header streams" and "Thresholds". The longest record has 13 words (INT bits 0 to 8 and 15, with two words each for bits 4, 5 and 6). The longest stack digested is therefore eight such records and the 16-byte header, 432 bytes, which arrive in seven beats. A longer stack (more than eight records) is malformed. Its header still gets its strip length, up to 1,020 bytes.

The job queue holds only the switch ID and hop latency of each record, 64 bits a record, so the queue does not grow with the record length. A queue of raw beats would need seven beats (3,584 bits) a job for the longest stack, against 512 bits for eight extracted records.

Rates
-----

Decode and extraction are stages of their own ahead of the digest, so a header holds the extractor for one cycle per beat and the digest for max(2, ceil(hops / 4)) cycles. At ``HOPS_PER_CYCLE`` = 4 that is two cycles for one to eight hops, so one pipe digests 1,062.5 / 2 = 531 Mpps. Its latency from the end beat to the flow-state request grows with ceil(hops / 4), but the rate does not.

The smallest frame that carries an INT stack is an untagged IPv4 and UDP frame with records of two words (node ID and hop latency, the shortest that the pipe digests). It has 14 bytes of Ethernet header, 20 of IPv4, 8 of UDP, 4 of shim, 12 of INT-MD header, 8 bytes per hop and 4 bytes of FCS, that is 62 + 8 x hops bytes. A 64-byte frame, 84 bytes on the wire with the preamble and the inter-frame gap (595 Mpps at 400 Gb/s), cannot carry even one hop. The wire adds the same 20 bytes to each INT-bearing frame:

.. list-table::
   :header-rows: 1

   * - Hops
     - Frame (bytes)
     - On the wire (bytes)
     - Rate at 400 Gb/s (Mpps)
     - Against 531 Mpps
   * - 1
     - 70
     - 90
     - 555.6
     - 4.6% above
   * - 2
     - 78
     - 98
     - 510.2
     - within
   * - 3
     - 86
     - 106
     - 471.7
     - within
   * - 4
     - 94
     - 114
     - 438.6
     - within
   * - 5
     - 102
     - 122
     - 409.8
     - within
   * - 6
     - 110
     - 130
     - 384.6
     - within
   * - 7
     - 118
     - 138
     - 362.3
     - within
   * - 8
     - 126
     - 146
     - 342.5
     - within

Longer records, VLAN tags or IPv6 only make the frames longer and the rates lower. A pipe thus digests 400 Gb/s of minimum-size frames with two to eight hops. With one hop it falls 4.6% short, and a stream that stays at that rate loses about 4.4% of its digests (1 - 531.25 / 555.6). Those headers are counted in the overrun count and still get their strip lengths. The required minimum of 354 Mpps a pipe is the rate of three cycles a header, which the design exceeds at all hop counts.

``HOPS_PER_CYCLE`` = 4 is the smallest value that meets the table. At 3, seven hops take three cycles (354 Mpps against 362.3), and at 2, five hops take three cycles (against 409.8).

The queue of four jobs absorbs headers that arrive closer together than two cycles. A header of two or more beats holds the stream for at least two cycles, so only one-beat headers can arrive faster. A run of back-to-back one-beat headers gains one queued job every two cycles, and four jobs take a run of seven such headers without a loss. When the mean rate stays above 531 Mpps no depth suffices, and a deeper queue would only add 545 flops a job.

Top level
---------

The top was estimated at about 14,000 cells, and its first synthesis gave 12,147. The partition's planned size is corrected to about 28,600 cells by its first synthesis, mostly for the extractor's word selects and job queue (see the run record of that synthesis). Its units are listed in the order of the data.

hdr_fanout
~~~~~~~~~~

One register stage per stream sits behind the north pins and drives the pipe. The valid, start and end registers are reset and run on the ungated clock. The data registers (data, empty, flow, port) are clock-gated on the valid beats of admitted headers. A header is admitted when the fan-out is open at its start beat, and all its beats up to its end beat are then forwarded. Beats of a header that is not admitted are not, so the pipe's valid stays low from that start beat. Each stream reports to ``pwr_seq`` whether it is inside an admitted header. The unit also holds the top's strip output registers, fed by the clamped strip outputs of the pipes.

cfg_decoder
~~~~~~~~~~~

The decoder has its own ungated tap register on each stream, on the fields it reads (valid, start and bytes 0 and 4 to 8 of the beat). It recognizes configuration packets (shim type 15, opcode 1) on every stream, whether the pipes are on or off. Each stream holds one pending write, and a round-robin arbiter passes one write a cycle to ``thr_store``. The decoder ignores configuration packets while the core logic is in reset and until the 128-cycle table init has finished. The interface promises that a packet is applied from 160 cycles after ``core_rst_n`` rises, which covers the two-stage release synchronizer and the init with margin.

thr_store
~~~~~~~~~

The store wraps the ``fakeram7_128x64`` master copy of the thresholds, with the macro's clock gated to its accesses. It writes the disabled entries after a core reset, applies the configuration writes, runs the restore sweep and drives the broadcast bus (``thr_wr_valid``, ``thr_wr_addr``, ``thr_wr_data``) to the four pipes (see Thresholds).

rpt_merge
~~~~~~~~~

For each pipe the merge has a boundary input register and a one-report slot that is assembled from the pipe's two beats. A round robin over the complete slots writes one report a cycle into the FIFO, starting after the pipe taken last. On the way it inserts the timestamp and adds the count of that pipe's lost reports that it keeps into the drop count. It returns a credit pulse, registered, whenever a slot is written or dropped. It tells ``pwr_seq`` when no slot is full and no credit is outstanding.

rpt_fifo
~~~~~~~~

Four ``fakeregfile_128x64`` macros side by side form one FIFO of 128 entries of 256 bits. It is written on ``core_clk`` and read on ``mgmt_clk``. The 8-bit binary and Gray pointers cross through synchronizer wrappers. Each macro's write clock is gated to writes and its read clock to reads. From ECO 1 (release 1.2) the write side's reset passes one more synchronizer wrapper into ``write_open``, and the write side's pointers clear on ``write_open`` (see Resets).

rpt_egress
~~~~~~~~~~

The egress reads the FIFO on the management clock (read data one cycle after the read edge) into a two-entry skid buffer, which drives ``rpt_tdata`` from a register and ``rpt_tvalid`` from a register gated with the management reset (see ECO 3), and sustains one report a cycle while ``rpt_tready`` is high.

pwr_seq
~~~~~~~

The power sequencer runs on ``core_clk``. ``pwr_off_req`` enters through a synchronizer, and the sequencer's acknowledge state leaves through a synchronizer on ``mgmt_clk`` whose output register drives ``pwr_off_ack``. Neither synchronizer is reset. The sequencer drives the clamps, the pipes' ``rst_n``, the single clock gate of the pipe clock, the fan-out's open signal and the restore sweep (see Power sequence).

pipe_clamp
~~~~~~~~~~

Every pipe output (``strip_valid``, ``strip_len``, ``rpt_valid``, ``rpt_data``, ``ready``, ``idle``, ``scan_out``) passes an AND clamp built from standard cells in the always-on area. A clamp passes its input when the clamps are open or ``test_mode`` is high, and drives zero otherwise. The four pipes need 576 clamp gates, about 50 um\ :sup:`2`.

Thresholds
----------

The threshold table is one single-port SRAM, and one read a cycle cannot serve four pipes that each look up one port every two cycles, which would need two reads a cycle besides the writes. The always-on ``fakeram7_128x64`` is therefore the master copy, and each pipe looks up a register copy in ``thr_shadow``. The SRAM word holds the 18-bit ``thr_entry_t`` in its low bits.

After a core reset ``thr_store`` writes disabled entries (threshold 0, both enables clear) into all 128 ports in 128 cycles. The table has no defined contents after power-up, and this init gives the sweep and the pipes defined entries. A pipe power-up does not repeat it, so the thresholds survive a pipe power cycle. The store then applies configuration writes, which take priority over the sweep.

Each SRAM access of the store, a configuration write or a sweep read at cycle *t*, appears registered on the broadcast bus at *t* + 2, and each pipe writes its copy from the bus. The bus therefore carries the accesses in SRAM order. A sweep read of a port written earlier returns the new value, and a write during the sweep reaches the copies after any earlier sweep read of that port, so no write is lost. The restore sweep reads ports 0 to 127 after a power-up, in 128 cycles plus one for each configuration write that interleaves.

A configuration write passes the tap register, the pending write, at most three writes of other streams ahead of it in the round robin, the SRAM access, the two cycles to the bus, the pipe's input register and the copy. That path is about ten cycles (estimate), within the 24 cycles allowed by *Interface of the INT sink digest engine*, section "Thresholds".

Reports and drops
-----------------

A pipe sends a report only while it holds a credit. It holds one after its reset, and the merge has a one-report slot per pipe. Between the pipe's serializer and the slot lie the pipe's output register, the clamp and the merge's boundary register, and the credit returns through a register at the top and the pipe's input register. A pipe that sent without credit would overwrite its slot whenever the round robin served another pipe, even with the FIFO empty. With the credit the slot cannot be overrun however many registers lie on the loop. A report that the pipe cannot send waits in its queue of four, and a report that finds that queue full is counted in the pipe's next report.

The credit's round trip takes about seven cycles. The report's two beats leave the pipe's output register, pass the merge's boundary register and complete the slot, and the credit passes its register at the top, the pipe's input register and the credit counter. A pipe therefore passes one report in about seven cycles, about 150 M reports/s, and the four pipes together about 600 M/s (estimates). The drain moves one 256-bit report per ``mgmt_clk`` cycle, 800 M reports/s. If every digested header made a report, the four pipes would make 4 x 531 = 2,125 M/s, about 2.1 G/s. Reports above the rate that the credits and the drain carry are dropped and counted, not stalled. The 128-entry FIFO absorbs bursts and pauses of ``rpt_tready``.

The merge drops a report when the FIFO is full or held empty by a reset. For each pipe it counts the reports it dropped and adds that count, saturating, to the drop count of the next report of that pipe that it writes into the FIFO. The overrun and malformed counts carried by a dropped report are held the same way and added to that next report. A lost report is thus counted once, in a later report of its pipe that reaches the FIFO. The merge's counts are in the always-on top and are cleared by a core reset, not by a pipe power cycle. The timestamp is a 32-bit count of ``core_clk`` cycles since the core reset, inserted when the report enters the FIFO, and it wraps after 4.04 s.

Strip-length latency
--------------------

A strip length is on the top's pins four cycles after its start beat. The start beat passes the fan-out register (one cycle), the pipe's input register and the aligner's strip register (two cycles) and the top's strip output register (one cycle). The strip length depends only on byte 1 of the start beat and is registered ahead of the job queue, so it never waits for a backlog. The strip length is due at most eight cycles after the header's last beat. The last beat cannot come before the start beat, so the margin is at least four cycles.

The latency is fixed because the rewrite stage matches strip lengths to headers by time alone. A variable latency could not be matched after the pipes were powered off or a header was not admitted. With the latency fixed, a header whose start beat was on the pins in cycle *c* and that has no valid strip length in cycle *c* + 4 was not admitted and must not be stripped.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Clock
     - Placement
   * - Flow state
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 per pipe, 16
     - pipe clock
     - pipes
   * - Thresholds
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1
     - ``core_clk``
     - top hub
   * - Report FIFO
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - write ``core_clk``, read ``mgmt_clk``
     - top hub

Each macro sits behind a wrapper with its clock gated to its accesses, because the kit's Liberty charges the full clock energy of a macro on each clock edge. The kit ships no usable behavioural model of the two 128x64 macros or a correct one of the 256x64 (its model ORs a write into the old word), so the project writes models with the kit's pins. The macros have their pins on the west edge, on M4.

Clocking
--------

``core_clk`` clocks the top's core logic (fan-out, decoder, threshold store, merge, FIFO write side, sequencer and timestamp). The pipe clock is ``core_clk`` through one clock gate at the top, enabled by ``pwr_seq`` and with ``scan_en`` as its test enable, and it drives the ``clk`` pin of the four partitions. Each partition builds its own tree from that pin. The header, strip, threshold, report and credit paths cross the boundary register to register in one cycle, so a partition's registers are clocked together with the top's flops (see Clock distribution). ``mgmt_clk`` clocks the egress, the FIFO read side and the acknowledge synchronizer.

The clocks meet only in the FIFO macros, which are written on one clock and read on the other, the FIFO's Gray pointer synchronizers, the reset synchronizers that carry each reset into the other domain, and the two power handshake synchronizers. Inside each domain, clock gates sit on the fan-out data registers, on the merge's report slots, on the FIFO data and the egress registers, on groups of the decoder's and the threshold store's registers, on every macro and on the pipe clock, all with ``scan_en`` as test enable. In the ``shift`` mode both clocks run at 10 ns (100 MHz).

Each port budget counts from the mean clock arrival at the registers of its clock, so the clock latency inside the block is not taken from it, and the integrator sees that latency as the block's insertion delay. The budgets leave this time inside the design for the path between the pin and its register, before setup and clock-to-output:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock period
     - External delay
     - Uncertainty
     - Left inside
   * - Header inputs
     - 941 ps
     - 420 ps
     - 28 ps
     - 493 ps
   * - Strip outputs
     - 941 ps
     - 470 ps
     - 28 ps
     - 443 ps
   * - Report stream and power controls
     - 1,250 ps
     - 550 ps
     - 28 ps
     - 672 ps

Clock distribution
~~~~~~~~~~~~~~~~~~

The partitions' clock pins lie in the middle of their south edges, so those of the two southern partitions face the south channel. The ``core_clk`` pin is therefore on the south edge, midway between the clock pins of the two northern partitions. From there each partition pin is within about 220 um of wire, against about 420 um from the north edge. The pipe clock gate stands at the pin, and a trunk of ``BUFx12f`` buffers runs from it to each partition pin: along the south channel to the southern partitions, and across the southern partition beside the pin in one span on M7, then along the middle channel, to the northern ones. Each branch has a buffer at its start, at each corner and at least every 80 um along a channel. The tree builder builds the top's own tree from the same pin, without the trunk.

A partition's registers are clocked at the arrival at its clock pin plus the mean insertion delay of its registers, which the partition's flow writes with its timing views (161.2 ps at the slow corner). The top's flops are clocked at the mean arrival of their tree. The flow balances the two at the slow corner: it adds trunk buffers ahead of the top's tree where the partitions come later, and at the start of a partition's branch where that partition comes earlier, until each partition lies within half a buffer (about 6 ps) of 7 ps after the top's mean. It does so on placement estimates when the tree is built, again on the global routes, and last on the extracted wires of the routed top, which spread the trunk's branches over some 20 ps more than the estimates. The 7 ps split a difference between the corners: the trunk, whose delay is mostly in buffers, speeds up more from the slow to the fast corner than the top's tree with its longer wires, so partitions balanced at the slow corner come about 15 ps ahead at the fast one.

Every clock buffer of both levels is an SLVT cell, so that both levels' trees consist of the same kinds of cells and scale alike from the slow to the fast corner. In the partition the SLVT tree takes 185 to 204 ps at the slow corner on placement estimates, against 315 to 332 ps for the same tree of RVT buffers, for about 1,000 SLVT cells.

A clock gate of the top's registers drives at most 24 registers, and one that samples an enable from a partition at most 8. The flow clones each larger gate once for every group of nearby registers and places each copy at the centre of its group, so that a gate's own branch is one level of buffers or none, about 45 ps at the slow corner, or the gate's own delay for the gates of eight registers. The pipe clock gate, which drives the partitions' clock pins and no register, is not cloned. Before the cloning, a single gate for each unit drove a tree across the unit, which put the data registers of one stream 34 ps after the rest at the slow corner and 85 ps after at the fast corner. The groups are a third more than the limit needs, so that no register joins a far group because the near ones are full.

The partition's port budgets split a boundary cycle at its pins, and each side is counted from its own level's mean clock arrival. Nothing is left for an offset between the two levels' clocks except the setup uncertainty of 28 ps, so every pair of a launching and a capturing element across a partition pin is held to 28 ps of clock offset either way. A clock gate's clock pin is the capturing element for an enable, because the gate's latch samples the enable at that pin, and an enable that misses it gates the wrong cycle. Release 2.0 aims to keep every pair at least 5 ps inside that bound at both corners.

Two kinds of gates face the bound. The merge's report gates take their enable from a partition and clock at most 8 registers, which capture that partition's report data a gate delay later. The launching gates, the fan-out data gates of each stream and the threshold store's gates, clock up to 24 registers that launch into a partition. Both kinds are ``ICGx2`` SLVT cells with their registers on the gate's own output: right after the tree is built, the flow swaps in that master and takes out the buffers that the tree builder put below a launching gate, so that each branch is the gate's own delay (about 19 ps at the slow corner). The repair steps keep their ban on larger clock gates.

The pipe clock's trunk and the partitions' trees speed up more from the slow to the fast corner than the top's tree, so the partitions' registers come some 20 ps earlier against the top's at the fast corner than at the slow one (+10.5 ps at the slow corner and -9.6 ps at the fast one for ``u_pipe0`` in *make signoff 5*). Each gate is therefore judged at both corners, on nominal arrivals, against the bound itself. The balance of the pipe clock still aims at 7 ps after the top's mean at the slow corner, as for release 1.2. For a launching gate the flow takes every register of the gate and every partition pin that the register reaches through buffers and inverters, and the offset from the partition's registers behind that pin (capture less launch), counted at the arrival at the partition's clock pin plus their mean insertion delay for that pin, which the partition's flow writes for each pin with its timing view of each corner. For a report gate it takes the gate's clock pin against the partition's registers that drive the enable's pin, and each register against those that drive its data pin, through buffers, inverters and the clamp gates; the partition's mean stands in only where no such pin is found. The window of a gate is the lowest and the highest of these offsets at each corner, and its margin is the least distance of either end from 28 ps at either corner.

A report gate takes a buffer (``BUFx2`` SLVT) ahead of its clock pin while that widens its margin, and loses the last such buffer where that widens it. A launching gate takes delay only until its margin is 7 ps, the target of 5 ps and 2 ps for the difference between the flow's wires and sign-off's, and loses its last delay buffer where the margin stays at 7 ps or more without it. Its registers also capture the header inputs, whose hold counts from the mean clock arrival, so the earlier they are clocked within the bound, the fewer delay cells their inputs need. Where such a gate's registers capture a header path with less than the setup margin, it takes delay while its margin stays at 7 ps. Neither rule can move a gate earlier than the tree clocks it, and a buffer (about 17 ps at the slow corner and 11 ps at the fast one) is a coarse step against the band of a few ps that the target leaves. The flow reports the least margin of each kind of gate and the five worst gates at each stage, and does not stop on them; the clock-offset check on the routed top judges every pair. Moving a partition's branch on the bound as well was tried and dropped: it put the ungated pairs (strip, sequencer, credit) over the bound, or, with those judged too, left launching gates too late at the fast corner (*int_sink release 2.0, clock tree 1*).

The drift between the corners is mostly the trunk's. Its repeaters stand at most 40 um apart along the channels (80 um in release 1.2), so that more of its delay is in its buffers and it speeds up from the slow to the fast corner more like the top's tree. On release 2.0's layout the launching gates' windows lay within -18.9 and +19.7 ps and the report gates' within -22.4 and +22.7 ps on the flow's wires, and the clock-offset check found every pair inside the bound, the worst at -26.0 ps at the slow corner and +24.4 ps at the fast corner (trial t28 of *int_sink release 2.0, clock tree 1*), which misses the target of 5 ps inside it.

The gates are centred in the clock tree stage's repair step, with both corners loaded and ahead of any repair, after the balance of the pipe clock, and again after a second balance, since the centring moves the top's mean. The same runs on the global routes and on the extracted wires of the routed top, each time after a balance. A last stage then reads the routed top again, judges the gates once more, and routes the changes; the earlier stages judge the leaf nets of the gates that they change on estimates.

The last two stages read the routed top's wires as sign-off extracts them: the layout goes out as DEF, and OpenROAD's extractor reads it with the kit's LEFs and the same resistance for each cut layer as sign-off's extraction, and writes the parasitics that the stage reads. The router's own extraction read a long wire on one layer up to 30 ps faster than sign-off on one path, and the top's mean clock arrival 8 ps earlier at the fast corner (trials t19 and t23).

A launching or report gate whose registers see more than 75 ps of clock slew at the slow corner takes the next stronger master (``ICGx3`` or ``ICGx4`` SLVT), in the last two stages. Sign-off holds clock pins to 60 ps at the typical corner, about 1.4 times less than the slow corner's slew on these branches; one gate of 24 registers reached 62.2 ps at the typical corner in trial t16.

Hold is repaired on the extracted wires of the routed top after the last centring, with the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in RVT, the slowest flavour, and what is left on the routed wires once more in the last stage. Plain buffers are kept out of those calls. The repair aims at a hold slack of 3 ps, pads no end that meets it, and leaves every path 45 ps of setup slack; a setup repair follows it. The fan-out registers capture the header inputs, whose minimum input delay of 0 counts from the mean clock arrival of the top's registers in sign-off and from the mean over both levels' registers in flat timing. The hold repair counts the header inputs' minimum delay from the earlier of the two at either corner, as the routed layout gives them, so that both checks can pass without a guard band. Hold at the partition pins rests on flat timing across both levels, as in release 1.2. The setup repairs of the clock tree and global route stages still end with a short hold pass of their own, with plain buffers (45 in trial t26).

Every setup repair of release 2.0 keeps 45 ps in hand (15 ps in release 1.2), since the top's worst setup path must keep 40 ps at sign-off. The clock tree stage gives every path's slack beyond 50 ps back to power and area, by smaller sizes and slower threshold voltages. The slew and load repair of every stage keeps to LVT and RVT buffers and inverters. In the routing stage, after the last setup repair, every SLVT cell of a data path goes back to LVT, one at a time from the one with the most slack, wherever the slack at its pins stays at 80 ps or more; LVT and SLVT cells share their layout, so nothing moves. The top's SLVT cells are then the clock tree's buffers and gates and the data cells on the latest paths.

Release 2.1 keeps these rules on its new partition, whose tree is shorter (a mean insertion of 152.5 ps at the slow corner, against 161.2 ps), and counts the partition's registers as the clock-offset check counts them. The partition's views give its registers' arrivals from an ideal edge at its clock pin, while at the top the pin sees the transition of the top's clock net, about 17 ps at the slow corner, and the registers come later by about 0.23 ps for each ps of it. On release 2.0's layout that put the flow's windows about 4 ps off the check's. The partition's view step therefore also writes its registers' arrivals for clock transitions of 0 to 60 ps at its pin, and the top's flow reads them at the transition that each partition pin sees, at each corner, in the balance of the pipe clock, in the centring of the launching and report gates and in the header inputs' hold reference (2.8 to 3.0 ps at the slow corner and 1.1 to 1.3 ps at the fast corner on release 2.1's layout; *int_sink release 2.1, layout 1*). The configuration decoder's arbiter, whose registers the placer otherwise split between the north and the middle channel, is placed in the middle channel and held there through global placement, with its four clock gates that also gate registers of the north channel cloned for it alone.

Release 1.1 and 1.2 (the same tree) centred each gate on the partition's mean, the report gates on the partition's mean insertion delay, added buffers only while the centre of the window lay more than half a buffer off zero, repaired hold in the clock tree stage before any centring, and kept 12 ps more hold at the registers behind the header inputs in the last repair, by a clock uncertainty.

Floorplan
---------

The top is an L: its bounding box less a notch at the northeast corner, which is kept free for the rewrite stage. Headers and strip lengths are on the north edge, ``core_clk`` on the south edge, and reports, power controls, ``mgmt_clk`` and test on the west edge. The partitions are placed as drawn, with 12 um channels between them::

    north edge: header inputs, strip outputs
    +------------------------------------------+
    | north channel: hdr_fanout, cfg_decoder   |
    +-------------------+--+-------------------+        notch
    |      u_pipe0      |  |      u_pipe1      |  (rewrite stage)
    +-------+--+--------+--+-----+--+----------+--+------------------+
    | hub   |  |      u_pipe2    |  |          u_pipe3               |
    | SRAMs |  |                 |  |                                |
    +-------+--+-----------------+--+--------------------------------+
    west edge: reports, power control, test             south channel

The hub in the southwest holds the threshold SRAM, the four FIFO macros, the merge and the egress, next to the west edge. All four partitions have the same orientation. A partition takes its headers on the western half of its north edge and returns its strip length there. Everything else (reports, threshold writes, credit, ``ready``, ``idle``, reset and scan) is on its south edge. The western half places the pins of ``u_pipe3`` straight below ``u_pipe1``. The header buses of ``u_pipe2`` and ``u_pipe3`` leave the north channel on M7 over ``u_pipe0`` and ``u_pipe1``, so the wrap around the notch costs no channel width. They are registered once in the top and once inside the pipe. A bus of 550 wires takes about 35 um of M7 tracks at the 64 nm pitch, about a fifth of a partition's width. The reports of ``u_pipe0`` and ``u_pipe1`` run west in the middle channel and those of ``u_pipe2`` and ``u_pipe3`` in the south channel to the hub. The clamps of each pipe stand in the channel beside its output pins.

Inside a pipe the four flow-state SRAMs stand in a row along the south edge, in two pairs whose pins face a channel between the macros of each pair, and data flows from north to south. On a vertical layer such as M5 (48 nm pitch) the 561 header and strip pins use about one track in three along the 82 um western half of the starting outline.

The partition's outline is set from the first scan netlist. The utilization of 52% is measured on the routed partition (standard cells, taps and macros over the core area), so the core area is

   (1.15 x cell area of the scan netlist + taps + 4 x 702.2 um\ :sup:`2` of macros) / 0.52,

where the 15% allows for the clock tree and repair, and the aspect stays at 2:1 or less. The planning outline is 165 x 85 um (aspect 1.94, 14,025 um\ :sup:`2`). At 52% it holds 7,293 um\ :sup:`2`, of which the four macros take 2,809, leaving 4,484 um\ :sup:`2` after growth, or 3,900 um\ :sup:`2` of cells and taps in the scan netlist. The four stores listed under Sink pipe take about 2,160 um\ :sup:`2` of that as scan flops (0.36 um\ :sup:`2` each), so the outline is expected to grow (estimate). It is set once, from that netlist, because a later change would move the header pins.

.. list-table::
   :header-rows: 1

   * - Layers
     - Top
     - Partition
   * - M1 to M6
     - signals, rails, straps
     - signals, rails, straps, with the supply pins on M6
   * - M7
     - signals, header buses over the partitions
     - none
   * - M8, M9
     - power only
     - none

Power grid and IR drop
----------------------

The supplies are VDD for the top, VDD_SW for the partitions and VSS, shared and joined in metal. The UPF has the domain PD_TOP on VDD and one domain per pipe on VDD_SW, with the clamps as isolation at the parent.

The bumps stand at a 50 um pitch and are planned by region: over the partitions only VDD_SW and VSS sites, over the hub and the channels only VDD and VSS. The rows of sites lie 50 um apart from the pad row along the north edge, and in each row the sites sit over the loads of their region, at least 50 um from any other site. Sign-off takes a partition's current in at the middle of each of its M6 pins, which is along the partition's middle column, so each partition has one site of each net on that column. The plan has 39 sites:

.. list-table::
   :header-rows: 1

   * - Region
     - Sites
     - Placement
   * - Each partition
     - 3 VDD_SW, 3 VSS
     - VDD_SW on the middle column in the row nearer the partition's middle, VSS on it in the other row, and the other net of each row 50 um to either side, a checkerboard
   * - North channel
     - 4 VDD, 3 VSS
     - above the columns of the upper partitions and the channel between them, VSS above the middle columns and the channel
   * - Channels between the partitions of a row
     - 2 VDD each
     - in the channel's middle, for its cells and those of the middle channel
   * - FIFO memories
     - 1 VDD, 1 VSS
     - in the row through them, VDD over the first memory and VSS in the channel east of the hub
   * - Threshold memory
     - 1 VSS, 1 VDD
     - in the row below it, VSS at the west edge and VDD 50 um east of it, so that the VSS site also takes a share of the first two FIFO memories' current

M8 and M9 fill each region with straps of at most 2 um (1.92 to 1.99 um) at the 1 um spacing that the kit asks between wide straps. Every second strap is VSS and runs on across the region edges, so the ground is one piece of metal. The others carry the region's power net, VDD_SW over the partitions and VDD elsewhere, and change net at a partition edge with 1 um between the ends. In each band of straps that crosses a channel between two partitions, one power strap stays on VDD_SW across the channel, which joins the four switched rails in metal. In a channel between two partitions, the middle channel among them, three straps in four are VDD, since these channels carry the VDD of the channel sites to the middle channel's cells. M7 carries VDD_SW only over the partitions and VDD only outside them, so VDD_SW drops to M7 and to the partitions' M6 pins only over partitions, and VDD only outside them.

The straps and via arrays are sized from the current of each site. The largest, a VDD_SW site on a partition's middle column, carries 37 mA, which enters three M9 straps under its pad. It leaves M9 through a V8 array of 17 x 17 cuts (22 mOhm) at each crossing with an M8 strap of its net, and M8 through a V7 array of 26 x 7 cuts (45 mOhm) at each crossing with an M7 strap. No array carries more than 1.1 mA, so the arrays drop under 0.05 mV, and the drop lies in the straps, which are as wide and as dense as the kit allows. The V8 arrays have a cut pitch of 0.114 um and the V6 arrays one of 0.078 um, since the default arrays break the kit's rules. Sign-off reads the kit's resistance of M8 and M9, 0.401 ohm a square.

Below M8 the grid is that of the top grid and the partition grids, with one addition. The outermost rails are VSS and lie on the die's north and south edges, where pins on M5 keep the VSS straps from them, so that the straps end on the next VSS rail. Under the header pins the top row's cells reached the grid only along their rail, which dropped 12 mV over gaps of up to 65 um, so an M3 jumper on one track ties the edge rail to the next VSS rail wherever a strap stops short.

Static IR drop must stay within 3% per rail at 1.25 times the peak load. Peak load is back-to-back eight-hop headers on all pipes, each updating flow state, which is the workload at which sign-off measures. A static drop scales with the load, so the drop at 1.25 times the peak load is the sign-off figure scaled by 1.25, and the limit is 3% / 1.25 = 2.4% at the workload's power. The drops of the two levels add, and the budget is split 2.0% for the top and 0.4% for a partition. A partition is fed from its M6 pins along every strap and needs only a small share, while the top's grid is limited by the three VDD_SW sites over each partition. Sign-off adds 1.5 mW for each ``fakeram_256x64`` and 1.0 mW for each 128x64 macro to the macro's own Liberty power, which the clock gating keeps small.

With both levels' drops added, the grid gives these figures. The top's are from its whole sign-off in the release run (*make signoff 3*). The partition's is the drop of its worst net in the same run, taken for both of its nets. VDD does not enter the partitions.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Partition
     - Sum
     - At 1.25 times peak load
     - Limit
   * - VDD
     - 1.41%
     - none
     - 1.41%
     - 1.76%
     - 3%
   * - VDD_SW
     - 1.15%
     - 0.23%
     - 1.38%
     - 1.73%
     - 3%
   * - VSS
     - 1.62%
     - 0.23%
     - 1.85%
     - 2.31%
     - 3%

Spare cells
-----------

From release 2.1 both levels hold spare cells, so that a fault found after tape-out can be fixed in metal alone. The spares stand in islands, each a fixed set of unused cells beside a tie-low and a tie-high cell. The flow places the islands after the scan chains are stitched and before the clock tree is built, so that the tree and every repair see them. It sets every spare, tie cell and tie net dont_touch, so that no repair resizes, buffers or removes them, and holds the islands in place (FIRM) once they are legalized.

An island holds these cells, all RVT, the slowest flavour with the least leakage:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In an island
     - Serves
   * - flop
     - ``SDFHx1``
     - 2
     - a state or counter bit, a synchronizer stage; its scan inputs let a fix join it to a chain
   * - andor
     - ``AO33x2``
     - 4
     - AO33, AO32, AO31, AO22, AO21, AND2, AND3 and OR2, with unused inputs tied high or low
   * - mux
     - ``AO22x1``
     - 2
     - a 2:1 multiplexer with an inverter on the select, AO22, AO21, AND2, OR2
   * - orand
     - ``OA211x2``
     - 1
     - OA211, OA21, OR2
   * - nand
     - ``NAND2x1``
     - 1
     - NAND2, an inverter
   * - nor
     - ``NOR2x1``
     - 1
     - NOR2, an inverter
   * - xor
     - ``XOR2x2``
     - 1
     - a compare bit, a counter's sum bit, XNOR2 with an inverter
   * - inv
     - ``INVx1``
     - 2
     - an inverter, a buffer from two, a few ps of hold delay
   * - buf
     - ``BUFx4f``
     - 1
     - a buffer for a long or loaded net
   * - tie
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the island's constants

An island's 15 spares and two tie cells take 2.32 um\ :sup:`2`. The mix starts from ECO 1, the one fix made so far, whose 40 added cells were 2 flops, 22 and-or gates (8 ``AO22``, 4 ``AO32``, 6 ``AO33``, 4 ``AND2``), 11 other gates (5 ``NOR2``, 4 ``OA211``, 2 ``OR2``) and 5 inverters. An island has fewer and-or gates than that (6 of 15 against 22 of 40) and more flops, since no other kind can stand in for a flop, and the ``AO33x2`` serves every and-or form that ECO 1 used. It also covers the fixes that this design is most likely to need: a missed case in a state machine (an and-or or or-and gate on the next state, and an inverter), a wrong compare (an exclusive-or per bit, and a NAND or NOR to combine them), and a counter bit (a flop, an exclusive-or and an and-or gate for the carry). The drive strengths are the smallest that the flow's cells allow (``x1``), but for the and-or, or-and and exclusive-or gates, whose ``x2`` is the kit's smallest usable size, and one strong buffer for a net that a fix makes long. There is no delay cell: a fix that needs hold delay strings inverters or buffers. Which kinds can take which cell of a fix is the table above, read from the right.

Every input of an island's spares is tied to its tie-low cell, the flops' clock, data, scan-enable and scan inputs included, and every output is left open. The tie-high cell is left open too, for a fix that needs a 1 on an unused input. The spares thus never switch and cost only their leakage. One tie-low cell drives the island's 53 inputs; the repair steps report these nets as too loaded to repair and leave them, as they must.

The spare flops' clock pins are tied low like their data. They hang on no clock tree, add no load to a leaf and no clock power, and change no skew. A flop set dont_touch on the tree would also stop the tree builder. A fix that uses a spare flop connects its clock pin to the nearest leaf net of its clock, in metal: on the partition of release 2.1 a leaf sink lies within 3.3 um of every spare flop, so that adds about 1 fF and a few um of wire to one leaf, which the fix's own sign-off judges. The kit's flops have no reset, and the design's resets are synchronous logic, so a spare flop with a reset takes an and-or spare on its data input. The partition's power goal leaves 0.24 mW over release 1.1, and each partition counts four times in the top's goal, which leaves 0.22 mW over release 2.0, so clocked spares were ruled out. Timing tools report a tied flop as unclocked: sign-off's constrained check passes it, and the project's own clock-offset check lists the spare flops apart from unclocked registers.

The spare flops are scan flops (``SDFHx1``) inserted after the chains are stitched, so they are on no chain. They are listed, with their places, in the flow's spare report (``spares.txt`` in each level's build folder), and the hand-off's lists of flops kept off the chains name them at both levels, with the reason (spare). A flop that a fix puts into use can join a chain in metal, by its scan input and scan enable, or stay off the chains and be listed by the fix.

Each unit's islands are spread over its registers, which follow the data flow: the flow takes the unit's registers as placed and puts its islands at the centres of as many groups (k-means with Manhattan distance and medians). Gap islands then go, one at a time, where a register of the level lies farthest from any island. The spare-cell check measures, on the routed layout, the distance from every register of the level to the nearest spare of each kind.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands by unit
     - Islands
     - Spares and ties
     - Area (um\ :sup:`2`)
     - Share of the level's cell area
     - Largest distance from a register to a spare of each kind
   * - ``sink_pipe``
     - stack extractor 13, threshold shadow 7, digest unit 4, aligner 4, report output 3, flow-state unit 3, gap 2
     - 36
     - 540 and 72
     - 83.5
     - 1.33% of 6,279.6 um\ :sup:`2`
     - 25 um
   * - ``int_sink``
     - header fan-out 8 (two for each stream), report merge 6, report FIFO 3, report egress 2, configuration decoder 3, threshold table 1, power sequencer 1, gap 4
     - 28
     - 420 and 56
     - 64.9
     - 1.55% of 4,192.5 um\ :sup:`2`
     - 35 um

The shares are of release 1.1's partition and release 2.0's top, and lie within the 1% to 2% that the plan allows. In the partition the threshold shadow and the report output get islands too, as units of the data flow. The top's islands cluster where its registers do: the hub holds eleven (merge, FIFO and egress), and the gap islands go to the configuration decoder and the power sequencer, whose registers are strung along the channels. Every cell of a fix must reach its spare over the distance, and the fix's sign-off judges the wire. The figures on the routed layouts are in *Spare cells of release 2.1*.

The distance is the coverage of a single cell of each kind. A patch of ECO 1's size (40 cells) draws on about five islands, and finds them within the distance only where islands are dense, as in the hub, where ECO 1 was made (*Spare cells of release 2.1*). Elsewhere such a patch needs longer wires or a second fix. Logic without registers, such as the clamp gates in the channels, is not counted in the distance.

All of the top's spares stand outside the partitions, in the always-on area on VDD. All of the partition's spares are on its own supply, VDD_SW at the top. The partition keeps its outline, and its spares add 0.46 points to the utilization that sign-off measures (cells, taps and banks over the core), which was 50.8% for release 1.1, so it stays within 52%.

ECO 2
-----

Release 2.2 changes the report rule of *Interface of the INT sink digest engine* (sections "Flow state" and "Reports") in metal alone, on release 2.1's routed layouts at both levels. Every cell of release 2.1 keeps its master, place and orientation, fill included: the change rewires spare cells of release 2.1's islands and their tie cells, and the router lays only the changed nets, with every other wire held. The partition stays one layout, placed four times. The RTL change is a patch in ``eco/``, applied with ECO 1's to a copy of the frozen RTL, and the same holds for the reference model and the testbench.

In the flow-state unit the path-change term of the compare cycle becomes ``path_enable and (a hitting way changed, or no way hits)``. Release 2.1's netlist computes it as ``OA33(path_enable; x, y, z)``, where ``x``, ``y`` and ``z`` are the changed-hit terms of the four ways, and the gate's output feeds both the registered path-change bit and the report-valid register. The change adds the miss to the ``z`` input, so both registers follow without a cut at their pins. Five spares of island ``flow_2`` take it:

.. list-table::
   :header-rows: 1

   * - Spare (island ``flow_2``)
     - Function
     - Inputs
     - Distance (um)
   * - ``andor1`` (``AO33x2``)
     - way 3's tag equals the flow's (three terms of way 3's hit, each an AND of tag-bit compares)
     - the three terms' nets, the ``B`` inputs on the tie-low net
     - 11.5
   * - ``nand0`` (``NAND2x1``)
     - way 3 misses
     - ``andor1``, way 3's fourth term (way 3 not empty)
     - 7.6
   * - ``mux0`` (``AO22x1``)
     - ways 2 and 3 miss
     - way 2's inverted hit and ``nand0``, the ``B`` inputs on the tie-low net
     - 23.2
   * - ``andor3`` (``AO33x2``)
     - every way misses, or the old ``z`` term
     - ways 0 and 1's inverted hits and ``mux0``; ``z`` and two 1s from ``inv0``
     - 24.6
   * - ``inv0`` (``INVx1``)
     - the constant 1 of ``andor3``
     - the tie-low net
     - 1.2

The net ``z`` (``u_flow_state._1649_``) is cut from the path-change gate's input ``B3`` and joined to ``andor3``'s input ``B1``, and ``andor3``'s output takes its place at ``B3``. The inverted hits of ways 0 to 2 exist in release 2.1's netlist (``net1393``, ``u_flow_state._1095_``, ``u_flow_state._1182_``), each an inverter with three loads on the lower metals. Way 3's hit exists only as two large nets (ten and thirty loads, up to M6), so the spares build its complement from the four terms of its AND gate, three of one load and one of three, and the large nets keep their wires. The distance is from the spare to the farthest cell that it connects (the drivers of its inputs and the loads of its output, tie cells aside, lower-left corners), and every one is within the partition's 25 um. The table that the ECO stage reads is ``flow/sink_pipe_eco2/spare_map.txt``, and the nets were found by simulating release 2.1's netlist with the tags of the four ways made to match the flow's in a third of the patterns, since random register values almost never hit.

At the top, bits 255 to 248 of every report are written into the FIFO's memories from eight registers of the write side whose data pins release 2.1 ties low. Bit 248's data pin is cut from its own tie-low cell and joined to the output of inverter ``inv0`` of island ``fifo_0``, 0.9 um away, whose input stays on the island's tie-low net. The freed tie-low cell keeps its net, which has no other pin and loses its wire. No other spare changes at the top.

Both levels take their constant 1 from an inverter on the island's tie-low net rather than from its open tie-high cell. In a trial, sign-off's frozen check counted the partition's tie-high cell as an added cell once its output was connected, and the top's freed tie-low cell as a removed one once its output was left open, although neither moved. Spares that release 2.1 already connects, and a tie cell that keeps its net, are counted as neither.

The changed logic is timed in the ECO's own runs (*ECO 2 of release 2.2*). The new path from way 3's tag compare passes the four logic spares in place of way 3's AND gate, its buffer and one and-or gate of the old ``x`` term. The longest path through a spare runs from way 1's stored signature through ``z`` and ``andor3`` to the report-valid register, with 67.9 ps of slack at the slow corner in the flow's own timing (99.5 ps in release 2.1). The top's change is a constant.

ECO 3
-----

Release 2.3 holds ``rpt_tvalid`` low from the assertion of a management reset (*Interface of the INT sink digest engine*, section "Clocks and resets"), in metal alone on release 2.2's routed top. The partition is release 2.2's. The egress clears its valid register with a synchronous reset, which takes effect at the first ``mgmt_clk`` edge of the reset, so the pin is gated with the output of the management reset synchronizer, whose assertion is asynchronous: ``rpt_tvalid = valid and mgmt_reset_n``. The egress's own handshake (the FIFO read, the transfer and the skid register) still reads the register, which is already cleared by the time the reset is released. The RTL change is the patch ``eco/eco3_tvalid_reset.patch`` on ``int_sink``, applied with ECO 1's and ECO 2's to a copy of the frozen RTL.

In release 2.2's netlist the valid register (an ``SDFHx1``, which has ``QN`` only) drives an inverter whose output ``net17258`` feeds one egress gate and the two buffers to the pin. The spare ``AO22x1`` ``mux1`` of island ``egress_0`` takes that net and ``net25228``, a buffer of the synchronizer's output that serves the egress's registers, on its ``A`` inputs, with its ``B`` inputs left on the island's tie-low net, and the first buffer to the pin takes its output. The spare lies 6.3 um from the farthest cell that it connects. The buffers, the pin and its wire keep their places. The table that the ECO stage reads is ``flow/int_sink_eco3/spare_map.txt``. The router lays the four changed nets (the two inputs, the new output and the island's tie-low net, which loses two pins), on M1 to M4, with every other wire held.

The pin falls through the synchronizer's clear input and the reset buffers, 0.49 to 0.61 ns after ``mgmt_rst_n`` at the slow corner and 0.24 to 0.29 ns at the fast one (*ECO 3 of release 2.3*). The new path from the synchronizer to the pin is a management-clock path to the output, within the port's budget like the valid register's own. No other output has the fault, since the interface holds no other output low or idle from the assertion of a reset (*Design review of the INT sink digest engine*, section "Review of ECO 3", D1).

Power sequence
--------------

The handshake seen at the pins is specified in *Interface of the INT sink digest engine*, section "Power control". Inside, the sequencer goes off in these steps after the synchronized ``pwr_off_req`` rises:

#. The fan-out closes at the next start beat on each stream, so the headers already admitted are completed.
#. When no stream is inside an admitted header, the sequencer waits eight cycles, so that the last beats have reached the pipes and the pipes' registered ``idle`` reflects them. The path from the fan-out register to ``idle`` at the top is about four cycles.
#. It waits until all pipes are ``idle`` and for the merge to have no full slot and no credit outstanding. The merge and the pipes are then in their reset state toward each other, with one credit held by each pipe.
#. It closes the clamps, asserts the pipes' ``rst_n`` and stops the pipe clock.
#. It raises the acknowledge state, and ``pwr_off_ack`` rises after the two-stage synchronizer on ``mgmt_clk``. The rail may then go down.

After the rail is up again and the synchronized ``pwr_off_req`` falls, it powers up:

#. It runs the pipe clock with ``rst_n`` held for 16 cycles.
#. It releases ``rst_n``, and the pipes start clearing their tables (256 cycles).
#. Four cycles later it opens the clamps. The pipes' control outputs took their reset values during the hold and still show no strip length, report or ``ready``, so the clamps open onto defined values.
#. It starts the restore sweep of the thresholds.
#. It waits for the ready signal of all pipes and for the end of the sweep, then opens the fan-out and lowers the acknowledge state. The first header admitted is the next one whose start beat follows.

A power-up thus takes about 280 ``core_clk`` cycles, about 0.26 us, set by the table clear (estimate). The sequencer completes a transition before it follows a new level of ``pwr_off_req``. While the pipes are off, the strip outputs are low, no header is admitted and configuration writes still update the master copy, which the sweep restores into the pipes at the next power-up.

Resets
------

The effects of ``core_rst_n`` and ``mgmt_rst_n`` at the ports are specified in *Interface of the INT sink digest engine*, section "Clocks and resets". Each reset has asynchronous assertion through a reset synchronizer, and its release is synchronized in two stages. The logic resets synchronously. For the report FIFO each reset is also carried into the other clock domain through a reset synchronizer on that clock, fed with the AND of both raw resets, so that both pointers are cleared in the same reset. On the write side, the output of that synchronizer, whose assertion is asynchronous, passes a two-stage synchronizer before it reaches ``write_open``, since the merge's counts depend on ``write_ready``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pipes on
     - Pipes off
   * - ``core_rst_n`` alone
     - The sequencer enters its off state at its first edge in reset. It closes the clamps and the fan-out, asserts the pipes' reset, stops their clock and raises ``pwr_off_ack``. After the release it powers the pipes up again, since ``pwr_off_req`` is low, and the pipes are reset for 16 cycles then. The table init runs, the FIFO is emptied on both sides, and the merge, its counts and the timestamp restart. The egress keeps a report it already offers. A header whose start beat came less than four cycles before the reset gets no strip length, and the rewrite stage leaves it unstripped.
     - The sequencer resets to its off state, which matches the pipes, and stays there while ``pwr_off_req`` is high. Its request synchronizer is not reset, so it does not see a false low level and cannot open the clamps onto unpowered outputs. The table init runs and the FIFO is emptied.
   * - ``mgmt_rst_n`` alone
     - The egress is cleared and the FIFO is emptied on both sides, and ``rpt_tvalid`` falls at the assertion. Reports that reach the FIFO while it is held empty are dropped and counted by the merge. The pipes, the fan-out, the thresholds and the power handshake are not affected.
     - The same. The acknowledge synchronizer is not reset, so ``pwr_off_ack`` stays high.
   * - Both together
     - As a core reset, and the egress is cleared as well.
     - As a core reset, and the egress is cleared as well.
   * - Pipe ``rst_n`` from ``pwr_seq``
     - Held for 16 cycles of the running pipe clock at each power-up. It clears the pipe's control registers and counts, and the table clear follows its release.
     - Held low with the clock stopped.

Both resets must be held for at least 16 cycles of ``core_clk`` and 16 cycles of ``mgmt_clk``. The longest chain that a reset must clear is in the report FIFO. The reset reaches the other domain asynchronously. The read side clears its pointers at the next management edge. The write side takes the reset through a two-stage synchronizer into ``write_open``, which closes the FIFO to the merge at the third core edge, and clears its pointers at the fourth, so that the merge never sees ``write_ready`` high at the edge that empties the FIFO. The two stages of each Gray pointer synchronizer, which have no reset, then need two more edges of their clock to carry the cleared pointer. The cleared write pointer therefore reaches the read side after four core edges and two management edges, and the cleared read pointer, published at the read side's first edge in reset, reaches the write side after one management edge and two core edges, after which both sides hold the empty state whichever leaves reset first. The write side keeps running for three core edges after the read side may have cleared its pointer, so in those edges it can see that pointer jump to zero through its synchronizer. The only effect is on ``full``, which may then refuse a report that would otherwise have entered the FIFO only to be emptied, and the refused report is counted. The other units clear at their first edge in reset, the pipes are clamped from that edge and get 16 cycles of reset from the sequencer, and the power handshake synchronizers are not reset and carry the true level within two edges. Sixteen cycles of each clock cover these edges with a wide margin, and both clocks must run while either reset is asserted.

Test
----

The design has full scan. The logic uses synchronous resets because the kit's scan flops have no asynchronous reset. Each pipe has two chains, the top's ``core_clk`` domain two and its ``mgmt_clk`` domain one, numbered as in *Interface of the INT sink digest engine*, section "Test", so that no chain crosses a supply or a clock. The reset and clock-domain synchronizer flops are kept off the chains and listed. All clock gates take ``scan_en`` as their test enable, and the reset synchronizers pass the reset pin directly while ``test_mode`` is high. The FIFO write side's reset synchronizer of ECO 1 has no such bypass. The clamps are open while ``test_mode`` is high, so that the pipes' chains reach the pins, which requires the rail to be on in test mode. The chains are stitched in layout, and the RTL ties ``scan_out`` low. A scan shift simulation through every chain, partition chains included, is run on the stitched netlists at 100 MHz.

Limits
------

- One-hop minimum-size frames at 400 Gb/s arrive at 555.6 Mpps, 4.6% above the digest rate of 531 Mpps. The headers that find the job queue full are not digested and are counted in the overrun count. Their strip lengths are unaffected.
- A stream should carry at most one configuration packet in four cycles. A packet whose stream still holds a pending write is dropped.
- A header with more than eight records, which includes every stack longer than the longest digested one of 432 bytes, is malformed. It is counted and gets its strip length, but it is not digested.
- The pipes pass about 600 M reports/s to the FIFO together (estimate), below the drain's 800 M/s. Reports beyond that rate wait in the pipes' queues of four and are then dropped and counted.
- ``test_mode`` may be raised only while the pipes' rail is on, since it opens the clamps.
- ``scan_en`` may be raised only while the pipes' rail is on. It is the test enable of the pipe clock gate, so it runs the pipe clock into the partitions' clock pins whatever the sequencer's state.
- Configuration writes take the threshold table's port ahead of the restore sweep, so that none is lost during a power-up. Each write applied during the sweep delays the power-up by one cycle, and configuration traffic that fills every cycle would hold the power-up back for as long as it lasts.

Verification
------------

The testbench drives the pins of ``int_sink`` and checks them against the reference model, which follows *Interface of the INT sink digest engine*. Its runs carry the names below in the design description, and the partition's description lists the same runs with ``u_pipe0`` as the design under test, which the runs exercise through the top. Every reset pulse in a run is held for exactly 20.0 ns, 16 periods of ``mgmt_clk`` and 21 or 22 edges of ``core_clk``, which is the minimum length of both resets (see Resets). The power-on reset of every run holds both resets from the start and releases them together just after the 16th rising edge of ``mgmt_clk``.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Run
     - What the run does and checks
   * - ``core_rst_n`` alone, in traffic, at its minimum length, with an access in the first cycle after it
     - ``+test=core_reset``
     - Eight core resets in mixed traffic on all four streams, each placed three cycles further along the way of a report than the one before, three of them with ``rpt_tready`` low. A digested header starts on another stream in the first core cycle after each release and must get neither a strip length nor a report. ``pwr_off_ack`` must be high from the fourth management edge of the reset and may fall only after a full power-up. A flow table filled in every set, and overrun and malformed counts left in the pipes, must read as empty after one more core reset. The reset sweeps follow (see Reset sweeps).
   * - ``mgmt_rst_n`` alone, in traffic, at its minimum length, with an access in the first cycle after it
     - ``+test=mgmt_reset``
     - 28 management resets in mixed traffic, each one cycle further along the way of a report, every fourth with ``rpt_tready`` low. A header starts on another stream in the first core cycle after each release and must be admitted, and ``rpt_tready`` is high from the first management edge after it. ``rpt_tvalid`` must be low from the first management edge of the reset, in this run and every other, and no report that entered the FIFO more than four core cycles before the reset may leave after it. Ten more resets then fall while one report is offered with ``rpt_tready`` low, at ten phases spread over the ``mgmt_clk`` period, and the report must never leave and its loss must not be counted. The reset sweeps follow, with the release sweep. The simulation has no delays, so the time that the pin takes to fall after the assertion (see ECO 3) is not simulated.
   * - Both resets together, from a random start state
     - ``+test=both_resets``
     - The power-on reset from the start state, then six resets of both in traffic at random points, three of them with ``rpt_tready`` random, each with a header in the first core cycle after it. The reset sweeps follow. The start state is random only where the simulator draws it (see Random start).
   * - Each reset in every cycle of a report FIFO pointer crossing
     - ``+test=core_reset``, ``+test=mgmt_reset``, ``+test=both_resets``
     - 29 trials in each run, one for every core edge and every management edge of the crossing of both Gray pointers and of the write side's reset (see Reset sweeps). After each trial the FIFO must hold exactly its 128 entries and the egress's two, and every report beyond them must be counted.
   * - Each reset in every cycle of both power handshake synchronizers
     - ``+test=core_reset``, ``+test=mgmt_reset``, ``+test=both_resets``
     - 62 to 66 trials in each run, one for every edge of both clocks around the request crossing and the acknowledge crossing, in power-offs and in power-ups, and two with the request changing in the first management cycle after the reset (see Reset sweeps).
   * - The strip length at its fixed cycle after every admitted header, around every power cycle and every reset
     - every run
     - For every start beat on the pins in cycle *c*, ``stripK_valid`` must be high in cycle *c* + 4 with the header's length and in no other cycle for that header. It must be high while the fan-out is open, low during a core reset and while the pipes are off or powering up, and once a header is refused while the fan-out closes no later one may be admitted, nor a later one refused once one is admitted while it opens. A core reset asserted before the strip length is due allows either. In the reset sweeps one-beat zero-hop headers start in every cycle on the other streams, from at least 12 cycles before each reset to at least 12 after its release.

Reset sweeps
~~~~~~~~~~~~

A sweep trial places one reset, or both, against one crossing in an otherwise idle design. The reset is asserted 3 ps after a target edge, so the next edge of each clock is the first that sees it. Over the trials of one sweep the target takes every edge of both clocks around the crossing. The first edge in reset therefore falls on each step of the crossing in turn, whatever the phase of the two clocks in that trial.

In the FIFO sweep the trial first measures, from the timestamp of a calibration report, the core cycle in which a report enters the FIFO after its start beat. The timestamp counts from the first edge after the two-stage release of the core reset, two edges after the first edge that sees ``core_rst_n`` high. It then sends one reporting header, so that the FIFO write falls in a known core cycle *W*. The targets are the core edges from *W* − 5 to *W* + 12 and the management edges from three before the first stage of the write pointer's synchronizer to seven after it. The first edges in reset thus cover the write at each of the write side's first four edges in reset, the write pointer's Gray publication and both synchronizer stages, the read, the read pointer's Gray publication and both stages of its synchronizer, with an edge to spare at each end. The run fails if any of those edges is not the first edge in reset of some trial. With one reset alone ``rpt_tready`` is low from before the report arrives until the reset ends, and with both resets it is high.

.. list-table::
   :header-rows: 1

   * - Reset
     - The report itself
     - Its loss, in the drop count of the next report of its pipe
   * - ``core_rst_n``
     - Never delivered if the reset came before the FIFO write. Delivered exactly once if it was offered before the reset. Otherwise it may be delivered once.
     - 0, since the pipe's and the merge's counts restart
   * - ``mgmt_rst_n``
     - Never delivered after the reset, which clears the egress and empties the FIFO
     - 1 if the FIFO's write side emptied at or before the edge of the write, which is the fourth core edge in reset, and 0 if the report was already in the FIFO. The interface also allows 1 before that edge, where the write side has seen the cleared read pointer and takes the FIFO for full. The testbench requires 0 there, which the sweeps have always met, since the zero-delay simulation shows that case only when the write pointer stands exactly 128 entries ahead.
   * - Both
     - Never delivered unless taken before the reset
     - 0

After every trial the FIFO is filled with ``rpt_tready`` low from 36 reporting headers on each stream. Exactly 130 reports must then leave, the FIFO's 128 entries and the egress's two registers, and the next report of each pipe must count every other one.

The release sweep of ``+test=mgmt_reset`` places a report's FIFO write at every core edge from three before to seven after the first core edge that sees ``mgmt_rst_n`` high. Up to the fourth such edge, when the write side's synchronizer has carried the release, the report must be dropped and counted. From the sixth it must be written and delivered. At the fifth either is correct, but never both and never neither.

The write side's emptying edge in reset and its first accepting edge after release are settings of the testbench, ``+fifo_empty_edge`` (4) and ``+fifo_accept_edge`` (6). With 1 and 4 they describe release 1.1, whose RTL then fails the sweep at the emptying edge with a drop count of 0 (*ECO 1 testbench*).

The handshake sweep first makes four power-offs and four power-ups without a reset, at the clock phases that the run draws, and records in which core cycle and management edge after the request's first sampling edge ``pwr_off_ack`` is seen to change. The request window runs from three core and two management edges before that sampling edge to four and three after it. The acknowledge window runs from seven core and five management edges before the earliest change seen to two and one after the latest. It holds the sequencer's last step and both stages of the acknowledge synchronizer at any phase. Every edge of both windows is a target in a power-off and in a power-up. After a management reset ``pwr_off_ack`` must change within one management edge of the references. After a core reset the pipes must stay off while ``pwr_off_req`` is high, and power up in full once it is low. A fall of ``pwr_off_ack`` that was already in the synchronizer may still reach the pin in the first three management edges of a core reset, and from the fourth the pin must be high. Two more trials change the request in the first management cycle after a reset ends, and ``pwr_off_ack`` must then settle at the requested level.

Random start
~~~~~~~~~~~~

The sign-off runs of the testbench start the RTL from zeros, so CI does not test a random start state. Sign-off's gate-level simulation, which runs outside CI, runs every run on both netlists from three random starts and from all ones. On the RTL, ``+test=both_resets`` was run in the two-state mode of the team's simulator with 20 random starts, and every run with three, as recorded in *Reset sweeps of the testbench*.

Left out
~~~~~~~~

The sweeps cover the clock phases that a run draws, one ratio of the two periods (941 ps and 1,250 ps) and a single report in flight. Crossings with many reports in flight meet a reset only at the sampled points of the resets in traffic. The acknowledge window is placed from measured latencies, and its cover of the synchronizer's own edges was checked once with a probe of the internal signals, not by the testbench.
