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

Run 5: whole run with every bench run
-------------------------------------

After the partition's design file was given all twelve bench runs, the whole run by
``signoff run signoff/sink_pipe.toml -j 4 --record`` (25 minutes at four threads) passed, on
commit c7d9a8a's RTL and the layout of run 4. It wrote the main figures to ``runs/signoff.csv``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  parasitics   3 of 3 items passed, 371 s
    PASS  electrical   13 of 13 items passed, 371 s
    PASS  slack        36 of 36 items passed, 372 s
    PASS  corners      11 of 11 items passed, 372 s
    PASS  crossings    2 of 2 items passed, 681 s
    PASS  macros       7 of 7 items passed, 708 s
    PASS  rtl          7 of 7 items passed, 765 s
    PASS  coverage     3 of 3 items passed, 772 s
    PASS  power        3 of 3 items passed, 879 s
    PASS  routing      6 of 6 items passed, 958 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  bench        15 of 15 items passed, 1102 s
    PASS  exceptions   3 of 3 items passed, 1175 s
    PASS  clocks       10 of 10 items passed, 1176 s
    PASS  constrained  19 of 19 items passed, 1176 s
    PASS  sdc          20 of 20 items passed, 1176 s
    PASS  gatesim      24 of 24 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 1512 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_mpps_per_pipe=524.2 bench_workload_start_ns=334.5 bench_workload_end_ns=3155.6 bench_cycles=3739 synth_cells=28580 die_area_um2=18642 core_area_um2=18025 cell_area_um2=6434.1 wire_length_um=2.4302e+05 power_mw=32.758 period_ns=0.941 setup_slack_ns=0.028154 hold_slack_ns=0.010313 timed_endpoints=53451 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS sink_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
