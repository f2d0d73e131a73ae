make signoff 6: clean checkout, release 2.0
===========================================

``make signoff`` ran on a fresh clone of commit f0d347b beside the project, with an empty build
folder and an empty home, from 08:34 to 10:20 UTC (1 h 46 min of wall time). It built release
1.1's partition and release 2.0's top from the patched RTL to GDS, ran the sign-off command on
``sink_pipe`` and ``int_sink_r2``, and then the project's own checks on the new top and every
check's bad input. The top came out byte for byte as the layout of trial t28 in the working build
(the same ``6_final.def`` and ``6_final.v``), and the partition as in every release.

The sign-off record of release 2.0 (``runs/signoff.csv``) was written by a whole run with
``--record`` on trial t28's layout in the working build, from 08:35 to 09:22; that run had no GDS
of the top, so its drc and lvs failed for want of it, and every other check passed. The rows were
committed as 4c56825, which changes nothing else that the build reads, and the clone was brought to
that commit at 09:22, while its top's sign-off ran. ``signoff run signoff/int_sink_r2.toml
--release -j 4`` then ran on the clone's build from 09:22 to 10:24. ``make handoff`` followed
in the same clone.

Verdicts::

    SIGNOFF PASS sink_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS int_sink_r2: 31 passed; not applicable: frozen, antenna, rebuilt
    make signoff: exit 2, from the clock-offset check's 5 ps target alone

    release run:
    SIGNOFF PASS int_sink_r2: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Figure
     - int_sink_r2, release 2.0
     - int_sink_eco1, release 1.2 (*make signoff 5*)
   * - Setup slack, SS (ps)
     - +57.2
     - +40.1
   * - Hold slack, FF (ps)
     - +4.1
     - +11.5
   * - Static IR drop
     - VDD 1.42%, VDD_SW 1.15%, VSS 1.62%
     - VDD 1.41%, VDD_SW 1.15%, VSS 1.62%
   * - Power at the workload (mW), goal at most 167.0
     - 166.78
     - 167.25
   * - Cell area (um2), goal at most 4,200
     - 4,192.5
     - 4,403.2
   * - Wire length (um)
     - 457,618
     - 457,772

Own checks on the new top:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
   * - Delay cells, at most 3,700
     - 3,669: 3,626 of the kit's delay cells (RVT) and 43 buffers of the earlier stages' hold passes
   * - Scan shift
     - 11 chains, 11 pass
   * - Four-state, from an unknown state / pipes unknown and clamped
     - 0 unknown / 0 unknown, on the patched RTL
   * - Clamps
     - 576 of 576
   * - Flat timing, every mode
     - pass: setup +32.7 ps (SS), hold +1.6 ps (FF, pipes_off); 576 of 576 outputs stop at closed clamps in pipes_off
   * - SLVT share, top / partition / flat, at most 13.2% in the top
     - 4.4% / 4.7% / 4.6%
   * - Clock offset between the levels, bound 28 ps, target 5 ps inside it
     - FAIL on the target: 0 pairs over 28 ps, worst -26.0 ps at the slow corner (44 pairs within 5 ps of the bound) and +24.4 ps at the fast corner (9 pairs)
   * - Floorplan and layout
     - pass at both levels

Every bad input of the own checks was rejected with its finding. ``make handoff`` wrote 45 files in
15 seconds, the top's GDS equal to ``build/int_sink_r2/6_final.gds`` and its abstract equal to
release 1.2's, and every level check passed.

What was not run: DRC runs on sampled windows, as in every earlier run. The hand-off views were not
compared with one another. Release 1.2 was not signed off again in this run (``make signoff-release-1.2``); in the working build at 2f6fa06, ``make route-int_sink`` and ``make route-eco1`` rebuilt release 1.1's and release 1.2's tops with the same ``6_final.def`` as before, byte for byte.

A CI trial of 2f6fa06 (``.ci/run`` on a fresh clone, with an empty home and the environment cleared) passed in 11 min 56 s.
