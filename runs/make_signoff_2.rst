make signoff 2: clean checkout of 4ac36fa, and the release runs
================================================================

``make signoff`` ran on a fresh clone of commit 4ac36fa beside the project, with an empty build
folder and an empty home, from 12:11 to 13:42 UTC (1 h 31 min of wall time, at most 7.3 GB
resident in one process, six threads for the partition's layout steps and four for the top's and
for each sign-off run). A CI trial ran on the same machine during its first 12 minutes. It rebuilt
both levels from the RTL to GDS, ran the sign-off command on each, and then the own checks. The
lock check compared the locked limits and passed at both levels.

Verdicts::

    SIGNOFF PASS sink_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS int_sink: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of the partition's sign-off 7 and the top's sign-off 3, figure for figure,
so the committed flow rebuilds the delivered layouts from a clean checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - sink_pipe
     - int_sink
   * - Setup slack, SS (ps)
     - +73.8
     - +60.9
   * - Hold slack, FF (ps)
     - +11.2
     - +11.1
   * - Static IR drop
     - VDD 0.235%, VSS 0.214%
     - VDD 1.42%, VDD_SW 1.15%, VSS 1.62%
   * - Die area (um2)
     - 18,642
     - 107,984
   * - Power (mW)
     - 32.8
     - 167.5
   * - Cells after synthesis
     - 28,580
     - 12,146
   * - Throughput per pipe (workload)
     - 524.2 Mpps
     - 524.2 Mpps

Own checks: the scan shift (2 chains alone, 11 through the top), both four-state simulations, the
clamp check (576 of 576), flat timing in every mode (setup +50.6 ps at the slow corner, hold
+3.1 ps at the fast corner), the SLVT share (top 13.9%, partition 4.7%) and both floorplan checks
passed. The clock-offset check failed as before: 1 pair over 28 ps at the slow corner (+28.1 ps)
and 147 at the fast corner (worst +40.1 ps), all report data into the merge's beat registers.
Every check's bad input was rejected. ``make signoff`` therefore ended with status 2.

Release runs
------------

On the same build, ``signoff run --release`` ran on each level, side by side with four threads
each:

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Wall time
     - Verdict
   * - sink_pipe
     - ``signoff run signoff/sink_pipe.toml --release -j 4 --out build/signoff_pipe_release``
     - 40 min
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - int_sink
     - ``signoff run signoff/int_sink.toml --release -j 4 --out build/signoff_top_release``
     - 1 h 02 min
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both gave the figures above. The sign-off command passes both levels at their release bars on
commit 4ac36fa; the project's own clock-offset check is the one item left open
(``signoff/pending``). Its cause and the change that followed are in ``int_sink_cts_3.rst``.

Hand-off views
--------------

``make handoff`` then ran in the same clone (21 s, since the layouts and the partition's views
were built): it wrote the 62 files of ``build/handoff`` that *Integration notes for the INT sink
digest engine*, section Hand-off files, lists, with their ``SHA256SUMS``, the top's timing views
from one session per corner, and exited 0.
