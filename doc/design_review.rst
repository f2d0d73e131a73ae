Design review of the INT sink digest engine
===========================================

The plan of the engine was reviewed before design work by working concrete cases through it: traffic, mode changes, resets, budgets, the floorplan and the power grid. Each row gives a case that failed, its severity, the fix made in *Plan of the INT sink digest engine* and in *Interface of the INT sink digest engine*, and the test or run that covers it. Bench runs are named by their test. A check marked as not yet built or not yet run does not cover its case until it has run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - A threshold write sent while the pipes were off was lost, because the fan-out register that fed the configuration tap was gated off with the pipes. The restore sweep at power-up then brought back the old threshold.
     - The configuration decoder has an ungated tap register of its own. Only the pipe-side fan-out stage is gated, and it holds the pipe's valid low from a start beat.
     - ``test=config_power``
   * - R2
     - high
     - A zero-hop header held the extractor for one cycle but still made a flow-state access. Three accesses in consecutive cycles overran the one-entry write buffer, and the hop count 0 written back emptied the entry of a tracked flow.
     - Zero-hop, malformed and configuration headers make no flow-state access. The digest's floor of two cycles a job keeps accesses at least two cycles apart, and an assertion in the flow-state unit checks the spacing.
     - ``test=zero_hop``, with the spacing assertion
   * - R3
     - high
     - At ceil(hops / 4) + 1 cycles a header (354 Mpps), minimum-size frames at 400 Gb/s with five to seven hops (362 to 410 Mpps) overflowed the queue, and about 13.6% of five-hop headers were not digested.
     - Decode and extraction are separate stages, so a header occupies the digest for max(2, ceil(hops / 4)) cycles, 531 Mpps for one to eight hops. One-hop minimum frames (555.6 Mpps) remain 4.6% above it, which the specification states as a limit.
     - ``test=rate``, and the throughput figure of ``test=workload``
   * - R4
     - high
     - Each pipe's ``scan_out`` passed an AND clamp whose enable flop was on a top chain. Shifting closed the clamp, and the pipe chains read zero.
     - The clamps are open while ``test_mode`` is high.
     - Scan shift simulation through every chain, partition chains included (not yet built)
   * - R5
     - medium
     - Power-up released the pipes' clock and reset together and then waited for a ready signal that the closed clamps hid, so ``pwr_off_ack`` stayed high.
     - The pipe clock runs with the reset held for 16 cycles, the reset is released, the clamps open four cycles later, and the sequencer then waits for ready and the restore sweep before it opens the fan-out at a start beat.
     - ``test=power``
   * - R6
     - medium
     - With one entry per flow index, two flows that shared an index evicted each other. A path change of one, arriving after a packet of the other, was installed without a report, and with two alternating flows this happened every time.
     - The four banks are four ways of 256 sets. A miss takes the lowest empty way, or the victim way named by the flow hash. The forward still reaches back one access.
     - ``test=flows`` (two alternating flows in one set, one changing path; five flows in one set)
   * - R7
     - high
     - Comparing latency with the stored baseline missed a flow congested from its first packet (60 us against a 20 us threshold), and a flow whose baseline had stuck high.
     - The latency sum of each digested header, first packets included, is compared with the port's threshold. The baseline follows the sum on every hit and restarts with it on a path change.
     - ``test=flows`` (a flow over threshold from its first header, and one that falls and rises again)
   * - R8
     - medium
     - The pipe's estimate left out the queue of two packets' stacks (4,600 to 6,700 flops for records of 16 to 32 bytes) and the threshold copy (2,300 flops and an 18-bit 128-to-1 read). That put the pipe at 26,000 to 30,000 cells, in a floorplan sized for 22,000.
     - The specification states the longest stack digested. The queue holds only the switch ID and hop latency of each record, and the estimate is raised to about 26,000 cells.
     - Cell count by unit of the first synthesis, in the run record "sink_pipe synthesis 1" (28,625 cells against 26,000 planned)
   * - R9
     - high
     - The kit's SRAM Liberty charges 1.345 pJ on every clock edge, so free-running macros drew about 3 mW each (5 mW for the two-clock macro) before the required 1.5 mW and 1.0 mW were added. IR drop would have been judged at several times the required load of the hub.
     - The clock of each macro is gated to its accesses, and sign-off adds the required power to that smaller Liberty power.
     - Sign-off power and IR checks at both levels, with the macro powers in the run record (not yet run)
   * - R10
     - medium
     - A top share of 1.6% of the IR budget was tighter than the three VDD_SW bump sites over a partition at a 50 um pitch allow, while a partition fed along its M6 straps drops about 0.2% against its share of 0.8%.
     - The split is 2.0% for the top and 0.4% for a partition. Each partition gets at least three VDD_SW and three VSS sites in a checkerboard, and VDD sites over the hub and the north channel feed the always-on cells.
     - Sign-off IR check at both levels (not yet run)
   * - R11
     - medium
     - Sizing the partition at 52% from the first synthesis left the routed partition at 58 to 63%, since scan adds 11 to 13% and the clock tree and repair 8 to 24% more. Resizing later would move the header pins.
     - The 52% is measured on the routed partition, and the outline is set from the first scan netlist with 15% growth.
     - Floorplan check script in CI (``make check-floorplan``, which also rejects a bad floorplan), and the routed utilization in the run record (routing not yet recorded)

