int_sink sign-off 3: the delivered top passes
=============================================

Whole sign-off of the top built by the committed flow (``int_sink_cts_2.rst``, delivered layout)
on the bump plan of ``int_sink_ir_1.rst``, after the partition's whole run on its rebuilt layout
had given ``SIGNOFF PASS sink_pipe: 29 passed``. The run was ``signoff run signoff/int_sink.toml
-j 4 --record --out build/signoff_top_full`` (51 minutes) at commit 7882836, with the slack, IR
and record rows taken out of ``signoff/pending``. It wrote the top's row of ``runs/signoff.csv``::

    PASS  slack        60 of 60 items passed, 751 s
    PASS  ir           3 of 3 items passed, 1698 s
    PASS  drc          3 of 3 items passed, 3046 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS int_sink: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2
     - Sign-off 3
   * - Setup slack, func, SS / TT / FF (ps)
     - -7.2 / not read / not read
     - +60.9 / +175.9 / +234.5
   * - Hold slack, func, FF (ps)
     - +2.8
     - +11.1
   * - Setup slack, pipes_off and shift, SS (ps)
     - -6.6, not read
     - +62.7, +690.6
   * - Static IR drop, VDD / VDD_SW / VSS (limit 2.0%)
     - 3.15% / 2.01% / 2.90%
     - 1.42% / 1.15% / 1.62%
   * - Mean clock arrival of the top's registers, SS / FF (ps)
     - 562.0 / 320.7 (own check)
     - 353.8 / 238.4
   * - Placed cells (flow), routed utilization
     - 32,125, not read
     - 29,989, 74.5%
   * - Power at the workload (mW)
     - not read
     - 167.5, of it 147.6 in the memories and partitions
   * - Die area (limit 109,100 um2)
     - 107,984
     - 107,984

The own checks on the same layout, with this run's exports (``make own-checks checks-timing``):
the scan shift passes all 11 chains, the four-state simulations and the clamp check (576 of 576)
pass, flat timing passes in every mode at both corners (worst setup +50.6 ps at the slow corner,
worst hold +3.1 ps at the fast corner, all 576 partition outputs at closed clamps in pipes_off),
the SLVT share and both routed floorplan checks pass. The clock-offset check fails, with 147
pairs over 28 ps at the fast corner (worst +40.1 ps) and 1 at the slow corner (+28.1 ps), all on
report data into the merge's beat registers; it stays in ``signoff/pending`` with its cause. Each
check's bad input is rejected.

Not covered by this run: the faults table is empty, antenna rules are not in the kit, and the
macros' timing rests on their typical-only views with a 10% derate (estimates).
