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
