ECO 3 bench
===========

ECO 3 (release 2.3) holds ``rpt_tvalid`` low from the assertion of a management reset
(*Interface of the INT sink digest engine*, section "Clocks and resets"). The locked testbench
failed a high ``rpt_tvalid`` in a management reset only from the reset's second management edge,
so it passed release 2.2, whose pin stayed high up to the first. ``eco/eco3_testbench.patch``
restores the check and adds the case of the fault. ``make source-eco3`` applies it with ECO 1's and
ECO 2's patches and ECO 3's RTL patch to the copy in ``build/eco3/source``, which the ECO 3 design
simulates. The committed testbench and model are unchanged; the model needed no change.

The runs were made on the working tree at commit 9b53176 with the patch of commit 329853e.

The checks
----------

At every rising edge of ``mgmt_clk`` at which ``mgmt_rst_n`` is low, in every run, a high
``rpt_tvalid`` fails the run with the edge's number in the reset, from the first edge on. The
power-on reset is judged from its second edge, since from a random start the synchronizer's
model holds its output low only from the first edge. Every run counts its management resets,
those that fell while a report was offered (``rpt_tvalid`` high, ``rpt_tready`` low), and the
phases of ``mgmt_clk`` at which they fell, in ten bins of 125 ps, and prints the totals.

``+test=mgmt_reset`` gains ten trials after its 28 resets in traffic and before the reset sweeps.
Each configures nothing new: it uses the sweep port (latency enable, threshold 0), makes one
report with ``rpt_tready`` low, waits until the report is offered and held, and lowers
``mgmt_rst_n`` at a set phase after a management edge, for 20 ns with ``core_rst_n`` high. The
phases run from 3 to 1,247 ps in ten steps. Each trial requires the report to be offered at the
assertion, at least 16 management edges to be checked in the reset, the report never to leave,
and the pipe's next report to carry a drop count of 0, since a report that the egress holds is
emptied uncounted. The run fails if fewer than ten resets had the report offered or fewer than ten
phases were covered; two bad copies of the bench, one that left ``rpt_tready`` high and one with
every phase the same, each failed on that line.

Results
-------

Verilator, as sign-off runs it; Poppy gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench
     - ``mgmt_reset``
     - ``both_resets``
     - ``random +seed=7``
     - Other nine runs
   * - release 2.2
     - locked, with ECO 2's patch
     - pass
     - pass
     - pass
     - pass
   * - release 2.2
     - with ECO 3's patch
     - fail, 44 errors
     - fail, 8
     - fail, 1
     - pass
   * - ECO 3
     - with ECO 3's patch
     - pass
     - pass
     - pass
     - pass

Every failure on release 2.2 was "rpt_tvalid high at management edge 1 of the management reset",
in 26 of the 28 resets in traffic, all ten new trials and trials of the reset sweeps. On ECO 3 all
ten trials had the report offered, at ten of ten phases, and over the whole ``mgmt_reset`` run 27
of 143 management resets fell with a report offered, covering all ten phases. The run takes about
3.4 s in sign-off (3.1 s before the patch), and the twelve runs 15.5 s together, against 40 s a
run.

Sign-off on ``int_sink_eco3`` (``--only lock,design,bench``): bench 16 of 16. ``--only faults``:
5 of 5. ECO 3 undone (``tests/cases/eco3_tvalid_undone.patch``) fails ``mgmt_reset``,
``both_resets`` and ``random``; ECO 1's two faults fail ``mgmt_reset`` on a drop count;
ECO 2's flow-state fault fails ``config_power`` and its revision fault ``workload``.
``--only mutants``: pass, 30 of 30 and 18 of 20 control mutants killed; the mutant that holds the
new gate's output at 1 was killed. The two survivors are in the partition, outside the ECO, and
are equivalent: bit 6 of ``clear_set`` inverted (``flow_state``) clears all 256 sets in another
order in the same 256 cycles, and ``pipe_id_q[0]`` stuck at 1 in ``u_pipe3`` is the bit's value.

Not covered
-----------

- The bench has no delays, so it requires ``rpt_tvalid`` low at an edge that falls within 0.61 ns
  of the assertion, where the interface allows a receiver to see the pin still high or changing.
  The pin's fall after the assertion is bounded by the layout's timing (*ECO 3 of release 2.3*),
  not by simulation.
- The power-on reset's first management edge is not judged.
- The ten trials run in an idle design with one report. Offered reports in traffic are covered
  only where the draws put them (17 of the 28 resets in traffic of this run).
- A report that the egress holds is lost at a management reset and is not counted, as the
  interface specifies, so a collector cannot tell that it was lost.
