ECO 2 bench
===========

ECO 2 (release 2.2) changes two rules of *Interface of the INT sink digest engine*. A flow-state
lookup that misses on a port with path enable makes a report with the path-change bit set and the
old signature and old baseline zero (section "Flow state"), and bits 255 to 248 of every report
carry the report format revision, 1 from this release on (section "Reports"). The testbench and
the reference model follow them through two patches, ``eco/eco2_model.patch`` on
``model/int_sink_model.sv`` and ``eco/eco2_testbench.patch`` on the package and the testbench as
ECO 1's patch leaves them. ``make source-eco2`` applies them with the RTL patches to the copy in
``build/eco2/source``, which both ECO 2 designs simulate. The committed model and testbench are
unchanged.

The runs were made on the working tree on top of commit a148423, with the RTL patches of commit
0fa8532.

Model and scoreboard
--------------------

The model makes a report on every miss of a port with path enable, with the old fields zero as on
every miss, and puts revision 1 in every report. The scoreboard also checks bits 255 to 248 of every
report that reaches ``rpt_tdata``, in every run, before it matches the report, so a report that
the model did not expect or that was left over from a reset is checked too.

The interface lets a header whose start beat is less than 24 cycles after a configuration packet,
or earlier, use the old or the new entry of its port. The bench used to refuse such traffic as a
stimulus fault, and refused any write to a port within 64 cycles after a header of that port. It
now keeps every entry that a header may use: the one settled at its start beat, and those of
writes from 23 cycles before the start beat to 64 cycles after it. The table is updated alike for
every entry, and the expected report takes the form of each. A report is optional when one of the
entries makes none, and a header that was admitted before the write and made no report gains an
optional one in its place in the queue. A report's drop count still fixes its place: it must stand
as many places down its pipe's queue as its drop count, not counting optional reports ahead of it,
which may not have been made. A header that starts more than 64 cycles before a write is taken to
use the old entry.

Tests
-----

Sign-off allows twelve runs of a bench, and the twelve runs of release 2.1 stand, so the new tests
are parts of those runs. The design descriptions keep their twelve entries unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - What it checks
   * - ``+test=flows``
     - new flows
     - On every pipe a new flow on a port with path enable alone reports once, with the path-change
       bit and both old fields zero. Its next headers with the same path do not report, also on
       another port with path enable, and a new path reports with the old fields of the header
       before. A new flow on a port with latency enable alone (under the threshold) and on a port
       with no enable makes no report, and a later header of that flow on a port with path enable
       hits and does not report.
   * - ``+test=flows``
     - full set
     - Four flows fill a set without reports, a fifth flow reports as new in the way that its
       victim bits name, the evicted flow returns and reports as new in the way of its own victim
       bits, the flow evicted by it reports as new on its return, and the flows that kept their ways
       do not report.
   * - ``+test=flows``
     - back to back
     - Two headers of one new flow with 0, 1, 2 and 3 idle cycles between them: one report. The same
       with a new path in the second header: two reports, the second with the first header's
       signature and sum as old fields. Two new flows of one set in a row and the first again: one
       report for each new flow, none for the third header.
   * - ``+test=flows``
     - over the threshold
     - A new flow over the threshold of a port with both enables makes one report with both bits
       set, and its next header in the following cycle a latency report with the old fields of the
       first. A new flow at the threshold reports a path change alone, and a new flow over the
       threshold of a port without path enable a latency report alone.
   * - ``+test=config_power``
     - path enable in flight
     - A configuration packet sets or clears the path enable of a port while headers of new flows
       on it start in every cycle from 32 before its start beat to 39 after (even cycles in two
       rounds, odd in two more, each stream at one header in eight cycles). Headers from 24 cycles
       after it must use the new value, earlier ones may use either, and on each pipe the headers
       in start order must switch to the new value once.
   * - ``+test=power``
     - after a power-up
     - The flows of 64 sets, installed before a power cycle, report once each as new flows on a
       port with path enable alone, with the same path, and not on their second header.
   * - ``+test=core_reset``
     - after a core reset
     - The same after a core reset.
   * - ``+test=fifo_full``
     - flood
     - 600 new flows on each pipe at the digest rate (eight-hop headers back to back), every one
       reporting, in two rounds, with ``rpt_tready`` always high and then mostly low (high in
       about 15% of the management cycles). For each pipe the reports made, 600 and the flush header's, must equal
       those delivered and those counted as lost, some must be lost, and in the first round the
       reports passed must be one in seven cycles of the flood. Every flow is installed, whether
       or not its report passed: a sample of them does not report again.
   * - every run
     - revision
     - Bits 255 to 248 are 1 in every report.

