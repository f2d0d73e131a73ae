make signoff 7: clean checkout, release 2.1
===========================================

``make signoff`` ran on a fresh clone of commit 6dfaa78 beside the project, with an empty build
folder, from 12:37 to 14:26 UTC (1 h 49 min of wall time; the make command itself took 1 h 48 min 37 s). It built release 2.1's partition and top
from the RTL (the top from the patched RTL) to GDS, ran the sign-off command on ``sink_pipe_r21``
beside the top's layout and then on ``int_sink_r21``, and then the project's own checks on both
levels and every check's bad input. Both levels came out byte for byte as the layouts of trials p3
and t5 in the working build (the same ``6_final.def``).

The sign-off record of release 2.1 (``runs/signoff.csv``) was written by whole runs with
``--record`` in the working build: the partition's (SIGNOFF PASS, committed as 6dfaa78 before the
clone), and the top's, which ran while the partition's record run had emptied the partition's
report, so its power, ir and levels failed for want of it; its power was recorded by a run of
``--only power,ir --record`` once the partition's report stood. Those rows were committed as 1ec7eb2,
which changes nothing else that the build reads, and the clone was brought to that commit at 13:10,
while its partition's sign-off ran and before its top's began. ``signoff run signoff/int_sink_r21.toml --release -j 4`` ran on the
clone's build from 13:12 to 14:20. ``make handoff`` followed in the same clone.

Verdicts::

    SIGNOFF PASS sink_pipe_r21: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS int_sink_r21: 31 passed; not applicable: frozen, antenna, rebuilt
    make signoff: exit 2, from the clock-offset check's 5 ps target alone

    release run:
    SIGNOFF PASS int_sink_r21: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0 (*make signoff 6*)
   * - Partition setup, SS / hold, FF (ps); goal at least +50 ps
     - +55.7 / +9.1
     - +73.8 / +11.2
   * - Partition IR drop, VDD / VSS
     - 0.250% / 0.209%
     - 0.235% / 0.214%
   * - Partition cell area (um2), goal at most 6,406; utilization
     - 6,379.5; 51.3%
     - 6,279.6; 50.8%
   * - Partition power at the workload (mW), goal at most 33.0
     - 32.70
     - 32.76
   * - Top setup, SS / hold, FF (ps)
     - +57.8 / +4.2
     - +57.2 / +4.1
   * - Top static IR drop
     - VDD 1.42%, VDD_SW 1.15%, VSS 1.61%
     - VDD 1.42%, VDD_SW 1.15%, VSS 1.62%
   * - Power of the whole block (mW), goal at most 167.0
     - 165.91
     - 166.78
   * - Top cell area (um2), goal at most 4,280
     - 4,165.8
     - 4,192.5
   * - Top wire length (um)
     - 451,083
     - 457,618

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
   * - Delay cells in the top, at most 3,700
     - 2,463: 2,432 of the kit's delay cells (RVT) and 31 buffers of the earlier stages' hold passes
   * - Spare cells, partition / top
     - pass / pass: counts as planned, 1,908 / 1,484 inputs tied, 540 / 420 outputs open, none on a chain or a clock net, the top's on VDD, farthest register 21.0 um / 33.2 um from a spare of each kind (plan 25 / 35 um)
   * - Scan shift, partition alone / top with its partitions
     - 2 of 2 / 11 of 11 chains
   * - Four-state, from an unknown state / pipes unknown and clamped
     - 0 unknown / 0 unknown, on the patched RTL
   * - Clamps
     - 576 of 576
   * - Flat timing, every mode
     - pass: setup +25.9 ps (SS, func), hold +0.1 ps (FF); 576 of 576 outputs stop at closed clamps in pipes_off
   * - SLVT share, top / partition / flat, at most 13.2% in the top
     - 4.0% / 4.4% / 4.4%
   * - Clock offset between the levels, bound 28 ps, target 5 ps inside it
     - FAIL on the target at the fast corner: 0 pairs over 28 ps, worst +21.7 ps at the slow corner (none within 5 ps of the bound) and +24.3 ps at the fast corner (8 pairs within 5 ps, the report pairs of ``u_pipe2`` and ``u_pipe3``); the 344 spare flops are listed apart as tied, 0 unclocked
   * - Floorplan and layout
     - pass at both levels

Every bad input of the own checks was rejected with its finding, the spare check's three among them.
``make handoff`` wrote 49 files in 16 seconds, the top's GDS equal to
``build/int_sink_r21/6_final.gds`` and its abstract equal to release 2.0's, and every level check
passed.

What was not run: DRC runs on sampled windows, as in every earlier run. The hand-off views were not
compared with one another. Sign-off's ``frozen`` table was not used, since ``make signoff`` builds
neither release 1.1's partition nor release 2.0's top; the floorplan check and the abstracts stand
in. Release 2.0 was not signed off again in this run (``make signoff-release-2.0``); in the
working build at 17267a8, ``make route-int_sink_r2`` rebuilt release 2.0's top from main's changed
clock procedures with the same ``6_final.def`` and ``6_final.v`` as *make signoff 6*, byte for byte.

CI trials (``.ci/run`` on a fresh clone, with an empty home and the environment cleared) passed on
6dfaa78 in 15 min 51 s and on 3d7f769 in 13 min 55 s.
