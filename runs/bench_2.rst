Reset sweeps of the testbench
=============================

The reset runs of the testbench now place each reset, and both together, against every cycle of the transfers between the two clocks. They also hold every reset for exactly its minimum length. The requirement each run covers is listed in the plan, section "Verification", which also gives the rules that the sweeps check. No run was added, since the design description allows twelve and lists twelve. The sweeps extend ``+test=core_reset``, ``+test=mgmt_reset`` and ``+test=both_resets``, at both levels. The RTL and the reference model are unchanged.

What changed
------------

Every reset pulse is now held for exactly 20.0 ns, 16 periods of ``mgmt_clk``. The pulses used to end one or two core cycles after the 16th edge of each clock, and the 49 pulses of the three reset runs lasted from 19.449 to 21.565 ns, some of them less than the minimum. The power-on reset of every run now holds both resets until just after the 16th rising edge of ``mgmt_clk`` and releases them together. It used to hold them for 20 edges and release the core side first.

Each of the three reset runs ends with the same sweeps, run with its own reset:

- 26 FIFO trials. In each, one report crosses the report FIFO in an idle design, and the reset comes 3 ps after one edge, either a core edge from 2 before the FIFO write to 12 after it or a management edge from 3 before the write pointer's first synchronizer stage to 7 after it. The testbench finds the cycle of the FIFO write from the timestamp of a calibration report, and fails if any core edge from 1 before the write to 13 after, or any management edge from 1 before the first synchronizer stage to 5 after, was not the first edge in reset of some trial. After each trial the FIFO is filled with ``rpt_tready`` low and must hold exactly 130 reports, its 128 entries and the egress's two.
- In ``+test=mgmt_reset`` only, 9 release trials that place the FIFO write at every core edge from 3 before to 5 after the first core edge that sees ``mgmt_rst_n`` high.
- Four power-offs and four power-ups without a reset, as references, then 62 to 66 handshake trials with the reset at every edge of both clocks around the request's synchronizer and around the acknowledge's, in power-offs and power-ups.
- Two trials in which ``pwr_off_req`` changes in the first management cycle after the reset ends.

Two checks that apply in every run were changed. ``pwr_off_ack`` must now be high from the fourth management edge of a core reset. A fall of ``pwr_off_ack`` that was already in the acknowledge synchronizer is now accepted in the first three management edges of a core reset. The plan states that the handshake synchronizers are not reset and carry the true level within two edges. With the old check the unchanged RTL failed the handshake sweep on such falls, in 5 trials of ``+test=core_reset`` and 6 of ``+test=both_resets``, each also reported as a rise of ``pwr_off_ack`` with no power-off requested.

Results
-------