Second review
-------------

A second review of the plan found six further cases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A reset of one clock domain while the pipes were off could open the clamps onto unpowered outputs, if the sequencer came out of reset in its on state or saw a reset value in place of the level of ``pwr_off_req``.
     - The sequencer resets to the off state and then follows the level of the request. The handshake synchronizers are outside the management reset, and neither is reset, so they carry the true levels.
     - ``test=config_power`` (a core reset and a management reset while the pipes are off), ``test=mgmt_reset``
   * - S2
     - high
     - The rewrite stage could not match strip lengths to headers after a power-off, since headers that arrived while the pipes were off or powering up got no strip length and the order was lost.
     - The strip latency is fixed at four cycles from the start beat at the pins. A header with no valid strip length in that cycle was not admitted and is not stripped.
     - ``test=power`` (strip lengths checked at their fixed cycle around every power-off and power-up)
   * - S3
     - high
     - Legal eight-hop stacks longer than four beats were never digested, because the queue was sized on the assumption that a stack fits in four beats.
     - The extractor is sized for eight records of 13 words (432 bytes, seven beats), and the queue holds only the 64 bits of switch ID and hop latency of each record.
     - ``test=formats`` (eight-hop stacks of 32-, 40- and 52-byte records, five to seven beats)
   * - S4
     - medium
     - The threshold SRAM has no defined contents after power-up, so the restore sweep could load arbitrary thresholds and enables into the pipes.
     - After each core reset the store writes disabled entries into all 128 ports before it applies configuration or runs a sweep. A pipe power-up does not repeat this, so configured thresholds survive it.
     - ``test=flows`` and ``test=core_reset`` (traffic before any configuration makes no report)
   * - S5
     - high
     - Reports were lost between the pipes and the merge, uncounted, even with the FIFO empty, when several pipes reported at once and a pipe's next report overwrote its slot in the merge.
     - A pipe sends a report only while it holds a credit, which the merge returns when the slot is written or dropped. Reports that the pipe cannot send wait in its queue of four, and those that find the queue full are counted in the pipe's next report.
     - ``test=flows`` (four pipes reporting in one cycle with the FIFO empty), ``test=fifo_full``
   * - S6
     - high
     - Latency sums above 16 bits wrapped, so a heavily congested path could compare below its threshold and make no report.
     - The sum is 35 bits wide and compared in full with the zero-extended threshold. Only the stored baseline is saturated at 65,535, and the report carries the full sum.
     - ``test=flows`` (eight hops of 9,000 against a threshold of 50,000, and sums above 2\ :sup:`32`)

Review of the clock distribution
--------------------------------

The plan's clocking was changed after the top's first sign-off runs: the core clock pin moved to
the south edge, the pipe clock runs on a placed trunk, the top's tree is balanced to the
partitions' registers by added buffers, both levels' clock buffers are SLVT, and large clock gates
are cloned at their registers. The changed plan and the requirements were reviewed again, before
the changed flow built the delivered layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C1
     - medium
     - A merge report gate, centred half a branch (22.5 ps) ahead of the top's mean, and a balance left within half a buffer (10 ps) put the enable pair from the partition past the 28 ps that the levels' clocks may differ.
     - A gate that samples an enable from a partition drives at most eight registers, so its branch is about 25 ps, and it is centred on the arrival at that partition's registers on the extracted wires, after the last balance.
     - ``make check-skew`` on the routed top (``int_sink_cts_2.rst``)
   * - C2
     - medium
     - Hold across a partition pin has only the 8 ps hold uncertainty when each level is counted from its own mean, and an offset of the levels' clocks at the fast corner takes that up.
     - The offset is measured at both corners on the extracted layout, and flat timing across both levels, which includes hold at every partition pin, is part of ``make checks-timing``.
     - ``make check-skew``, ``make check-flat-timing`` (``int_sink_cts_2.rst``)
   * - C3
     - medium
     - The balance was made at the slow corner on estimates only, while branches of different wire share scale differently to the fast corner.
     - The last balance runs on the extracted wires of the routed top, and both corners are judged by the clock-offset check. The remaining offset at the fast corner is in the run record.
     - ``make check-skew`` at both corners
   * - C4
     - medium
     - The strip outputs' 443 ps looked consumed by some 305 ps of clock latency.
     - None needed in the design. The port budgets count from the mean clock arrival of the registers, which the plan now states, so the latency is not taken from them.
     - Sign-off's port budgets and port skew (``slack``)
   * - C5
     - low
     - The rule that clones every gate of more than 24 registers contradicted the single pipe clock gate, and the list of gated registers left out the merge's report gates.
     - The pipe clock gate drives partition pins and no register and is not cloned. The list of clock gates is completed.
     - The plan, section Clocking
   * - C6
     - low
     - ``scan_en`` forces the pipe clock gate open, so with the rail off the always-on trunk would toggle the clock pins of unpowered partitions.
     - Stated as a limit: ``scan_en`` may be raised only while the rail is on, as for ``test_mode``. The scan modes assume the rail on.
     - The plan, section Limits
   * - C7
     - low
     - The northern partitions' clock pins and the last trunk buffers share the middle channel with the southern partitions' header pins and the northern clamps.
     - None. The routed top has no router violation there, and the clock slews are within the limits of the sign-off.
     - Sign-off ``routing`` and ``electrical``
   * - C8
     - low
     - The span of about 100 um over a southern partition has no repeater, against the rule of a buffer every 80 um.
     - None. The span has a buffer at each end, and sign-off's slew check covers its far end.
     - Sign-off ``electrical``

