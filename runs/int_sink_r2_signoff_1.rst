int_sink release 2.0, sign-off 1: the flow of trial t8
======================================================

``make signoff`` ran on a fresh clone of commit 16b8aa3 (the flow of trial t8 of *int_sink release
2.0, clock tree 1*) with an empty build folder, from 06:04 to 08:00 UTC, and ``signoff run
signoff/int_sink_r2.toml --release -j 4`` beside it on the same build. It is the first whole
sign-off of release 2.0's top, and it is not the release.

Verdicts::

    SIGNOFF PASS sink_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL int_sink_r2 (not signed off): 27 passed; failed: slack, clocks, goals, record;
        not applicable: frozen, antenna, rebuilt
    release run: the same

What failed, from the run's report:

.. code-block:: text

    fail hold/func/FF: -0.001 ns (at least 0), g_stream[1].u_hdr_fanout.pipe_port[1]$_DFF_P_/QN
         to g_stream[1].u_hdr_fanout.pipe_valid$_DFF_P_/SI; 1 of 13249 endpoints miss
    fail slew/func/TT: 65.578 ps (at most 60), g_stream[2].u_hdr_fanout.pipe_data[402]$_DFF_P_/CLK;
         24 of 5147 pins over
    fail cell_area_um2: 4267.5 (at most 4200)
    fail power_mw: 167.06 (at most 167)
    fail setup_slack_ns: 0.012884 (at least 0.04)
    error run: runs/signoff.csv has no row for int_sink_r2: run once with --record, and commit it

Everything else passed, IR drop among it (1.62%), and the power of 167.06 mW has 147.62 mW in the
partitions and memories. The own checks: scan shift 11 of 11, four-state 0 unknown, clamps 576 of
576, 3,212 delay cells (pass), SLVT 12.5% (pass), floorplan and layout pass; flat timing failed
hold by 1.2 ps, and the clock-offset check failed its 5 ps target. The clamp check's bad input
stopped on the missing release 1.1 top, which this ``make signoff`` no longer builds; the target
now names release 2.0's layout.

What followed from it: the flow's figures had read setup +26.5 ps and hold +5.1 ps on the same
layout. The routing stage's parasitics were taken from OpenROAD's extractor afterwards (trial t25),
the hold repair and its last round were changed, and the gates whose registers see a slow clock
edge are made stronger (t22), all in *int_sink release 2.0, clock tree 1*.
