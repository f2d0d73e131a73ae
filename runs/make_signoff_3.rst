make signoff 3: clean checkout of fd757bc, release 1.0
======================================================

``make signoff`` ran on a fresh clone of commit fd757bc beside the project, with an empty build
folder and an empty home, from 14:41 to 16:34 UTC (1 h 52 min of wall time, six threads for the
partition's layout steps and four for the top's and for each sign-off run). The release runs of
both levels and a CI trial ran beside it for most of that time, so the wall time is longer than
that of ``make signoff`` 2. Commit fd757bc differs from 4ac36fa only in the top's report clock
gates (``int_sink_cts_3.rst``) and in the CI entry. The partition rebuilt to the same layout and
figures.

Verdicts::

    SIGNOFF PASS sink_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS int_sink: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - sink_pipe
     - int_sink, make signoff 2 (4ac36fa)
     - int_sink, make signoff 3 (fd757bc)
   * - Setup slack, SS (ps)
     - +73.8
     - +60.9
     - +58.2
   * - Hold slack, FF (ps)
     - +11.2
     - +11.1
     - +9.9
   * - Static IR drop
     - VDD 0.235%, VSS 0.214%
     - VDD 1.42%, VDD_SW 1.15%, VSS 1.62%
     - VDD 1.41%, VDD_SW 1.15%, VSS 1.62%
   * - Cell area (um2)
     - 6,279.6
     - 4,227.3
     - 4,250.3
   * - Wire length (um)
     - 241,340
     - 448,530
     - 449,860
   * - Power (mW)
     - 32.8
     - 167.5
     - 167.5
   * - Die area (um2)
     - 18,642
     - 107,984
     - 107,984
   * - Cells (flow's count), SLVT share
     - 34,885, 4.7%
     - 29,989, 13.9%
     - 30,314, 13.7%

The top's worst setup path at SS now ends at a fan-out data gate's enable
(``hdr2_start`` to ``g_stream[2].u_hdr_fanout.u_data_gate.u_icg_clone6/ENA``), and its worst
hold path is a scan shift path between two beat registers.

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
     - pass in every mode: setup +47.4 ps (``pipes_off``, SS), hold +3.8 ps (``func`` and ``shift``, FF); 576 of 576 outputs at closed clamps in ``pipes_off``
   * - SLVT share
     - pass, top 13.7%, partition 4.7%
   * - Floorplan, both levels
     - pass
   * - Clock offset between the levels
     - fail: 0 pairs over 28 ps at the slow corner (worst -25.1 ps), 4 at the fast corner (worst -30.1 ps), all header data of ``u_pipe3``

Every check's bad input was rejected, and ``make signoff`` ended with status 2 from the
clock-offset check alone. Against ``make signoff`` 2 the clock-offset misses fell from 148 pairs to
4, and no report pair is over the bound. The four left are the fan-out registers behind one copy
of the stream-3 data gate with a buffer level below it (``int_sink_cts_3.rst``, C15 of the design
review).

Release runs and hand-off
-------------------------

On the same build, while the top's sign-off of ``make signoff`` ran:

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Wall time
     - Verdict
   * - sink_pipe
     - ``signoff run signoff/sink_pipe.toml --release -j 4 --out build/signoff_pipe_release``
     - 51 min
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - int_sink
     - ``signoff run signoff/int_sink.toml --release -j 4 --out build/signoff_top_release``
     - 1 h 08 min
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the hand-off files into ``build/handoff`` in 28 s and exited 0. The
top's clock figures of *Integration notes for the INT sink digest engine*, section Clocks, come
from its views and from the clock-offset check of this run.

A last whole run of the top on the same build, ``signoff run signoff/int_sink.toml --record -j 6
--out build/signoff_top_record`` (53 min, SIGNOFF PASS, 29 passed; the record check is not applicable
in a run that writes it), wrote the top's row of ``runs/signoff.csv`` with the figures above. The
partition's row, from its sign-off 7, equals this run's partition figures.

Commit fd757bc is release 1.0. The sign-off command passes both levels at their release bars; the
project's clock-offset check stays open in ``signoff/pending``.