Review of the report clock gates
--------------------------------

The report gates were then sized to ``ICGx2`` SLVT and their delay buffers judged at both corners
(*int_sink clock tree 3*). The changed paragraph of the plan and the flow change were reviewed
against the requirements after the trial that chose them, while the whole sign-off of the changed
flow ran, so this review came after the build and not before it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C9
     - medium
     - The buffer rule only adds buffers, stops after four rounds and never compares a gate's window with the 28 ps bound, so a gate whose window is too late or too wide passes the flow unnoticed.
     - None in the flow. The clock-offset check judges every pair of the routed top at both corners and fails on such a gate.
     - ``make check-skew``
   * - C10
     - low
     - The rule counts from the partition's mean and the mean of the gate's registers, while the check judges register pairs. The partition's report registers sit at the early end of its spread, so the flow's estimate of the latest offset (+18.5 ps) lay 4 ps under the check's (+22.6 ps).
     - None yet. A mean for the report registers alone, written by the partition's view step, would remove it.
     - ``make check-skew``
   * - C11
     - medium
     - The gates' registers may lie up to +22.6 ps after the partition's at the fast corner, and hold across the pin has only the 8 ps hold uncertainty.
     - Hold rests on flat timing across both levels at both corners, which the trial did not run.
     - ``make check-flat-timing`` in ``make signoff`` 3
   * - C12
     - low
     - Centring over both corners puts the gates' pins earlier at the slow corner (-25.1 ps against -21.7 ps from the partition), which takes setup from the enable paths out of the partitions.
     - None. The sign-off's slack check times those paths.
     - Sign-off ``slack``
   * - C13
     - low
     - The stop rule measures a buffer's step on the slow corner's derated arrival, while the window's late end is usually the fast corner, which a buffer moves about 0.6 times as far, so the stop is off by a few picoseconds.
     - None. The result is judged by the clock-offset check.
     - ``make check-skew``
   * - C14
     - low
     - ``ICGx2`` is on the repair steps' dont-use list, and the swap has no written exception.
     - The plan now states that the flow swaps these gates by hand and that the ban keeps repair from resizing other gates. Equivalence and the gate-level bench cover the swapped cells.
     - Sign-off ``equiv`` and ``gatesim``
   * - C15
     - low
     - In the trial the header pairs of ``u_pipe3`` at the fast corner moved from -22.3 ps to -30.1 ps, from a copy of the stream-3 data gate with a buffer level below it, which the change does not explain.
     - Closed by the launching clock gates of *int_sink clock tree 4*: 121 of the 127 launching gates had a buffer level below them, not one copy alone. With that level taken out and the gates centred on the partition's capturing registers pin by pin, no pair is over the bound.
     - ``make check-skew`` in *make signoff 4*

Review of the launching clock gates
-----------------------------------

