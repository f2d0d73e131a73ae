Runs
====

One row for each run that decided something. Slacks are at the slow corner; WNS and TNS are
setup, hold is with ideal clocks until the tree is built. Overflow is the placer's density
overflow until global routing gives the routing figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, cells and banks (um2)
     - Record
   * - sink_pipe synthesis 1
     - sink_pipe
     - synthesis
     - +3 (estimate)
     - 0
     - not timed
     -
     -
     - 7,728.1
     - ``sink_pipe_synth_1.rst``
   * - sink_pipe placement 1
     - sink_pipe
     - global placement, legalized
     - +40.3
     - 0
     - +9.4
     - 0.099
     - not run
     - 8,761.3
     - ``sink_pipe_place_1.rst``
   * - sink_pipe placement 2
     - sink_pipe
     - global placement, legalized
     - +41.0
     - 0
     - +9.4
     - 0.099
     - not run
     - 8,715.4
     - the flow of placement 1 on later RTL (28,625 cells, core 186.9 x 96.4 um), no record
   * - sink_pipe placement 3
     - sink_pipe
     - global placement with the chains and the scan enable tree, legalized
     - +50.4
     - 0
     - +5.1
     - 0.099
     - not run
     - 8,792.2
     - ``sink_pipe_scan_1.rst``
   * - sink_pipe clock tree 1
     - sink_pipe
     - clock tree with no skew bound, not repaired
     - -134.9
     - -617.1
     - -57.7
     -
     - not run
     -
     - ``sink_pipe_cts_1.rst``
   * - sink_pipe clock tree 2
     - sink_pipe
     - clock tree, repaired at the slow and fast corners
     - +0.6
     - 0
     - +6.7 (fast)
     -
     - not run
     - 9,111.7
     - ``sink_pipe_cts_1.rst``
   * - sink_pipe routing 1
     - sink_pipe
     - detailed routing, stopped on bank pins off the M4 grid
     -
     -
     -
     - 0
     -
     -
     - ``sink_pipe_route_1.rst``
   * - sink_pipe routing 2
     - sink_pipe
     - routed; final report without parasitics, figures void
     -
     -
     -
     - 0
     - 0
     -
     - ``sink_pipe_route_1.rst``
   * - sink_pipe routing 3
     - sink_pipe
     - routed, ECO on extracted wires
     - -7.2
     - -13.6
     - +10.1 (fast)
     - 0
     - 0
     -
     - ``sink_pipe_route_1.rst``
   * - sink_pipe routing 4, sign-off 1 and 2
     - sink_pipe
     - GDS, views, whole sign-off; failed drop, mutants, record
     - +37.3 (sign-off)
     - 0
     - +11.3 (fast, sign-off)
     - 0
     - 0
     - 9,243.1
     - ``sink_pipe_route_1.rst``, ``sink_pipe_signoff_1.rst``
   * - sink_pipe routing 5, sign-off 3 and 4
     - sink_pipe
     - GDS, views, whole sign-off; OPEN on mutants and record
     - +28.2 (sign-off)
     - 0
     - +10.3 (fast, sign-off)
     - 0
     - 0
     - 9,243.1
     - ``sink_pipe_route_1.rst``, ``sink_pipe_signoff_1.rst``
   * - sink_pipe routing 5, sign-off 5
     - sink_pipe
     - whole sign-off with every bench run: SIGNOFF PASS
     - +28.2 (sign-off)
     - 0
     - +10.3 (fast, sign-off)
     - 0
     - 0
     - 9,243.1
     - ``sink_pipe_signoff_1.rst``, ``mutants_1.rst``
   * - sink_pipe clock tree 2, sign-off 6
     - sink_pipe
     - SLVT clock buffers, GDS, views, whole sign-off; failed only the record, which was then renewed
     - +73.8 (sign-off)
     - 0
     - +11.2 (fast, sign-off)
     - 0
     - 0
     - 9,088.6
     - ``sink_pipe_cts_2.rst``
   * - int_sink clock tree 1
     - int_sink
     - clock trees, repaired at the slow and fast corners on placement estimates
     - +6.7
     - 0
     - +7.2 (fast)
     -
     - not run
     - not recorded
     - ``int_sink_cts_1.rst``
   * - int_sink routing 1
     - int_sink
     - global routing, congested in the south channel
     - -101.7
     - -2,101.0
     - +13.8
     - GRT-0116
     - not run
     -
     - ``int_sink_route_1.rst``
   * - int_sink routing 2
     - int_sink
     - detailed routing, 690 violations at two FIFO memories' pins
     - +0.5 (global routes)
     - 0
     - +11.3 (fast, global routes)
     - 0.5% of the die over 100%
     - 690
     -
     - ``int_sink_route_2.rst``
   * - int_sink routing 3a to 3c
     - int_sink
     - routed, ECO on extracted wires; scan enable slew and setup on the header paths
     - -20.1 to +5.5
     - -212.3 to 0
     - +9.5 to +11.5 (fast)
     - 0
     - 0
     - not recorded
     - ``int_sink_route_3.rst``
   * - int_sink routing 3d
     - int_sink
     - routed, ECO on extracted wires, GDS
     - +74.1 (flow)
     - 0
     - +10.7 (fast, flow)
     - 1.2% of the die over 100%, no overflow
     - 0
     - 4,274.7 cells, 1,484.7 memories
     - ``int_sink_route_3.rst``
   * - int_sink routing 4
     - int_sink
     - routed, ECO on extracted wires, GDS
     - +27.3 (flow)
     - 0
     - +12.7 (fast, flow)
     - 0.9% of the die over 100%, no overflow
     - 0
     - 4,326.1 cells, 1,484.7 memories
     - ``int_sink_route_4.rst``
   * - int_sink sign-off 1
     - int_sink
     - whole sign-off of routing 3d; failed placement taps, lvs wells, crossings, ir, record
     - +64.3 (sign-off)
     - 0
     - +10.5 (sign-off)
     -
     - 0
     - 4,274.7 cells, 1,484.7 memories
     - ``int_sink_signoff_1.rst``
   * - int_sink sign-off 2
     - int_sink
     - whole sign-off; failed slack (one end), ir, record
     - -7.2 (sign-off)
     - -7.2
     - +2.8 (fast, sign-off)
     - 0.9% of the die over 100%, no overflow
     - 0
     - 4,378.1 cells, 1,484.7 memories
     - ``int_sink_signoff_2.rst``
   * - make signoff 1
     - both
     - clean checkout of b5294d9 to GDS and both sign-offs: partition PASS, top OPEN on slack, ir, record
     - -7.2 (top, sign-off)
     - -7.2
     - +2.8 (fast, top)
     - 0.9% of the die over 100%, no overflow
     - 0
     - as sign-off 2
     - ``make_signoff_1.rst``
   * - int_sink IR 1
     - int_sink
     - new bump plan, M8 and M9 on a copy of the routed top; ir check only
     - not run
     - not run
     - not run
     -
     - not run
     - as sign-off 2
     - ``int_sink_ir_1.rst``
   * - int_sink clock tree 2, trials c4 to c10
     - int_sink
     - designed clock distribution on a copy of the top, to GDS, slack and electrical checks
     - +9.2 to +92.6 (sign-off)
     - 0
     - +6.5 to +11.6 (fast, sign-off)
     - none to 0.9% over 100%; c10 overflowed (12,834) and stopped
     - 0 (c4 to c9)
     - not read (29,800 to 30,500 cells)
     - ``int_sink_cts_2.rst``
   * - sink_pipe sign-off 7
     - sink_pipe
     - whole sign-off of the rebuilt partition (same layout as sign-off 6): SIGNOFF PASS
     - +73.8 (sign-off)
     - 0
     - +11.2 (fast, sign-off)
     - 0
     - 0
     - 9,088.6
     - ``sink_pipe_cts_2.rst``
   * - int_sink sign-off 3
     - int_sink
     - delivered top, whole sign-off with --record: SIGNOFF PASS
     - +60.9 (sign-off)
     - 0
     - +11.1 (fast, sign-off)
     - the global route after repair reported an overflow of 17,211 (7% of the die over, up to 152% at the middle channel by ``u_pipe3``); detailed routing closed with 0 violations
     - 0
     - 4,227.3 cells, 1,484.7 memories
     - ``int_sink_signoff_3.rst``, ``int_sink_cts_2.rst``
   * - make signoff 2, release runs
     - both
     - clean checkout of 4ac36fa to GDS, whole sign-off of each level, own checks, then ``--release`` on each level: SIGNOFF PASS at both levels, clock-offset check failing
     - +73.8 / +60.9 (sign-off)
     - 0
     - +11.2 / +11.1 (fast, sign-off)
     - as sign-off 7 and 3
     - 0
     - as sign-off 7 and 3
     - ``make_signoff_2.rst``
   * - int_sink clock tree 3, trials c11 and c12
     - int_sink
     - report clock gates sized and judged at both corners, on a copy of the top, to GDS, slack, electrical and clock checks
     - +58.2 (c11); -114.1 (c12, stopped)
     - 0 (c11)
     - +9.9 (fast, sign-off, c11)
     - c12: 15,235 after repair at global route
     - 0 (c11)
     - not read
     - ``int_sink_cts_3.rst``
   * - make signoff 3, release 1.0
     - both
     - clean checkout of fd757bc to GDS, whole sign-off of each level, own checks, ``--release`` on each level: SIGNOFF PASS at both levels, clock-offset check failing on 4 pairs
     - +73.8 / +58.2 (sign-off)
     - 0
     - +11.2 / +9.9 (fast, sign-off)
     - not read
     - 0
     - 6,279.6 / 4,250.3 cells
     - ``make_signoff_3.rst``
   * - int_sink clock tree 4, trials c13 to c18
     - int_sink
     - launching clock gates put on their registers and centred on the partition's capturing registers by pin, on a copy of the top, to GDS, slack and electrical checks, clock-offset check, flat timing from c16
     - +41.1 (c18)
     - 0
     - +11.5 (fast, sign-off, c18)
     - not read
     - not read
     - 33,282 cells (c18)
     - ``int_sink_cts_4.rst``
   * - make signoff 4, release 1.1
     - both
     - clean checkout of db6c5d2 to GDS, whole sign-off of each level, own checks, ``--release`` on each level: SIGNOFF PASS at both levels, every own check passing
     - +73.8 / +41.1 (sign-off)
     - 0
     - +11.2 / +11.5 (fast, sign-off)
     - not read
     - 0
     - 6,279.6 / 4,402.7 (cell area)
     - ``make_signoff_4.rst``
   * - ECO 1 testbench
     - int_sink
     - strict FIFO sweep on the patched RTL and on the release 1.1 RTL, design and bench checks of ``int_sink_eco1``
     - not timed
     -
     -
     -
     -
     -
     - ``eco1_bench.rst``
   * - ECO 1 layout
     - int_sink
     - patched RTL synthesized, its changed cones taken into release 1.1's routed top, 80 nets routed again, final reports
     - +41.3 (flow)
     - 0
     - +11.2 (fast, flow)
     - not read
     - 41 (as release 1.1)
     - 33,285 cells
     - ``eco1_layout.rst``
   * - int_sink_eco1 sign-off 1
     - int_sink
     - whole sign-off of ECO 1's top with ``--record``: SIGNOFF PASS
     - +40.1 (sign-off)
     - 0
     - +11.5 (fast, sign-off)
     - not read
     - 0
     - 4,403.2 (cell area)
     - ``eco1_signoff_1.rst``
   * - make signoff 5, release 1.2
     - all
     - clean checkout of 1c65643 to GDS, ECO 1 on release 1.1's top, whole sign-off of ``sink_pipe``, ``int_sink`` and ``int_sink_eco1``, own checks on both tops, ``--release`` on ``int_sink_eco1``: SIGNOFF PASS at all three, every own check passing
     - +73.8 / +41.1 / +40.1 (sign-off)
     - 0
     - +11.2 / +11.5 / +11.5 (fast, sign-off)
     - not read
     - 0
     - 6,279.6 / 4,402.7 / 4,403.2 (cell area)
     - ``make_signoff_5.rst``
   * - int_sink release 2.0, analysis 1
     - int_sink
     - release 1.2's top read again: hold cells by path class, the header registers' clock and hold
     - +40.1 (sign-off)
     - 0
     - +11.5 (fast, sign-off)
     - not read
     - not run
     - 4,403.2 (cell area)
     - ``int_sink_r2_analysis.rst``
   * - int_sink release 2.0, clock tree 1 (t1 to t28)
     - int_sink
     - trials of release 2.0's top to GDS, seven of them with sign-off's slack check
     - -183.5 to +76.3 (flow); +57.2 in t28 (sign-off)
     - 0 in t28
     - +3.0 to +11.7 (fast, flow)
     - not read
     - 41 supply markers, as every top
     - 4,170.7 to 4,424.3 (cell area)
     - ``int_sink_r2_clock_tree_1.rst``
   * - int_sink release 2.0, sign-off 1
     - all
     - make signoff on the flow of trial t8 (16b8aa3): SIGNOFF PASS at ``sink_pipe``, FAIL at ``int_sink_r2`` (hold, clock slew, goals, record)
     - +12.9 (sign-off)
     - 0
     - -1.0 (fast, sign-off)
     - not read
     - 0
     - 4,267.5 (cell area)
     - ``int_sink_r2_signoff_1.rst``
   * - int_sink_r2 sign-off record
     - int_sink
     - whole sign-off of trial t28's top with ``--record``, without its GDS (drc and lvs failed for want of it)
     - +57.2 (sign-off)
     - 0
     - +4.1 (fast, sign-off)
     - not read
     - not run
     - 4,192.5 (cell area)
     - ``make_signoff_6.rst``
   * - make signoff 6, release 2.0
     - all
     - clean checkout of f0d347b (4c56825 from the top's sign-off on) to GDS, whole sign-off of ``sink_pipe`` and ``int_sink_r2``, own checks on the new top, ``--release`` on ``int_sink_r2``: SIGNOFF PASS at both, every own check passing but the clock-offset target
     - +73.8 / +57.2 (sign-off)
     - 0
     - +11.2 / +4.1 (fast, sign-off)
     - not read
     - 0
     - 6,279.6 / 4,192.5 (cell area)
     - ``make_signoff_6.rst``
   * - sink_pipe release 2.1, layout 1 (p1 to p3)
     - sink_pipe
     - routed, with spare islands; p1 with power recovery in the clock tree stage, dropped
     - +21.7 / +61.3 / +50.4 (flow)
     - 0
     - +8.4 (fast, p3, flow)
     - not read
     - 0
     - 6,379.5 (cell area, p3, sign-off)
     - ``sink_pipe_r21_layout_1.rst``
   * - int_sink release 2.1, layout 1 (t1 to t5)
     - int_sink
     - routed on release 2.1's partition, with spare islands; t2 stopped at global routing (overflow)
     - -22.6 / - / +38.4 / -64.9 / +55.5 (flow)
     - 0 (t5)
     - +3.7 (fast, t5, flow)
     - t2 overflowed
     - 0
     - 4,165.8 (cell area, t5, sign-off)
     - ``int_sink_r21_layout_1.rst``
   * - Spare cells of release 2.1
     - both
     - spare-cell check on the routed layouts of p3 and t5, and its bad inputs
     -
     -
     -
     -
     -
     - 83.5 / 64.9 (spares)
     - ``spares_r21.rst``
   * - ECO 1 on the spare cells of release 2.1
     - int_sink
     - mapping of ECO 1's 40 added cells onto t5's spares
     -
     -
     -
     -
     -
     -
     - ``eco1_spare_mapping.rst``
   * - make signoff 7, release 2.1
     - all
     - clean checkout of 6dfaa78 (1ec7eb2 from the top's layout on) to GDS, whole sign-off of ``sink_pipe_r21`` and ``int_sink_r21``, own checks on both levels, ``--release`` on ``int_sink_r21``: SIGNOFF PASS at both, every own check passing but the clock-offset target at the fast corner
     - +55.7 / +57.8 (sign-off)
     - 0
     - +9.1 / +4.2 (fast, sign-off)
     - not read
     - 0
     - 6,379.5 / 4,165.8 (cell area)
     - ``make_signoff_7.rst``
   * - ECO 2 of release 2.2
     - both
     - ECO 2 on release 2.1's routed levels in metal alone: five spares of the partition's ``flow_2`` and one inverter of the top's ``fifo_0``, the changed nets routed with every other wire held; trials with the open tie-high cells, which sign-off's frozen check counted as added
     - +50.4 / +55.5 (flow)
     - 0
     - +8.4 / +3.7 (fast, flow)
     - 0
     - 0
     - 6,379.5 / 4,165.8 (cell area)
     - ``eco2_layout_1.rst``
   * - ECO 2 bench
     - both
     - ECO 2's model and testbench patches: bench, faults and mutants of both levels
     -
     -
     -
     -
     -
     -
     - ``eco2_bench.rst``
   * - make signoff 8, release 2.2
     - all
     - clean checkout of ec1ee45 (25ee8fb from the partition's sign-off on) to GDS, ECO 2 at both levels, whole sign-off of ``sink_pipe_eco2`` and ``int_sink_eco2``, the hand-off, own checks, ``--release`` on ``int_sink_eco2``: SIGNOFF PASS at both, no cell added, removed, resized or moved
     - +55.7 / +57.8 (sign-off)
     - 0
     - +9.1 / +4.2 (fast, sign-off)
     - not read
     - 0
     - 6,379.5 / 4,165.8 (cell area)
     - ``make_signoff_8.rst``
   * - ECO 3 of release 2.3
     - int_sink
     - ECO 3 on release 2.2's routed top in metal alone: spare ``AO22x1`` ``mux1`` of ``egress_0`` gates ``rpt_tvalid`` with the management reset, four nets routed with every other wire held; whole sign-off of both levels on the working build
     - +55.5 (flow) / +57.8 (sign-off)
     - 0
     - +3.7 (fast, flow) / +4.2 (fast, sign-off)
     - 0
     - 0
     - 4,165.8 (cell area)
     - ``eco3_layout_1.rst``
   * - ECO 3 bench
     - int_sink
     - ECO 3's testbench patch: ``rpt_tvalid`` judged from the first management edge of every reset, ten resets with a report offered; bench, faults and mutants
     -
     -
     -
     -
     -
     -
     - ``eco3_bench.rst``
   * - make signoff 9, release 2.3
     - all
     - clean checkout of 27bcb72 to GDS, ECO 2 at both levels and ECO 3 at the top, byte for byte the working build's; SIGNOFF PASS for ``sink_pipe_eco2``; the top's sign-off not ended when recorded
     - +55.7 (sign-off, partition)
     - 0
     - +9.1 (fast, sign-off, partition)
     - not read
     - 0
     - 6,379.5 (cell area, partition)
     - ``make_signoff_9.rst``