The other runs, ``+test=random`` among them, check the new rules through the model wherever their
ports have path enable. The workload's ports have none, and its reports are release 2.1's.

The checks were seen to fail on bad inputs, in copies of the testbench run in the simulator: a
model without the miss rule on the RTL without it (every check of a single header's reports,
``+test=flows``, ``+test=power``, ``+test=core_reset`` and ``+test=config_power``), no drop counts
added up (the flood's closing check), a report rate of one in five cycles (the flood's rate check),
the switch test inverted (the in-flight order check), and no entry but the settled one for headers
near a write (``+test=config_power``, with a report of a header that started before the write and
used the new value).

Results
-------

The runs below were made in the simulator on copies of the RTL, with the twelve runs of each bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench
     - Runs failed
   * - release 2.1 with ECO 1
     - release 2.1 with ECO 1
     - none
   * - ECO 2
     - release 2.1 with ECO 1
     - 12 (every report has revision 1, and new flows report)
   * - release 2.1 with ECO 1
     - ECO 2
     - 12
   * - ECO 2
     - ECO 2
     - none
   * - ECO 2, flow-state change undone
     - ECO 2
     - 11 (``+test=workload`` passes)
   * - ECO 2, revision left at zero
     - ECO 2
     - 12

Sign-off's checks on the patched copy gave:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``signoff run signoff/int_sink_eco2.toml --only lock,design,bench -j 4``
     - SIGNOFF PARTIAL: lock (2 of 2), design (14 of 14) and bench (16 of 16) passed
     - 322 s
   * - ``signoff run signoff/sink_pipe_eco2.toml --only lock,design,bench -j 4``
     - SIGNOFF PARTIAL: lock (2 of 2), design (14 of 14) and bench (15 of 15) passed
     - 332 s
   * - ``signoff run signoff/int_sink_eco2.toml --only faults -j 4``
     - SIGNOFF FAIL: faults 2 of 4 passed (see Faults)
     - 789 s
   * - ``signoff run signoff/sink_pipe_eco2.toml --only faults -j 4``
     - SIGNOFF PARTIAL: faults 2 of 2 passed
     - 715 s
   * - ``signoff run signoff/int_sink_eco2.toml --only mutants -j 3``
     - SIGNOFF PARTIAL: mutants passed, 30 of 30 caught (one set aside), control 18 of 20
     - 879 s
   * - ``signoff run signoff/sink_pipe_eco2.toml --only mutants -j 4``
     - SIGNOFF PARTIAL: mutants passed, 28 of 30 caught (one set aside), control 20 of 20 (three
       others proved equivalent)
     - 476 s

The last change to the testbench patch, the flood's check of the rate at which a pipe passes
reports, came after these runs. The final patches went through the design and bench checks of both
configurations on a second patched copy (``build/h_src``): design and bench passed at both levels,
in 413 s at the top and 442 s at the partition, with the same figures. The simulation time of the
twelve runs (``rtl_simulation_s``) was then 8.98 s at the top and 9.35 s at the partition, against
7.65 s for ECO 1's bench and far below the 40 s allowed. Most of the bench check's time is the
Verilator build. The runs printed, among others::

   new flows: one report each on ports with path enable, with the old fields zero, none elsewhere, also in a full set, back to back and over the threshold
   path enable set by a configuration packet: of the 28 new flows started in even cycles from 32 before it to 23 after, 12 used the new value, the first of them at offset 0
   path enable set by a configuration packet: of the 28 new flows started in odd cycles from 32 before it to 23 after, 13 used the new value, the first of them at offset -1
   after a power-up: the first header of each of 64 flows a pipe reported as a new flow, the second did not
   after a core reset: the first header of each of 64 flows a pipe reported as a new flow, the second did not
   flood 0 on pipe 0: 600 new flows, 601 reports made with the flush header's, 176 delivered and 425 lost and counted
   flood 1 on pipe 0: 600 new flows, 601 reports made with the flush header's, 51 delivered and 550 lost and counted

