ECO 1 testbench
===============

ECO 1 takes either reset into the report FIFO's write side through a two-stage synchronizer on ``core_clk``. Counting the core edges from the first that sees the reset low as edge 1, the write side now empties at edge 4 and refuses every report from edge 4 on, and after the release it accepts reports from edge 6 (*Interface of the INT sink digest engine*, section "Clocks and resets"). Release 1.1 emptied at edge 1 and accepted from edge 4. Its testbench accepted a drop count of either 0 or 1 for a report written at the edge of emptying, which let a report be lost uncounted. The change to the testbench is the patch ``eco/eco1_fifo_sweep.patch`` on ``tb/int_sink_tb.sv``, which ``make source-eco1`` applies with the RTL patch to the copy in ``build/int_sink_eco1/source``. The package, the reference model and the RTL are unchanged by it.

What changed
------------

Two run settings give the write side's timing. Both are counted as above and default to the specification's values, so the sign-off runs use them:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Release 1.1
     - Meaning
   * - ``+fifo_empty_edge=E``
     - 4
     - 1
     - Core edge of a reset at which the write side empties
   * - ``+fifo_accept_edge=A``
     - 6
     - 4
     - First core edge after the release at which the write side accepts

A run fails at once if E is outside 1 to 16 or A outside 2 to 16.

In the FIFO trials a management reset alone now requires an exact drop count in the next report of the pipe. It must be 1 if the report was written at or after the emptying edge (edge E of the reset) and 0 if it was written before. The earlier rule accepted 0 or 1 when the write fell on the first edge in reset. Core resets and both resets still require 0.

The core targets of the sweep now start at max(2, E + 1) edges before the FIFO write, which is 5 at the defaults, and end 12 after it as before. Each reset run therefore has 29 FIFO trials (26 with E = 1). The coverage check requires every first edge in reset from max(1, E) before the write to 13 after it, so some trial must place the emptying edge one edge before the write, one on it and one after it. The management targets and their check are unchanged.

The release trials of ``+test=mgmt_reset`` place the FIFO write at every core edge from 3 before to A + 1 after the first core edge that sees ``mgmt_rst_n`` high (11 trials at the defaults, 9 with A = 4). A report written up to edge A − 2 must be dropped and counted, from edge A it must be delivered, and at edge A − 1 either outcome is correct, but never both and never neither.

The summary lines of both sweeps print E and A, and the FIFO sweep also prints how many trials had the write side emptied on the FIFO write.

Results
-------

The runs on the patched RTL used the copy from ``make source-eco1``. The runs on the release 1.1 RTL were made directly in the simulator (the ``simulate_rtl`` recipe of ``tools/tools.mk``, with four threads and ``+period_ns=0.941``), on a file list of the kit cell models of ``tb/kit_cells_sim.sv``, the three macro models, the files of ``design.json`` from ``rtl/`` in order, ``model/int_sink_model.sv`` and the patched testbench. The same lists with the release testbench gave the "before" rows.

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench
     - ``+test=mgmt_reset``
     - ``+test=core_reset``
     - ``+test=both_resets``
   * - release 1.1
     - release 1.1
     - pass
     - pass
     - pass
   * - ECO 1
     - release 1.1
     - fail, 5 errors
     - pass
     - pass
   * - ECO 1
     - patched, defaults
     - pass
     - pass
     - pass
   * - release 1.1
     - patched, defaults
     - fail, 5 errors
     - pass
     - pass
   * - release 1.1
     - patched, E = 1 and A = 4
     - fail, 1 error
     - pass
     - pass
   * - ECO 1
     - patched, E = 1 and A = 4
     - fail, 6 errors
     - not run
     - not run

On the ECO 1 RTL with its defaults, ``+test=mgmt_reset`` printed::

   management reset swept over the FIFO pointer crossings: 29 trials, at every core edge from 5 before the FIFO write to 12 after it and at every management edge from 3 before the write pointer's first synchronizer stage to 7 after it; the write side emptied at core edge 4 of the reset and on the FIFO write in 1, the report was delivered in 0 and its loss counted in 2
   management reset release swept over the FIFO write: 11 trials, the write side open from core edge 6 after the reset, the report delivered in 3 and counted as dropped in 8

The two counted losses are the trials whose write side emptied one edge before the write and on it. The core and both-reset runs printed 29 trials with the report delivered in 14 and in 7, and the loss counted in none.

On the release 1.1 RTL with the defaults, ``+test=mgmt_reset`` failed on four writes at edge 2 or 3 of the reset, which release 1.1 counts, and on one write at edge 4 after the release, which it delivers::

   ERROR at 5537.314 ns, core cycle 5884: drop count 1 for a FIFO write in cycle 5783, 0 expected, since the reset from core edge 5781 empties the write side at core edge 5784
   ERROR at 29168.647 ns, core cycle 30997: report written in cycle 30921, the management reset's release seen at core edge 30918 and the write side open from core edge 30923: delivered 1, drop count 0
   BENCH FAIL: 5 errors