The clock gates whose registers launch into a partition were then put on their registers and
centred on the partition's capturing registers pin by pin (*int_sink clock tree 4*). The changed
plan, section Clock distribution, and the flow change were read against the requirements after
trial c16 and before the flow was committed, by a reader with no part in them. Trials c17 and c18
answer some of the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C16
     - high
     - The fan-out registers also capture the header inputs, whose minimum delay of 0 counts from the mean clock arrival, and every buffer ahead of their gate costs hold there: flat timing failed hold by 2.3 ps at the fast corner in c16, while sign-off's top run, which counts from the top's own mean, passed.
     - The ECO hold repair keeps 12 ps more hold at the registers behind the header inputs (c17). Flat timing passed in c17 and c18 (hold +9.3 ps in c18).
     - ``make check-flat-timing`` in *make signoff 4*
   * - C17
     - medium
     - The change costs cells: 33,282 cells and 7,441 delay cells in c18 against 30,314 and 4,527 in release 1.0, most of them hold cells on the header inputs, which toggle at line rate.
     - Stated in the plan and the record. Sign-off's power and IR checks judge the cost. The delay cells were not split by path class.
     - Sign-off ``power`` and ``ir`` in *make signoff 4*
   * - C18
     - medium
     - The stop rule allows a window centred up to half a buffer off zero and never compares its ends with 28 ps; the flow's last estimate lies 5 to 7 ps inside the check's ends.
     - None in the flow. The clock-offset check judges every pair of the routed top; c18 passed with 2.3 ps to spare at the slow corner and 3.7 ps at the fast corner.
     - ``make check-skew``
   * - C19
     - medium
     - A threshold register that reaches all four partitions was judged against the first partition found only.
     - Fixed in c18: every partition pin that a register reaches counts in its gate's window.
     - ``make check-skew``, threshold rows
   * - C20
     - low
     - Gates without a buffer level kept ``ICGx1``, registers reaching a pin through other logic are not judged, an inverter below a gate would have been taken out and inverted the branch, and the plan's wording "as at the report gates" hid that these gates drive up to 24 registers.
     - Every launching gate is sized (c18), an inverter below a gate stops the flow, the plan names the 24 registers and the search through buffers and inverters; gates that also drive a macro are left out, as the flow's comment says, and their number was not counted.
     - Sign-off ``electrical`` (clock slew at SS and FF), ``make check-skew``
   * - C21
     - medium
     - The centring moves the top's mean that the balance of the pipe clock aims at, and no balance follows the last centring.
     - Stated in the plan. The strip and sequencer pairs, which no rule centres, are judged by the check (within -20.2 and +17.8 ps in c16).
     - ``make check-skew``
   * - C22
     - low
     - A gate that both launches into a partition and samples an enable from one would be judged by two rules that each ignore the other's end of the window.
     - The flow stops on such a gate (c18). None exists.
     - The flow's clock tree stage
   * - C23
     - low
     - The report gates still count from the partition's mean, although the per-pin file now exists (C10).
     - None yet.
     - ``make check-skew``
   * - C24
     - low
     - The hold repair of the clock tree stage runs before any centring, against the early launch of the flattened gates, and its hold cells stay.
     - None yet. A first centring in the tree stage's repair step, which has both corners loaded, would go ahead of that hold repair.
     - Cell counts in the record
   * - C25
     - low
     - The per-pin files were not in the hand-off, their guard counted lines, and no guard had been seen to fail.
     - The hand-off links and lists them and checks their hashes against those that the top's clock tree was built on; the view step requires every header, threshold and credit input by name; the top's flow stopped on a copy without one header pin. The view step's own guard has not been seen to fail.
     - ``make handoff``, the record
   * - C26
     - low
     - Trials c13 to c16 had no record, and sign-off's ``clocks`` check ran only on c13.
     - *int_sink clock tree 4* records c13 to c18 and what they did not run; *make signoff 4* runs every check.
     - *make signoff 4*
   * - C27
     - low
     - The plan's paragraph told history, gave figures without their run and overstated the rule; the code comments carried run figures.
     - The paragraph and the comments were rewritten to state the rule as the flow runs it, with each figure's run.
     - The plan, section Clock distribution


Review of ECO 1
---------------

ECO 1 changes the reset behaviour of the report path in release 1.1: the report FIFO's write side
takes its reset through a two-stage synchronizer into ``write_open`` and empties one edge after
``write_open`` falls (*Interface of the INT sink digest engine*, section "Clocks and resets"). The
RTL patch and the changed plan and interface text were read against the requirements before the
layout ECO was built, by a reader with no part in them, who also ran the patched FIFO in a small
harness of its own and the release 1.1 testbench on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1
     - high
     - The FIFO sweep targeted core edges *W* − 2 to *W* + 12, so the write never fell on the fourth edge in reset, where the write side now empties. The release 1.1 testbench on the patched RTL had no trial that counted a loss at the emptying edge.
     - The targets run from *W* − 6, the sweep requires that edge to be hit, and at it the report must be counted exactly once (plan, section "Reset sweeps").
     - The FIFO sweeps of ``+test=mgmt_reset``, ``+test=core_reset`` and ``+test=both_resets`` of the ECO's testbench, and its run on the release 1.1 RTL (*ECO 1 testbench*)
   * - E2
     - medium
     - Reports written at the first three edges of a reset now enter the FIFO and are emptied with it, uncounted, with the counts that they carried, where release 1.1 refused and counted those at edges 2 and 3. The interface did not say so.
     - None in the design: a report that the FIFO takes is emptied with it, as every report in it is, and the synchronizer that keeps the merge's counts off the asynchronous reset costs those three edges. The interface, section "Reports", states it.
     - The FIFO sweep's rule for edges 1 to 3
   * - E3
     - medium
     - The integration notes said that the reset synchronizers pass the pins through in test mode and counted 44 synchronizer flops off the chains; the new synchronizer has no bypass and adds two flops. The interface cited the integration notes by a wrong title and a missing section.
     - The interface and the integration notes state the exception and the count of 46, the hand-off's list of flops off the chains names the two new ones, and the citation is corrected.
     - ``make handoff``, the scan shift simulation on the ECO's netlist
   * - E4
     - low
     - The plan's paragraph on reset lengths gave the cleared read pointer three management edges to reach the write side (it is one and two core edges) and said the write side stays empty until the reset ends (it is up to the fifth edge after release).
     - The wording is corrected.
     - The plan, section "Resets"; the release sweep
   * - E5
     - low
     - The write side now runs for three core edges after the read side may have cleared its pointer. A multi-bit jump of that pointer can reach ``full`` through the write side's synchronizer, and in the reader's harness, with the write side's reset 0.4 ns behind the read side's, a report at edge 3 was refused and counted instead of emptied uncounted.
     - None in the design: the only effect is that a report which would have been emptied uncounted is refused and counted, which the interface now allows at edges 1 to 3, never both and never neither.
     - The FIFO sweep's rule for edges 1 to 3 (zero-delay simulation only, so the skewed case itself is not run)


Review of the clock plan of release 2.0
---------------------------------------

