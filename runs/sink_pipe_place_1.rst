sink_pipe floorplan and placement 1
===================================

The first floorplan, scan swap and timing-driven global placement of the partition, from the
netlist of synthesis 1, by ``make ci-flow``. Timing is at the slow corner with ideal clocks, scan
flops, clock gates, 5% derates on cells and nets (10% on the banks) and the 28 ps and 8 ps
uncertainties.

Floorplan
---------

The outline follows from the netlist with every flop in its scan form, grown by 15% for the
clock tree and repair, and from the banks and taps, at 52% utilization and the plan's aspect of
1.94.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area of the scan netlist
     - 5,690.2 um2
   * - Banks (four fakeram_256x64)
     - 2,809.0 um2
   * - Core
     - 187.434 x 96.660 um (18,117 um2), 358 rows of 3,471 sites
   * - Die, with 1.08 um of margin
     - 189.594 x 98.820 um, aspect 1.92
   * - Taps and end caps
     - 2,304 cells, 0.37% of the core
   * - Utilization after placement (cells, taps and banks over the core)
     - 48.7%
   * - Planned range at placement
     - 47.1% to 52.0%

The partition is larger than the plan's 165 x 85 um because the netlist is 28,561 cells and
not 22,000. The banks stand on the south edge in two pairs, flush with the west and east
edges (x = 1.08, 37.80, 135.05 and 171.77 um), the first of each pair mirrored so that the
pins face a 20 um channel, with a 2 um halo. The headers take the western half of the north
edge, and reports, thresholds, credits, status, reset, scan and the clock take the middle of
the south edge between the pairs. The grid has rails on M1 and M2, straps on M5 and M6 at a
5.4 um pitch and the supply pins on M6.

Scan
----

All 9,794 flops became scan flops (SDFH), with SE on ``scan_en`` and SI on one of 307 ties.
The 1,216 clock gates that synthesis added had their test enable moved to ``scan_en``. The
partition has no synchronizer. The chains are not stitched yet, so the chain order, the scan
outputs and shift timing through SI are not checked here.

Placement timing
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS
     - +40.3 ps
   * - Setup TNS
     - 0 ps
   * - Hold WNS (ideal clocks)
     - +9.4 ps
   * - Cells after placement, taps and banks aside
     - 31,879, of which 5.4% SLVT
   * - Port buffers, ties added by repair
     - 723, 28

Worst register endpoint of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Endpoint
   * - path_digest
     - +40.3
     - ``req_sum[34]``, the 35-bit latency sum: adder tree and final carry
   * - rpt_out
     - +84.8
     - ``malformed_count[15]``, a saturating counter
   * - thr_shadow
     - +116.5
     - ``read_entry[7]``, the 128-to-1 read of the threshold copy
   * - flow_state
     - +127.8
     - ``compare_over``, sum against threshold
   * - stack_extract
     - +151.8
     - ``latency_index[47]``
   * - int_aligner
     - +156.6
     - ``beat_info[46]``

Paths from ``scan_en`` to the SE pins of 9,794 flops through its buffer tree have +68.9 ps,
because the port budget leaves 443 ps inside and the tree takes about 300 ps. Paths from the
banks' read data to their registers have +600 ps. Outputs have +242 ps and more.

The worst path, from ``report_checks``::

    u_path_digest.cycle$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)        53.7   53.7
    ...  FAx1 x 5, AO32x1, AO221x1, MAJx2 x 3 ...
    u_path_digest.req_sum[34]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)           838.8
    data required time                                               879.1
    slack (MET)                                                       40.3

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Unconstrained endpoints (check_setup), supply connectivity (check_power_grid)
     - none, connected
   * - Constraint that matches nothing (synthesis and layout logs)
     - none
   * - Floorplan and scan check on the placed DEF
     - pass
   * - Floorplan check on ``tests/cases/bad_floorplan.def``
     - fails with 17 misses, as it must
   * - Equivalence of the placed netlist with the RTL (scan_en low, scan outputs removed)
     - equivalent, 12 s
   * - Early sign-off on the placed DEF
     - PARTIAL: lock, placement (taps), exceptions, constrained and sdc pass

The log check for constraints that match nothing was seen to fail on a timer warning for a
port that is not there (STA-0366) and on synthesis's SDC-002, and ``check_setup`` was seen to
list outputs without an output delay when they were left out.

Not run or not judged at this stage: the clock tree (slack with real clocks, port skew, clock
slew), routing, the shift mode's timing beyond the early checks, and the chains. The grid gives
55 warnings of M4 to M5 vias left out where one M5 strap only touches the east end of the first
bank's VDD bars. Each bar still meets the two other straps that cross the bank.
