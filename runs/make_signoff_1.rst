make signoff 1: clean checkout of b5294d9
=========================================

``make signoff`` ran on a fresh clone of commit b5294d9 with an empty build folder and an empty
home, from 08:30 to 09:37 UTC (1 h 06 min of wall time, at most 6.7 GB resident), six threads for
the layout steps and four for the top's sign-off. It rebuilt both levels from the RTL to GDS, ran
the sign-off command on each, and then the own checks. The clone stood outside the project's
parent folder, so the lock check had nothing to compare and reported N/A.

Verdicts::

    SIGNOFF PASS sink_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN int_sink (not signed off): 26 passed; open: ir, slack, record

The top's open items were those of its second whole sign-off (``int_sink_signoff_2.rst``), with
the same figures, so the build from a clean checkout repeats the landed layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``slack:setup/func/SS``
     - -7.2 ps, ``hdr2_data[17]`` into ``g_stream[2].u_hdr_fanout.pipe_data[17]``
   * - ``slack:setup/pipes_off/SS``
     - -6.6 ps, the same end
   * - ``ir:drop/VDD``, ``VDD_SW``, ``VSS``
     - 3.15%, 2.01%, 2.90% (at most 2%)
   * - ``record``
     - no row for int_sink in ``runs/signoff.csv``

Own checks: the scan shift (11 chains), the four-state simulations, the clamp check, the SLVT
share and both floorplan checks passed. Flat timing failed (setup -24.2 ps at the slow corner on
``hdr2_data[17]``, hold -0.5 ps at the fast corner), and so did the clock-offset check (7 pairs
over 28 ps at the slow corner, worst -104.2 ps, and 58 at the fast corner). Every check's bad
input was rejected.

These failures are the work of the clock rework (``int_sink_cts_2.rst``) and the bump plan
(``int_sink_ir_1.rst``).