With the settings of release 1.1 (``+fifo_empty_edge=1 +fifo_accept_edge=4``) the same RTL failed only at the emptying edge, where it loses the report uncounted::

   ERROR at 4832.505 ns, core cycle 5135: drop count 0 for a FIFO write in cycle 5031, 1 expected, since the reset from core edge 5031 empties the write side at core edge 5031
   management reset swept over the FIFO pointer crossings: 26 trials, at every core edge from 2 before the FIFO write to 12 after it and at every management edge from 3 before the write pointer's first synchronizer stage to 7 after it; the write side emptied at core edge 1 of the reset and on the FIFO write in 1, the report was delivered in 0 and its loss counted in 3
   management reset release swept over the FIFO write: 9 trials, the write side open from core edge 4 after the reset, the report delivered in 3 and counted as dropped in 6
   BENCH FAIL: 1 errors

The release 1.1 testbench on the ECO 1 RTL failed three drop counts (0 where it required 1, for writes one or two edges after the first edge in reset) and two release trials. Its FIFO sweep never placed the emptying edge at or before a write, and its loss was counted in none of the 26 trials.

Two checks were seen to fail on bad inputs in the build folder. A copy of the patched testbench with the core targets left at 2 before the write failed with ``management reset sweep left out core edge -4 after the FIFO write`` and ``... core edge -3 ...``. ``+fifo_empty_edge=0`` failed the run at time 0.

The whole testbench ran on the ECO 1 RTL by ``signoff run signoff/int_sink_eco1.toml --only design,bench --out FOLDER -j 4``. It gave SIGNOFF PARTIAL with design (14 of 14) and bench (16 of 16 items, all twelve runs) passed. The same command on ``signoff/int_sink.toml`` gave the release figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles, release 1.1
     - Core cycles, ECO 1
   * - ``+test=core_reset``
     - 68,986
     - 72,157
   * - ``+test=mgmt_reset``
     - 47,658
     - 51,550
   * - ``+test=both_resets``
     - 65,178
     - 68,449
   * - the other nine runs
     - 36,535
     - 36,535
   * - simulation time of the twelve runs (``rtl_simulation_s``)
     - 8.19 s
     - 7.65 s

The simulation time is the sum of the CPU times that the Verilator build reports for the runs. It is not steady on a busy machine, and the release's ``+test=core_reset`` took more of it (2.41 s against 2.24 s) for fewer cycles. The twelve runs stay far below the 40 s allowed. The bench group took 276 s of wall time, of which about 270 s was the Verilator build.

On the ECO's netlists
---------------------

Sign-off's gate-level simulation ran the patched testbench's twelve runs on the ECO's synthesized netlist (``build/int_sink_eco1/1_synth.v``) and on its final netlist, each from three random starts and from all ones, in *int_sink_eco1 sign-off 1*. All 24 items passed, among them::

    synth/test=mgmt_reset pass passes from seed1, seed2, seed3, ones
    final/test=mgmt_reset pass passes from seed1, seed2, seed3, ones

The same run's fault check planted the release 1.1 write side and a synchronizer of one stage in copies of the patched RTL, and the testbench failed on both (``test=mgmt_reset``, 5 and 2 errors).

Findings and what was not run
-----------------------------

With a core reset, alone or with the management reset, the drop count is 0 whatever the write side's timing, because the merge's counts restart. Only ``+test=mgmt_reset`` tells the two timings apart, and the other two reset runs pass on both RTLs.

*Plan of the INT sink digest engine*, sections "Reset sweeps" and "Verification", gave the core targets as *W* − 2 to *W* + 12 and 26 FIFO trials in each reset run when these runs were made. It now gives *W* − 5 and 29 trials, as the testbench runs them.

The testbench requires a drop count of 0 for a write before the emptying edge. The interface also allows 1 there, where the write side has seen the cleared read pointer and takes the FIFO for full (finding E5 of *Design review of the INT sink digest engine*). None of these runs met that case.

A probe of the ECO's logic survives the testbench. With the write side's pointers cleared by the synchronizer's output instead of ``write_open``, the write side empties at edge 3 while ``write_ready`` is still high there, so a report written at that edge is taken and emptied at once, the loss of release 1.1 moved by two edges. ``+test=mgmt_reset`` passed on that copy with the same sweep lines as above. At the pins it cannot be told apart from a report taken at edge 3 and emptied at edge 4, which the interface allows, so no test at the pins can catch it (finding E2 of *Design review of the INT sink digest engine*). It is listed here and not answered.

Not run here: coverage, mutants, gate-level simulation and the whole sign-off, which the sign-off runs of ``int_sink_eco1`` make. The partition's testbench configuration (``u_pipe0`` as the design under test) was not run with the patch, and neither were the random starts, the bad inputs of ``tests/cases`` or the nine runs other than the reset runs on the release 1.1 RTL. The release 1.1 RTL was run only in the simulator, not in the Verilator build of sign-off.
