make signoff 5: clean checkout of 1c65643, release 1.2
======================================================

``make signoff`` ran on a fresh clone of commit 1c65643 beside the project, with an empty build
folder and an empty home, from 01:42 to 04:38 UTC (2 h 56 min of wall time). It rebuilt release
1.1's partition and top from the frozen RTL and the release's scripts, then ECO 1 on that top, and
ran the sign-off command on ``sink_pipe``, ``int_sink`` and ``int_sink_eco1`` and the project's
own checks on both tops. ``signoff run signoff/int_sink_eco1.toml --release -j 4`` ran beside it
on the same build, from 03:22 to 04:39, once the ECO's layout was built. ``make handoff`` followed
in the same clone. Release 1.1's levels came out byte for byte as in *make signoff 4* (the same ``6_final.def`` at
both levels), and the ECO's top as in the working build on which *int_sink_eco1 sign-off 1* ran.

Verdicts::

    SIGNOFF PASS sink_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS int_sink: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS int_sink_eco1: 32 passed; not applicable: antenna, rebuilt
    make signoff exit 0

    release run:
    SIGNOFF PASS int_sink_eco1: 32 passed; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Figure
     - sink_pipe
     - int_sink, release 1.1
     - int_sink_eco1, release 1.2
   * - Setup slack, SS (ps)
     - +73.8
     - +41.1
     - +40.1
   * - Hold slack, FF (ps)
     - +11.2
     - +11.5
     - +11.5
   * - Static IR drop
     - VDD 0.235%, VSS 0.214%
     - VDD 1.41%, VDD_SW 1.15%, VSS 1.62%
     - VDD 1.41%, VDD_SW 1.15%, VSS 1.62%
   * - Power at the workload (mW)
     - 32.78
     - 167.25
     - 167.25
   * - Placed cells, cell area (um2)
     - 34,885, 6,279.6
     - 33,282, 4,402.7
     - 33,285, 4,403.2
   * - Cells added, removed, resized, moved (goal at most 332)
     -
     -
     - 40, 37, 0, 0
   * - Nets routed again (goal at most 117)
     -
     -
     - 117

The ECO's function checks, on the patched RTL and the ECO's netlists:

.. code-block:: text

    bench      16 of 16 items, the stricter FIFO sweep included
    gatesim    24 of 24: every run on the synthesized and the final netlist, from three
               random starts and from all ones
    coverage   lines 99.7% (749 of 751), branches 98.5% (259 of 263)
    mutants    30 of 30 caught, 18 of 20 in control logic (the survivors of Mutants 1)
    equiv      5157 of 5157 registers' next states proved equal to the synthesised netlist
    frozen     ports, pins, pin_order, outline, placement, clock_tree: 0 changes beyond the
               listed exceptions
    faults     eco1_release_write_side and eco1_one_sync_stage caught by the bench

Own checks, on release 1.1's top and on ECO 1's top:

.. list-table::
   :header-rows: 1

   * - Check
     - int_sink, release 1.1
     - int_sink_eco1, release 1.2
   * - Scan shift
     - 11 chains, 11 pass (partition alone: 2 of 2)
     - 11 chains, 11 pass
   * - Four-state, from an unknown state / pipes unknown and clamped
     - 0 unknown / 0 unknown
     - 0 unknown / 0 unknown, on the patched RTL
   * - Clamps
     - 576 of 576
     - 576 of 576
   * - Flat timing, worst setup (SS) and hold (FF), every mode
     - +26.6 / +9.3 ps
     - +26.6 / +9.7 ps
   * - Clock offset between the levels, bound 28 ps
     - 0 pairs over, +25.7 ps (slow), -24.3 ps (fast)
     - 0 pairs over, +25.7 ps (slow), -24.3 ps (fast)
   * - SLVT share, top / partition / flat
     - 13.2% / 4.7% / 6.3%
     - 13.2% / 4.7% / 6.3%
   * - Floorplan and layout
     - pass at both levels
     - pass at both levels

The top's setup slack is 1.0 ps below release 1.1's on the same header input path, since the
two new registers moved the register that the header inputs' budget counts from
(*int_sink_eco1 sign-off 1*).

Every bad input of the own checks was rejected with its finding (``make own-checks-bad
checks-timing-bad``). The ECO leaves the clock-offset check's margin of 2.3 ps (slow) and 3.7 ps
(fast) as it was.

``make handoff`` wrote 45 files in 21 seconds, with the top's from the ECO (its GDS equal to
``build/int_sink_eco1/6_final.gds``) and a list of 46 flops off the chains, the two new
synchronizer flops among them, and every level check passed.

What was not run: the ``--release`` runs of release 1.1's two levels, which are unchanged from
*make signoff 4*. DRC runs on sampled windows, as in every earlier run. The hand-off views were
not compared with one another.