Release 2.0 lays the top out anew, with release 1.2's function, to remove most of its delay cells
(*int_sink release 2.0, analysis 1*). The changed plan, section Clock distribution, and the flow
in ``flow/int_sink_r2`` were read against the requirements before the release's layout was built,
by a reader with no part in them, while the trials of *int_sink release 2.0, clock tree 1* were
running; the reader read two states of the flow, that of trial t4 and that of trial t8.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - A launching gate can only take delay, so a gate whose registers come too late at the fast corner stays under the 7 ps that the rule aims at, and nothing stops the flow: trials t5 and t8 left launching gates 2.2 ps outside the bound on the flow's extracted wires.
     - Tried and dropped: moving a partition's branch on its gates' unmendable side put ungated pairs over the bound (t19, t22), and judging those too left launching gates too late at the fast corner (t23). What stays: the trunk's repeaters at most 40 um apart, which shrank the drift between the corners, and a last stage that judges the gates again on the routed wires. The target is not met: release 2.0 (*make signoff 6*) has every pair inside 28 ps, the worst 2.0 ps inside it at the slow corner and 3.6 ps at the fast corner, and the best trial (t25) left 3.1 ps; it stands in ``signoff/pending``. The flow still reports and does not stop.
     - ``make check-skew-r2`` (5 ps margin) in *make signoff 6*
   * - R2
     - high
     - The centring on the extracted wires tries a buffer and takes it out again, which leaves the leaf nets of those gates on estimates until the last routing; the flow's figures are then not those of the routed top.
     - A last stage reads the routed top again, as sign-off extracts it, judges the gates once more and routes the changes (the flow's ``eco_hold.tcl``). The check on the routed top stays the judge; the flow's windows still lie about 4.6 ps inside the check's at the slow corner, since the flow counts a partition's registers from its views and the check reads them flat.
     - ``make check-skew-r2``
   * - R3
     - high
     - Hold repair with one delay cell of about 40 ps at the fast corner and 80 ps at the slow one put two of them on a header path that also feeds a late register, which ended 3.5 ps short of setup (t5, t7).
     - The hold repair leaves every path 45 ps of setup slack, and a setup repair follows it; the kit's four delay cells in RVT serve it, not one. Sign-off's setup on t25 was +57.8 ps.
     - Sign-off ``slack`` in *make signoff 6*
   * - R4
     - high
     - Fewer delay cells, which are RVT, raise the SLVT share of the same SLVT cells: release 1.2's SLVT cells in 3,741 fewer cells are 14.9%. Trials gave 12.0 to 16.0%.
     - Banning SLVT for every repair broke the clamp controls' long paths (t13, -183.5 ps). Instead the slew and load repair keeps to LVT and RVT, and after the last setup repair every SLVT data cell goes back to LVT where 80 ps of slack stay; t25 had 4.1% SLVT.
     - ``make check-vt-r2`` (13.2% for the top)
   * - R5
     - medium
     - The pipe clock's offset of 7 ps was derived from a drift of 15 ps between the corners; the drift is now some 20 ps, and the balance judges the slow corner alone.
     - The balance on the top's mean stays as it was, at 7 ps; the trunk's shorter spans cut the drift between the corners (R1). The offset was not derived again.
     - ``make check-skew-r2``
   * - R6
     - medium
     - The header inputs' hold reference has the form of the flat check's but was not shown to agree; the worse corner's shift is applied at both; the flow picks its reference register with both corners loaded; the setup reference of the header inputs is chosen before the centring.
     - The shift is the flat check's own quantity, taken from the layout as sign-off extracts it (the last two stages read OpenROAD's extraction of the DEF), and costs nothing at the slow corner, where hold is far from binding. On t23, with the router's own extraction, flat timing failed hold by 3.7 ps on a header input; on t25, with the new extraction, flat timing passed (hold +2.6 ps) and sign-off's hold was +6.9 ps. The setup reference is still chosen before the centring.
     - ``make check-flat-timing-r2``, sign-off ``slack`` (hold at the fast corner)
   * - R7
     - medium
     - Setup slack is given back to power before the hold repair, and nothing after it aimed at 40.1 ps (t8 ended at +26.5 ps on an internal path).
     - Every setup repair of release 2.0 keeps 45 ps in hand, and the power recovery of the clock tree stage keeps 50. The repair weighs area against slack above zero and may stop short of its margin (t20, +6.4 ps on one path).
     - Sign-off ``slack``
   * - R8
     - medium
     - The strip, sequencer, credit and ungated report pairs have no rule, and the 5 ps target now covers them.
     - None: they are judged by the check, row by row.
     - ``make check-skew-r2``, rows strip, sequencer, credit and report
   * - R9
     - medium
     - All hold repair on the routed top (t5) left 41 routing markers.
     - The 41 markers are the same ``Rect Only`` markers on VSS at the top edge that every build of the top since release 1.0 has, and sign-off's routing check passed on such layouts (t8). The hold repair on the routed top is split: the main one on the extracted wires before the last routing, and a small one on the routed wires in the last stage.
     - Sign-off ``routing`` and ``drc``
   * - R10
     - medium
     - The hold repair's options of the router's own stood in ``flow/``.
     - They stand in ``tools/repair_options.tcl``, which the flow sources.
     - The tools' README
   * - R11
     - low
     - The plan's text did not state the rules as the flow runs them, gave figures without runs, and dropped two caveats.
     - The plan's section Clock distribution is rewritten for the flow of the release, with each figure's run, and states that the flow does not stop on the bound and that hold at the partition pins rests on flat timing.
     - The plan
   * - R12
     - low
     - The setup goal reads 0.040 ns, which passes at 40.0 ps where release 1.2 had 40.1 ps; release 1.1's top now reads an environment hook for release 2.0's settings.
     - The goal keeps the value that the release's targets give (0.040 ns); the figure is compared with 40.1 ps in the README. The hook is cleared for every step of release 1.1's top.
     - The README's table; ``tools/tools.mk``
   * - R13
     - low
     - The analysis script reported data arrivals as clock arrivals, read the partition's per-pin file without checking its lines, and does not check that its database and parasitics are of one layout.
     - The first two are corrected; the third is left to the caller (the make target reads both from one build).
     - *int_sink release 2.0, analysis 1*
   * - R14
     - low
     - Scan shift hold is repaired only through the scan inputs' checks in the functional mode.
     - As in release 1.2: the scan flops' hold arcs on SI do not depend on the enable by more than a few ps, which the hold margin covers.
     - Sign-off ``slack`` in the shift mode

