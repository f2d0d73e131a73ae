sink_pipe sign-off 1 to 4
=========================

Whole sign-off runs of the routed partition, by ``make signoff-sink_pipe`` (13 to 16 minutes on
the shared machine, 20 minutes when held to six cores), after a timing run with
``--only slack,electrical,clocks`` (10 minutes). The partition is tested through the top's testbench, as ``int_sink_tb.dut.u_pipe0`` to
``u_pipe3``.

Run 1: names in the netlist
---------------------------

Every check that reads the final netlist stopped at the first run::

    ERROR rtl          0 of 1 items passed, 10 s
        error run: yosys exited with 1: .../layout/final.v:55121: ERROR: Cannot add cell
        `\scan_en_tree_0_0' because a signal with the same name was already created

The stitching script had given each buffer of the scan enable tree and the net it drives the same
name, which Verilog does not allow. The parasitics check failed on the same 828 nets. The buffers
are now ``scan_en_buffer_LEVEL_INDEX`` and their nets ``scan_en_LEVEL_INDEX``. Run 2 then passed
every check but the mutants, the record and the drop (see ``sink_pipe_route_1.rst``, run 4).

Run 3
-----

On the layout with straps at a 2.7 um pitch::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 38 of the die's 190 windows; --seed draws others
            note: 26536 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 60 % (at least 85), 18 of 30 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sink_pipe: run once with --record, and commit it
    SIGNOFF FAIL sink_pipe (not signed off): 26 passed; failed: mutants, record

Both failures stand in ``signoff/pending``. Run 4, on the same DEF with the list in place and
held to six cores, gave the same figures and the verdict::

    SIGNOFF OPEN sink_pipe (not signed off): 26 passed; open: mutants, record

The mutants rest on the testbench, whose survivors lie in ``flow_state``, ``stack_extract``,
``thr_shadow`` and the partition's reset register. The record needs a row in ``runs/signoff.csv``, which a run
with ``--record`` writes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, runs 3 and 4)
     - func
     - shift
   * - Setup slack, SS, TT, FF (ps)
     - +28.2, +154.9, +220.6
     - +4,675, +4,779, +4,832
   * - Hold slack, SS, TT, FF (ps)
     - +34.3, +21.6, +10.3
     - +34.3, +21.6, +10.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency, skew, port skew (SS)
     - 295 ps, 20.9 ps, 13.0 ps
   * - Clock slew at the registers (TT)
     - 26.5 ps
   * - Cells (fill, decaps, taps and banks aside), cell area
     - 36,517, 6,434.1 um2
   * - Utilization (cells, taps and banks over the core)
     - 51.65%
   * - Wire length, router violations
     - 243,020 um, 0 violations
   * - Power at the workload, of which the banks
     - 32.76 mW, 13.13 mW
   * - Static drop, worst net
     - 0.179% (1.25 mV)
   * - Workload throughput
     - 524.2 Mpps a pipe

Not judged by these runs: antennas (the kit states no rules, so the check is N/A), DRC outside
the 38 windows drawn, the banks' own layout (they have none, and sign-off takes them as black
boxes), timing of the banks beyond their typical-only view (paths through them are estimates
with a 10% derate), and the scan chains' shift behaviour, which no simulation has tried yet.
