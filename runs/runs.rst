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
