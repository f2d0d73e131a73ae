make signoff 4: clean checkout of db6c5d2, release 1.1
======================================================

``make signoff`` ran on a fresh clone of commit db6c5d2 beside the project, with an empty build
folder and an empty home, from 21:03 to 22:47 UTC (1 h 43 min of wall time, six threads for the
partition's layout steps and its sign-off run, four for the top's and for each release run). The
release runs of both levels ran beside it, so the wall time is longer than that of a run alone.
Commit db6c5d2 carries the launching clock gate flow of *int_sink clock tree 4* (commit 2da0966)
and the top's row of ``runs/signoff.csv`` from a ``--record`` run of that flow. Before it, a clean
clone of 2da0966 had rebuilt both levels byte for byte the same as trial c18 of that record (the
same ``6_final.def`` at both levels), and its partition's whole sign-off and the top's ``--record``
run gave SIGNOFF PASS.

Verdicts::

    SIGNOFF PASS sink_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS int_sink: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - sink_pipe
     - int_sink, make signoff 3 (fd757bc)
     - int_sink, make signoff 4 (db6c5d2)
   * - Setup slack, SS (ps)
     - +73.8
     - +58.2
     - +41.1
   * - Hold slack, FF (ps)
     - +11.2
     - +9.9
     - +11.5
   * - Static IR drop
     - VDD 0.235%, VSS 0.214%
     - VDD 1.41%, VDD_SW 1.15%, VSS 1.62%
     - VDD 1.41%, VDD_SW 1.15%, VSS 1.62%
   * - Cell area (um2)
     - 6,279.6
     - 4,250.3
     - 4,402.7
   * - Wire length (um)
     - 241,340
     - 449,860
     - 457,570
   * - Power (mW)
     - 32.8
     - 167.4
     - 167.2
   * - Die area (um2)
     - 18,642
     - 107,984
     - 107,984
   * - Cells (flow's count), SLVT share
     - 34,885, 4.7%
     - 30,314, 13.7%
     - 33,282, 13.2%

The partition's figures equal those of *make signoff 3*: its layout did not change, and its view
step now also writes the per-pin insertion delays that the top's flow reads.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 2 of 2 chains alone, 11 of 11 through the top
   * - Four-state simulations
     - 0 unknown after reset, 0 unknown with the pipes unknown and clamped
   * - Clamps
     - 576 of 576 partition outputs through their own clamp
   * - Flat timing
     - pass in every mode: setup +26.6 ps (``func`` and ``pipes_off``, SS), hold +9.3 ps (``func`` and ``shift``, FF); 576 of 576 outputs at closed clamps in ``pipes_off``
   * - SLVT share
     - pass, top 13.2%, partition 4.7%
   * - Floorplan, both levels
     - pass
   * - Clock offset between the levels
     - pass: 0 pairs over 28 ps, worst +25.7 ps at the slow corner and -24.3 ps at the fast corner

Every check's bad input was rejected, and ``make signoff`` exited 0. Against *make signoff 3* the
clock-offset misses fell from 4 pairs to none, flat timing's hold rose from +3.8 to +9.3 ps and
its setup fell from +47.4 to +26.6 ps, and the top's setup slack at sign-off fell from +58.2 to
+41.1 ps. The worst setup path of the top runs from ``hdr2_data[352]`` along the header bus into
a fan-out register (*int_sink clock tree 4*). The top has 2,968 more cells than in release 1.0,
most of them hold cells at the header inputs, and its power at the workload is 0.2 mW lower.

Release runs and hand-off
-------------------------

On the same build, beside the sign-off runs of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Wall time
     - Verdict
   * - sink_pipe
     - ``signoff run signoff/sink_pipe.toml --release -j 4 --out build/signoff_pipe_release``
     - 46 min
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - int_sink
     - ``signoff run signoff/int_sink.toml --release -j 4 --out build/signoff_top_release``
     - 1 h 06 min
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the 45 hand-off files into ``build/handoff`` and exited 0, with the
partition's per-pin insertion delays among the links. The top's clock figures of *Integration
notes for the INT sink digest engine*, section Clocks, come from its views and from the
clock-offset check of this run. ``make picture-int_sink`` drew the README's picture from this
layout.

Commit db6c5d2 is release 1.1.