The findings of release 1.2 that this plan answers:

- C18 (the stop rule never compares the window with the bound): every launching and report gate is now judged against 28 ps at both corners. The rule still cannot move a gate earlier, and the flow does not stop on a miss; the check on the routed top stays the judge, and the 5 ps target of release 2.0 is missed (R1).
- C23 (report gates counted from the partition's mean): report gates are judged pin by pin, through the clamps; the partition's mean stands in only where no pin is found, which is not counted.
- C24 (hold repaired before the centring): the hold repair runs after the last centring, on the extracted wires, with a small second round on the routed wires. The setup repairs of the earlier stages still end with a short hold pass of their own (45 buffers in t26).

Review of the spare plan of release 2.1
---------------------------------------

Release 2.1 adds spare cells at both levels (*Plan of the INT sink digest engine*, section Spare cells). The plan's section and the flow's spare stage were read against the requirements by a reader with no part in them, before the release's layouts were built, on the first placed partition with spares and on a trial placement of release 2.0's top with the planned islands.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1
     - high
     - The spare flops' clocks are tied, so the timer reports them as unclocked registers (72 on the placed partition), and the project's clock-offset check failed on any register without a clock.
     - Sign-off's constrained check passes tied-clock flops: an early run of the partition with one such flop passed it, and so did the partition's whole sign-off. The clock-offset check now lists registers whose names the release gives as spares (``SKEW_SPARES``) apart from unclocked registers, and still fails on any other. The partition's view step fails on a register without a clock unless it is a spare. Clocking the spares through a gate with its enable tied low was not taken, for its clock power (S9).
     - Sign-off ``constrained`` and ``clocks`` in *make signoff 7*; ``make check-skew-r21``
   * - S2
     - high
     - The spare-cell check, both sign-off configurations and the top's flow did not exist, so no target of the release had a run.
     - All were written: ``checks/spare_cells.py`` with three bad inputs, ``signoff/sink_pipe_r21.toml``, ``signoff/int_sink_r21.toml`` and ``flow/int_sink_r21``.
     - ``make check-spares-pipe-r21``, ``check-spares-top-r21``, ``check-spares-bad``; *make signoff 7*
   * - S3
     - high
     - Laying the partition out anew moves its clock arrivals (the mean insertion by +8.4 ps at the slow corner in the second partition trial), which the top's gates were centred on.
     - Intended: the requirements ask for a new layout of the partition, and the top is laid out and centred again on the new views, now with the partition's registers read as the clock-offset check reads them. Inserting the islands into release 1.1's fill instead was not taken.
     - ``make check-skew-r21``
   * - S4
     - high
     - The distance counts the nearest spare of each kind, which does not show that a fix of several cells fits: a patch of ECO 1's size finds its spares within the distance near few registers outside the hub.
     - None within 2% of cell area; the plan now states that the distance is single-cell coverage and that a patch of 40 cells fits only where islands are dense. ECO 1 itself maps (*ECO 1 on the spare cells of release 2.1*).
     - ``make map-eco1-spares-r21``; listed in the README
   * - S5
     - medium
     - The plan had no mapping of ECO 1.
     - ``flow/int_sink_r21/eco1_spare_map.py`` maps ECO 1's added cells at their places in release 1.2's top onto release 2.1's spares, by kind and distance, with an exact assignment; the record states what was used up.
     - *ECO 1 on the spare cells of release 2.1*
   * - S6
     - medium
     - The plan claimed an island has ECO 1's share of and-or gates; it has 6 of 15 against 22 of 40.
     - The text is corrected. The island keeps more flops, since no other kind can stand in for one.
     - The plan
   * - S7
     - medium
     - One size of each kind and no buffer: a metal fix could not drive a long net or pad hold.
     - Each island has a ``BUFx4f``; hold delay is made from the inverters and the buffer. No delay cell is added, since the top's delay cells are held to 3,700 and a spare would count.
     - ``make check-spares-pipe-r21``, ``check-spares-top-r21`` (count by kind)
   * - S8
     - medium
     - Plain spare flops can never join a scan chain, and the partition's spares were missing from the hand-off's list of flops off the chains.
     - The spare flops are ``SDFHx1`` with every input tied, so a fix can stitch one into a chain in metal. The hand-off lists the flops off the chains at both levels, the spares with the reason "spare".
     - ``make handoff``
   * - S9
     - medium
     - The power and area headroom (0.24 mW and 126 um\ :sup:`2` in the partition, 0.22 mW for the whole block) was thin and unmeasured.
     - Measured by sign-off at both levels; both goals are in the configurations.
     - Sign-off ``goals`` in *make signoff 7*
   * - S10
     - medium
     - The distance counts registers only; 406 of the top's 576 clamp gates have no and-type spare within 35 um.
     - None; the requirements measure the distance from registers. Listed as a weakness in the plan.
     - The plan
   * - S11
     - low
     - One tie-low cell drives every input of its island (53 pins), and the repair steps warn on each such net.
     - Kept: the nets are constant and dont_touch, and the warning is expected; the plan says so.
     - The plan
   * - S12
     - low
     - The partition's view step dropped every register without a clock, which would hide a real one.
     - It drops only registers named as spares and stops on any other.
     - The view step of *make signoff 7*
   * - S13
     - low
     - The flow's own test that the top's spares are on VDD could never fail, since the supply is given by instance name.
     - The spare-cell check now reads each spare's supply pin from the layout, its rails and its distance from the partitions (``--supply VDD``).
     - ``make check-spares-top-r21``
   * - S14
     - low
     - The plan's text disagreed with the island counts, and later legalization moved 71 spares by up to 1.1 um.
     - The text follows the configuration files, and the spares are held in place (FIRM) once legalized.
     - The plan; ``make check-spares-pipe-r21``

Review of ECO 2
---------------

ECO 2 (release 2.2) makes a miss on a port with path enable report, and puts the report format revision into bits 255 to 248 (*Plan of the INT sink digest engine*, section ECO 2). The changed specification, the two RTL patches and the netlist change at both levels (the plan's section and the tables of used spares, applied to release 2.1's routed netlists) were read against the requirements by a reader with no part in them, before the change was routed for the release. The reader proved the partition's mapped cones equal to the patched RTL with a SAT check (controls: release 2.1 against the unpatched RTL equal, each crossed pair not), ran the patched flow-state unit in a directed simulation of the rule's limits, and traced the top's bit from the tie cell to ``rpt_tdata[248]``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C1
     - medium
     - The worst-case rate paragraph had a pipe offering a report every two cycles and the losses at the merge. A pipe holds one credit, whose round trip takes seven cycles, so it passes at most one report in seven (152 M/s, 607 M/s for four), the FIFO does not fill while ``rpt_tready`` is high, and all losses are in the pipes' queues (about 71% of the reports in a flood of new flows).
     - The section "Reports" of the interface now gives the limit, the place of loss with the receiver ready and stalled, and the count of each lost report.
     - ``report_flood`` in ECO 2's testbench (*ECO 2 bench*); the reader's model of the report path (delivered plus counted equals made, at drains of 100%, 50% and 20%)
   * - C2
     - medium
     - The advice to enable path reports after the tables fill defeats the aim, and the worst case also holds in steady state when more flows share a set than it has ways.
     - Rewritten: a collector learns of every new flow only while each pipe's reports average one in seven cycles, in bursts of at most four; thrashing sets are named as a worst case.
     - The interface; the full-set cases of ``new_flow_reports`` (an evicted flow returning reports anew)
   * - C3
     - low
     - "Reports once" left out eviction and lost reports.
     - The text says that a flow reports as new again only after it is evicted; lost reports are counted as every lost report is.
     - ``new_flow_reports`` (evicted flow returning, flow evicted by a returning flow)
   * - C4
     - low
     - A zero old signature does not mark a new flow alone, since a path's CRC-32 can be zero.
     - The revision row states that a zero old signature with a zero old baseline is a new flow unless the stored path had both zero, which the collector can tell from its own record. A separate bit would change the partition's ports.
     - The interface; no bench case with a zero CRC, listed in *ECO 2 bench*
   * - C5
     - low
     - The partition's report port did not say that bits 255 to 248 are zero there, and "at the lookup" was a cycle off for the threshold copy.
     - Both corrected; the 24-cycle rule, which verification uses, is unchanged.
     - The interface
   * - C6
     - low
     - The partition's table gave its tie-high cell a distance of 0.0 um.
     - The final tables use no tie-high cell (C12), and every distance is measured by the ECO stage and by the spare-cell check against the table, which fails beyond 0.5 um.
     - ``make check-spares-pipe-r22``, ``check-spares-top-r22``
   * - C7
     - low
     - The RTL patches' comments pointed the reader to the specification and carried the ECO's name.
     - Plain labels.
     - The patches
   * - C8
     - medium
     - The reference model and the testbench were not yet patched.
     - Both are patched in ``eco/`` over ECO 1's bench patch, and the new tests are in the bench's list.
     - *ECO 2 bench*
   * - C9
     - low
     - The layout scripts, the routed layouts, the run record and the integration notes did not exist at the review, and were not reviewed.
     - Written and run; not read by the reviewer. The mapping changed after the review (C12), and its equivalence with the patched RTL rests on sign-off's ``equiv`` and ``rtl`` checks of the routed partition.
     - Sign-off ``equiv``, ``rtl`` and ``frozen`` of both levels
   * - C10
     - low
     - The new paths' timing was an ideal-clock estimate.
     - Timed on the routed partition: the worst path through a spare keeps 67.9 ps at the slow corner in the flow's timing (*ECO 2 of release 2.2*).
     - Sign-off ``slack`` of ``sink_pipe_eco2``
   * - C11
     - low
     - Under overload the merge may share the FIFO unevenly between pipes.
     - Meets the interface, which promises a round robin over complete slots; the interface now says so.
     - ``report_flood`` assumes no equal shares
   * - C12
     - low
     - Found after the review, in a trial sign-off run: with the open tie-high cell connected, the frozen check counted it as an added cell, and the top's freed tie-low cell as a removed one once left open, although neither moved.
     - The 1s come from spare inverters on the tie-low nets, way 2 and 3's AND from an ``AO22x1`` with its other inputs tied low, and the freed tie-low cell keeps its net.
     - Sign-off ``frozen`` and ``goals`` (``cells_added`` to ``cells_moved`` 0)

Review of ECO 3
---------------

ECO 3 (release 2.3) gates ``rpt_tvalid`` with the management reset synchronizer's output, so that the pin falls at the assertion of ``mgmt_rst_n`` rather than at the first ``mgmt_clk`` edge of the reset (*Plan of the INT sink digest engine*, section ECO 3). The RTL patch, the table of used spares and the routed netlist of the top were read against the requirements by a reader with no part in them, before the release's sign-off. The reader traced every output port of the top and every partition output at the top to the register that drives it and the reset that clears it, traced the spare's inputs in the routed netlist back to the valid register and to the synchronizer with its ``test_mode`` bypass, and compared release 2.2's and release 2.3's netlists instance by instance.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - D1
     - remark
     - Scope of the fault: is there another output that the interface holds low or idle in a reset of its domain, driven from a register cleared behind an asynchronously asserted reset? ``rpt_tdata`` has no rule in reset. A strip length that is already due when a core reset is asserted must still be given, so the strip registers must not be gated. ``pwr_off_ack`` is high in a core reset, and must rise only after the clamps have closed. The partition's outputs come from registers that the registered ``pipe_rst_n`` clears, and every consumer at the top is cleared at the same first core edge.
     - None needed: ``rpt_tvalid`` is the only such output.
     - The reader's trace of every port
   * - D2
     - weakness
     - The core reset reaches the strip registers as data at an edge asynchronous to its assertion, so at the first core edge of a reset ``stripK_valid`` and ``stripK_len`` may clear at different edges, or go metastable, and for one cycle a stale length can stand beside a low valid. The same holds for every register that a reset clears synchronously.
     - None in a metal-only change. It is listed with the open items.
     - Not covered: the testbench runs without delays
   * - D3
     - weakness
     - The interface did not say how soon ``pwr_off_ack`` rises after a core reset is asserted.
     - The port row now gives the fourth ``mgmt_clk`` edge, which the testbench already requires.
     - ``+test=core_reset``
   * - D4
     - remark
     - "The pipes are reset and clamped" in a core reset: the pipes are clamped and their clock stopped at the first core edge, and are reset in the power-up that follows.
     - The interface says so.
     - The interface
   * - D5
     - remark
     - The netlist change: the spare's ``A`` inputs are the valid register's true value and ``mgmt_reset_n`` (from ``u_mgmt_reset_sync``, not the FIFO's synchronizer, so that a core reset alone leaves ``rpt_tvalid`` alone), its ``B`` inputs stay tied low, and the pin is driven only through it. The egress's handshake still reads the register. In shift mode the reset is held high, so the pin follows the register as in release 2.2, and no flop or chain changes. Only the spare and the pin's first buffer differ between the two netlists.
     - None needed.
     - Sign-off ``rtl``, ``frozen`` and ``slack`` of ``int_sink_eco3``; the own scan check
   * - D6
     - weakness
     - The pin falls 0.24 to 0.61 ns after ``mgmt_rst_n`` falls, asynchronously to ``mgmt_clk``. A management edge within that window may still see the report offered, or see the pin change. The interface gave no figure, and the ``rpt_tvalid`` row did not allow a reset to withdraw a report.
     - The interface gives the bound and what a receiver may see, and the row allows the reset. The own check ``check-reset-delay-r23`` holds each corner's latest path to the bound.
     - ``check-reset-delay-r23`` and ``check-reset-delay-bad``; the window itself is not simulated, since the testbench runs without delays
   * - D7
     - remark
     - Comments: the patch's comment said the pin is low from the assertion, the plan's egress paragraph said both outputs come from registers, the table's citation named no document, and a short pulse on the pin is possible if the first edge falls in the window and the valid register goes metastable.
     - The comments and the plan are corrected. The pulse is listed with the window (D6).
     - The plan

