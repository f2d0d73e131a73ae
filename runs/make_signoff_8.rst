make signoff 8: clean checkout, release 2.2
===========================================

``make signoff`` ran on a fresh clone of commit ec1ee45 beside the project, with an empty build
folder, from 17:47 to 20:26 UTC (2 h 39 min of wall time, beside the release run, a CI trial and own checks of the working build). Its sign-off runs ended at 20:16, the hand-off (49 files) at 20:17, and its own checks at 20:26; make ended with exit 2, from the clock-offset check's 5 ps target alone. It built release 2.1's partition and top from the
RTL to GDS, ECO 2 on each (the patched RTL's synthesis, the tables of used spares, the changed nets
routed with every other wire held), ran the sign-off command on ``sink_pipe_eco2`` beside the top's
ECO and then on ``int_sink_eco2``, built the hand-off and checked its views against one another,
and ran the project's own checks on release 2.2 and every check's bad inputs. Release 2.1's
layouts came out byte for byte as *make signoff 7*'s (the same ``6_final.def`` at both levels), and
both ECO layouts, the partition's views and abstract byte for byte as the working build's.

A first clean run, of 22a69e3 from 17:23, stopped at the partition's sign-off: ``make signoff`` did
not build the patched RTL's copy and synthesis, which the working build had from earlier steps, so
the design, bench, equivalence and power checks found no files. Commit ec1ee45 adds them to the
target, and the run above started afresh.

The sign-off record of release 2.2 (``runs/signoff.csv``) was written by whole runs with
``--record`` in the working build: the partition's (SIGNOFF PASS, 30 checks, committed in 22a69e3)
and the top's (every check but faults passing, committed as bdaa96a). The top's faults check failed
there because its two ECO 1 faults patched ECO 1's copy of the RTL, which ECO 2's design does not
simulate; ad851b1 aims them at ECO 2's copy, and a faults-only run of the working build then passed
4 of 4. The clone was brought to bdaa96a at 18:30 and to 25ee8fb at 18:34, while its partition's
sign-off ran and before its top's began; those commits change the record rows, the run index and the
pending list, which no build step reads. ``signoff run signoff/int_sink_eco2.toml --release -j 4``
ran on the clone's build from 18:35 to 20:09.

Verdicts::

    SIGNOFF PASS sink_pipe_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS int_sink_eco2: 32 passed; not applicable: antenna, rebuilt

    release run:
    SIGNOFF PASS int_sink_eco2: 32 passed; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1 (*make signoff 7*)
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0 at both levels; 14 (partition), 2 (top)
     - not an ECO
   * - ``[frozen]``: ports, pins, pin order, outline, placement, clock tree, base layers, unchanged layers
     - pass at both levels; unchanged from V4 up (partition) and from V3 up (top)
     - not used
   * - Partition setup, SS / hold, FF (ps); goal at least +50 ps
     - +55.7 / +9.1
     - +55.7 / +9.1
   * - Partition IR drop, VDD / VSS
     - 0.250% / 0.209%
     - 0.250% / 0.209%
   * - Partition cell area (um2), goal at most 6,406; utilization
     - 6,379.5; 51.3%
     - 6,379.5; 51.3%
   * - Partition power at the workload (mW), goal at most 33.0
     - 32.70
     - 32.70
   * - Top setup, SS / hold, FF (ps)
     - +57.8 / +4.2
     - +57.8 / +4.2
   * - Top static IR drop
     - VDD 1.42%, VDD_SW 1.15%, VSS 1.61%
     - VDD 1.42%, VDD_SW 1.15%, VSS 1.61%
   * - Power of the whole block (mW), goal at most 167.0
     - 165.92
     - 165.91
   * - Top cell area (um2), goal at most 4,280
     - 4,165.8
     - 4,165.8
   * - Throughput per pipe (workload)
     - 524.2 Mpps
     - 524.2 Mpps

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.2
   * - Delay cells in the top, at most 3,700
     - 2,463, as release 2.1
   * - Spare cells with the ECO's tables, partition / top
     - pass / pass: each used spare connected as its table says (5 in ``flow_2``, 1 in ``fifo_0``), the two rewired pins as the tables say, every other spare tied and open; farthest register 22.8 um / 33.2 um from a free spare of each kind (plan 25 / 35 um)
   * - Hand-off views against one another, partition / top
     - pass: 23 ports (728 bits) and 2 supplies in the netlist and 5 views / 49 ports (2,532 bits) and 3 supplies in the netlist and 6 views
   * - Scan shift, partition alone / top with its partitions
     - 2 of 2 / 11 of 11 chains
   * - Four-state, from an unknown state / pipes unknown and clamped
     - 0 unknown / 0 unknown, on ECO 2's patched RTL
   * - Clamps
     - 576 of 576
   * - Flat timing, every mode
     - pass: setup +25.8 ps (SS, func), hold +0.6 ps (FF); 576 of 576 outputs stop at closed clamps in pipes_off
   * - SLVT share, top / partition / flat, at most 13.2% in the top
     - 4.0% / 4.4% / 4.4%
   * - Clock offset between the levels, bound 28 ps, target 5 ps inside it
     - FAIL on the target at the fast corner, as release 2.1: 0 pairs over 28 ps, worst +21.7 ps at the slow corner and +24.3 ps at the fast corner (8 pairs within 5 ps of the bound); 0 unclocked
   * - Floorplan and layout
     - pass at both levels

Every bad input of the own checks was rejected with its finding: the spare check's three and the
used-spares check's seven, the view check's seven, and those of scan, four-state, clamps, delay
cells, flat timing, SLVT, clock offset and floorplan. ``make handoff`` wrote 49 files, both
abstracts byte for byte release 2.1's, and every level check passed.

The same own checks on the working build's layouts, byte for byte these, gave the same results
from 19:36 to 20:05.

CI trial: ``.ci/run`` on a fresh clone of 9335bfc, with an empty home and the environment cleared,
passed in 29 min beside this run's sign-off (the machine's load was about 9 to 12); the ECO 2 bench
check that ``make test`` now holds took 7 min of it.

What was not run: DRC runs on sampled windows, as in every earlier run. Release 2.1 was not signed
off again in this run (``make signoff-release-2.1``); its layouts were rebuilt byte for byte.