``signoff run signoff/int_sink.toml --only design,bench --out build/h_bench/so_top -j 4`` gave SIGNOFF PARTIAL with design and bench passed (16 of 16 bench items) in 175 s of wall time. ``signoff run signoff/sink_pipe.toml --only design,bench --out build/h_bench/so_pipe -j 4``, with ``u_pipe0`` as the design under test, gave SIGNOFF PARTIAL with design and bench passed (15 of 15 bench items, all four pipes tested through the top) in 204 s. The RTL simulation time of the twelve runs rose from 2.7 s to 6.6 s (``rtl_simulation_s`` of the top's report):

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles before
     - Wall time before (s)
     - Core cycles after
     - Wall time after (s)
   * - ``+test=core_reset``
     - 8,825
     - 0.42
     - 68,986
     - 1.84
   * - ``+test=mgmt_reset``
     - 4,209
     - 0.23
     - 47,658
     - 1.64
   * - ``+test=both_resets``
     - 4,869
     - 0.30
     - 65,178
     - 1.47
   * - the other nine runs together
     - 37,907
     - 1.74
     - 36,535
     - 1.61

The before figures come from the top's whole sign-off run recorded in *int_sink sign-off 2*, on the committed testbench, and the after figures from the top's run above. The nine other runs changed only through the shorter power-on reset and the random draws that it moves. Lines printed by ``+test=core_reset``:

::

   a report enters the FIFO 18 core cycles after its start beat
   core reset swept over the FIFO pointer crossings: 26 trials, ...; the report was delivered in 14 and its loss counted in 0
   pwr_off_ack seen 18 to 19 core cycles (15 to 15 management edges) after a power-off request, 279 to 280 (211 to 212) after a power-up request
   core reset swept over the power handshake: 32 trials in power-offs and 33 in power-ups, ...

In ``+test=mgmt_reset`` the report was delivered in none of the 26 FIFO trials, as ``rpt_tready`` is low through them, and its loss was counted in 3. In the release trials it was delivered in 3 and counted as dropped in 6. In ``+test=both_resets`` it was delivered in 7 of 26.

Random start
------------

The sign-off runs start the RTL from zeros. ``+test=both_resets`` was also run on the RTL in the simulator's two-state mode with every register and memory of ``int_sink`` drawn at random, with 20 draws and with all zeros and all ones, and every run with 3 draws. All passed. A probe of the internal state at 0.1 ns confirmed that the FIFO pointers, their synchronizer stages, the sequencer's state (an unused code among them) and the pipes' ready flags start at random values.

Bad inputs
----------

Each new check was seen to fail on one of the bad inputs in ``tests/cases``, applied to a copy of the RTL or the testbench in the build folder. The committed testbench was also run on every RTL copy. Three faults pass all twelve of its runs and are found only by the sweeps:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure of the new testbench
     - Committed testbench
   * - ``reset_fifo_ready_during_reset.patch``: the FIFO takes writes while its write side is in reset
     - ``+test=mgmt_reset``: drop count 0 after a reset from core edge 4272, 1 to 1 expected for a FIFO write in cycle 4273
     - passes all runs
   * - ``reset_fifo_full_early.patch``: the FIFO is full at 127 entries
     - all three reset runs: 129 reports held with rpt_tready low after a reset, the FIFO and the egress hold 130
     - passes all runs, since ``+test=fifo_full`` accepts 128 to 131
   * - ``reset_report_path_ignores_mgmt_reset.patch``: the management reset reaches neither the FIFO nor the egress
     - ``+test=mgmt_reset``: report delivered after the management reset emptied the FIFO and the egress (26 trials), and delivered though the reset came before its FIFO write (4)
     - fails ``+test=mgmt_reset``: rpt_tvalid high during the management reset
   * - ``reset_fifo_write_side_ignores_mgmt_reset.patch``: the management reset misses the FIFO's write side
     - ``+test=mgmt_reset``: unexpected report, and in the sweep both delivery rules and the drop count rule
     - fails ``+test=mgmt_reset`` and ``+test=random +seed=7``: unexpected report
   * - ``reset_egress_cleared_by_core_reset.patch``: a core reset also clears the egress
     - ``+test=core_reset``: report offered before the core reset and not kept by the egress (9 trials)
     - fails ``+test=core_reset``: report withdrawn before rpt_tready took it
   * - ``reset_ack_held_in_core_reset.patch``: a core reset leaves the acknowledge state as it was
     - pwr_off_ack low 4 management edges into the core reset
     - fails at the end of the first core reset
   * - ``reset_ack_sync_three_stages.patch``: a third stage in the acknowledge synchronizer
     - pwr_off_ack low 4 management edges into the core reset, and a fall of pwr_off_ack later than the third edge of a core reset
     - passes all runs
   * - ``reset_request_reset_by_mgmt.patch``: the request's management register is reset by ``mgmt_rst_n``
     - ``+test=mgmt_reset``: pwr_off_ack rose 32 management edges after the request under a management reset, 15 to 15 without one
     - fails ``+test=config_power``
   * - ``reset_bench_mgmt_targets_from_core_edge.patch``: the management targets counted from a core edge, as first written
     - ``+test=core_reset``: core reset sweep left out management edge 3 after the first synchronizer stage
     -
   * - ``reset_bench_calibration_off_by_one.patch``: the first calibration taken one cycle late
     - a report entered the FIFO 18 cycles after its start beat, 19 before, so the sweep cannot place its resets
     -
   * - ``reset_bench_settle_on_wrong_level.patch``: the settle check waits for the wrong level
     - pwr_off_ack did not settle high after a request that rose as the reset ended within 4000 core cycles
     -
   * - ``reset_bench_sweep_port_disabled.patch``: the sweep port configured without its latency enable
     - the calibration report never arrived
     -

The bad inputs were run in the simulator, and the first one also in the Verilator build that sign-off uses, with the same messages. The management targets as first written did miss the read edge of the FIFO crossing at some clock phases, and the coverage check found it. They are now counted from the first synchronizer stage.

The acknowledge window of the handshake sweep is placed from the references. A probe of the synchronizers' internal signals, in a build folder and outside the testbench, showed where each trial's first edges in reset fell. Relative to the sequencer's acknowledge edge they fell on every core edge from 4 before it to 5 after it, and relative to the first synchronizer stage on every management edge from 4 before it to 4 after it, in all three runs and in both directions. The request window covered every core edge from 2 before the first synchronizer stage to 5 after it, and every management edge from 1 before the request register to 4 after it.

Findings and what was not run
-----------------------------

The RTL passed every sweep, and no RTL fault was found. Three outcomes at the edge of a reset are not stated in *Interface of the INT sink digest engine*. The testbench accepts each as the RTL gives it:

- A report that the merge writes at the first core edge of the FIFO's write-side reset is emptied with the FIFO and not counted. One edge earlier it is dropped and counted. The interface says that reports reaching the FIFO while it is held empty are counted, and that every lost report is counted once, but not which side of that edge the write belongs to.
- After a management reset the FIFO's write side drops and counts reports up to the second core edge that sees ``mgmt_rst_n`` high, and writes them from the fourth. At the third edge the testbench accepts either.
- ``pwr_off_ack`` can fall in the first management edges of a core reset when a power-up had just ended, and then rises again. The interface says only that the acknowledge is high after a core reset.

Because the shorter resets change the stimulus of every run, coverage was run again at both levels (``--only coverage``, 218 s and 195 s). It did not change:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``int_sink``
     - 99.734 %, 749 of 751
     - 98.479 %, 259 of 263
   * - ``sink_pipe``
     - 100 %, 401 of 401
     - 99.206 %, 125 of 126

Mutants, gate-level simulation and the whole sign-off were not run. The sweeps add about 4 s of RTL simulation to the twelve runs, which mutants and gate-level simulation repeat many times. The random start was tested only outside CI, as described above.