In the first round of the flood every pipe passed 176 of its 601 reports, one in seven cycles, and
lost 71% as the interface states. In the second round the pipes passed as many to the merge, but
only 51 to 79 of each pipe's reports were delivered, so the rest were dropped at the merge with the
FIFO full. Both kinds of loss were counted exactly once in every report's drop count.

Faults
------

Both new faults are listed in ``signoff/int_sink_eco2.toml`` and ``signoff/sink_pipe_eco2.toml``.
``tests/cases/eco2_new_flow_undone.patch`` restores release 2.1's path-change term in the copy's
``flow_state.sv``, and the bench failed in 11 runs at each level (``+test=workload`` passes).
``tests/cases/eco2_revision_undone.patch`` leaves bits 255 to 248 at zero in the copy's
``rpt_merge.sv``, and the bench failed in all twelve runs at each level::

   fail run/test=zero_hop: BENCH FAIL: 19 errors, after: ERROR at 343.943 ns, core cycle 366: report mismatch with drop count 0, 7 reports expected from pipe 2
   fail run/test=workload: BENCH FAIL: 3473 errors, after: ERROR at 353.569 ns, core cycle 376: report format revision 0 from pipe 1, 1 expected

The top's fault check failed on its two ECO 1 faults, which patch ``build/int_sink_eco1/source``,
the copy that ECO 1's design simulates. ECO 2's design reads ``build/eco2/source``, so the bench
saw no fault and passed (``no item of bench went from pass to fail``). The same patches with their
paths changed to ``build/eco2/source`` made ``+test=mgmt_reset`` fail with 5 and 2 errors in the
simulator.

Mutants
-------

No mutant of either draw fell on ECO 2's lines. Nine hand-made changes of those lines were run in
the simulator, and the bench caught each:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs failed
   * - miss term inverted (a hit reports instead of a miss)
     - 11
   * - miss term and hit term joined by AND
     - 11
   * - miss reports without path enable
     - 12
   * - a hit in way 3 taken for a miss
     - 3 (``flows``, ``fifo_full``, ``random``)
   * - a miss in a full set makes no report
     - 2 (``flows``, ``fifo_full``)
   * - only a hit in way 0 counts as a hit
     - 10
   * - revision 3, revision 0x81, revision 1 on pipe 0 alone
     - 12 each

The survivors, none in ECO 2's logic:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason it is not caught
   * - partition
     - ``sink_pipe.sv:78``, reset of ``rpt_credit_q`` lost
     - The register follows its input while the pipe's reset is held for 16 clocked cycles, and
       the merge sends no credit then, since the sequencer resets the pipes only when the merge
       holds nothing of theirs. It is cleared without its reset.
   * - partition
     - ``rpt_out.sv:18``, the overrun count no longer saturates
     - It differs only after 65,535 headers of one pipe not digested between two reports, which no
       run of this length reaches.
   * - top
     - ``flow_state.sv:73`` in ``u_pipe3``, bit 6 of the clear counter's next value inverted
     - The table clear visits the 256 sets in another order (64, 1, 66, 3 and so on) and still ends
       at set 255 after 256 cycles, so every set is cleared and ``ready`` rises in the same cycle.
   * - top
     - ``sink_pipe.sv:93`` in ``u_pipe3``, bit 0 of the registered pipe number stuck at 1
     - Pipe 3's number is 3, and the merge writes the pipe field of every report itself.

Findings and what was not run
-----------------------------

The new tests run inside release 2.1's runs, since sign-off allows twelve and all twelve are used.
In the simulator ``+test=flows`` grew from 2,692 to 4,580 core cycles, ``+test=fifo_full`` from
3,539 to 7,443, ``+test=power`` from 8,329 to 9,774 and ``+test=config_power`` from 10,166 to
11,294.

The interface does not bound how early a header may start before a configuration packet and still
use its entry ("an earlier one may use either"). The bench takes 64 cycles. In the runs, headers
that started one cycle before the packet already used the new value, and every header from 32 to 2
cycles before it used the old.

The top's fault check failed on the ECO 1 faults, as above. The configuration now names copies of
them aimed at ``build/eco2/source`` (``tests/cases/eco2_eco1_*.patch``), which sign-off's fault
check of the whole run judges (*make signoff 8*).

No run has a path whose CRC-32 is zero, so a path change away from such a stored path, which the
revision's rule reads as a new flow only with a zero old baseline (design review, C4), is not
tested.

Not run here: coverage, gate-level simulation and the whole sign-off, other seeds of
``+test=random`` and the design's random start states.
