int_sink floorplan and placement 1
==================================

The first floorplan and timing-driven placement of the top, from the netlist of its first
synthesis, by ``make place-int_sink``. The partition is a black box in synthesis. In runs 1 to 5
it stands in the layout as the abstract that its placement step writes, and from run 3 on its
timing is a slow-corner view written from that placed database, which still counted the
partition's input driver into its arcs (some 25 ps, on the safe side for setup). Run 6 takes the
partition's hand-off views instead, the abstract and the slow-corner Liberty written from its
routed database with its clock tree built. Timing is at the slow corner with ideal clocks at the
top, 5% derates on cells and nets, 10% on the two memories, and the 28 ps and 8 ps
uncertainties.

Synthesis
---------

The netlist has 12,140 cells, 5,145 of them registers, and 3,453.4 um2 of cells and memories.
Synthesis's own layout estimate met 941 ps with 2 ps to spare; its latest paths are the
saturating counters of the report merge.

Floorplan
---------

The partition's outline moved during these runs as its own flow settled (189.594 x 98.820,
188.298 x 98.280, 189.108 x 98.550 and 189.162 x 98.550 um). Every figure of the top follows
from it, and those below are from run 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, bounding box
     - 463.968 x 232.740 um
   * - Notch at the northeast corner
     - 62.208 x 110.430 um, no rows, every metal layer blocked
   * - Die area less the notch
     - 101,115 um2
   * - Partition abstract
     - 189.162 x 98.550 um, four placements, all R0
   * - Gap between partitions, side by side
     - 11.718 um (channel of 11.664 um and the outline's rounding to the site grid)
   * - Gap between the rows, and to the north and south edges
     - 11.880 um
   * - West channel beside u_pipe0, hub to u_pipe2
     - 11.664 um
   * - Hub
     - 62.208 x 122.310 um, four fakeregfile_128x64 and one fakeram7_128x64
   * - Taps and end caps
     - 1,259 and 3,222
   * - Utilization after placement, cells, taps, memories and partitions over the die less the
       notch
     - 78.1%
   * - Utilization after placement of the top's own area
     - 16.5%

The upper row holds u_pipe0 and u_pipe1, the lower row the hub, u_pipe2 and u_pipe3, which
makes the L. The FIFO macros stand on the hub's south edge in two mirrored pairs (R0, MY), with
a 14 um logic column at the west edge and a 14 um channel between the pairs for their pins. The
threshold table stands at the hub's north edge with its pins toward the logic column.

Header inputs, strip outputs, ``core_clk`` and ``core_rst_n`` are on the north edge on M5, at
two tracks a pin. Each stream's group is centred over its partition's header pins and in their
order, so the buses of u_pipe2 and u_pipe3 drop straight over u_pipe0 and u_pipe1; the header
groups span 49.7 to 102.4, 111.9 to 164.6, 250.6 to 303.3 and 312.8 to 365.5 um for streams 0, 2,
1 and 3. The strip pins of pipes 0 and 2 follow stream 2 with the clock and reset, those of pipes
1 and 3 follow stream 3. Reports, power control, ``mgmt_clk``, ``mgmt_rst_n`` and the test
ports are on the west edge on M4, centred on the FIFO macros.

Grid and bumps
--------------

The top's grid has rails on M1 and M2 and straps on M5, M6 and M7 on VDD and VSS in its own
area. Over each partition M7 straps take VDD_SW and VSS from M8 to the partition's M6 pins. M8
and M9 carry VDD, VSS and VDD_SW over the whole die. A scan of the grid after the floorplan of
run 6 found VDD only outside the partitions below M8, VDD_SW below M8 only over them (its M7
straps reach 0.51 um past a partition's edge where they meet an M8 strap that crosses it), no
supply shape in the notch, and no two supply shapes of different nets closer than 40 nm on M5 to
M9. ``check_power_grid`` finds all three nets connected.

The committed bump plan has 39 sites on a 50 um array with its origin at (2.0, 24.0) um.

.. list-table::
   :header-rows: 1

   * - Region
     - VDD_SW
     - VSS
     - VDD
   * - u_pipe0, u_pipe1, each
     - 3
     - 3
     - 0
   * - u_pipe2, u_pipe3, each
     - 4
     - 4
     - 0
   * - Hub
     - 0
     - 1
     - 1
   * - North channel
     - 0
     - 4
     - 3
   * - Channel between u_pipe0 and u_pipe1
     - 0
     - 1
     - 1

A 50 um array can put two rows of sites over each row of partitions and one row over the
north channel, with every pad on the die, only if the partitions are at least 96.1 um tall with
these channels. The planned 85 um outline could not have met both rules, and the partition's
98.55 um does. The site nearest a partition's edge is then 1.17 um from it, so some 16 um pads
hang over a channel. The plan was made for the 189.108 um outline and still meets every rule on
the 189.162 um one.

Placement timing
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition timed
     - Setup WNS (ps)
     - Cells
   * - 1
     - first floorplan, u_pipe0 against the west edge, no timing repair
     - no
     - -32.9
     - 17,240
   * - 2
     - west channel beside u_pipe0, setup repair after placement
     - no
     - +164.0
     - 16,382
   * - 3
     - the partition's slow-corner view read
     - yes
     - +198.6
     - 21,701
   * - 4
     - the placer's own buffering left out
     - yes
     - +177.3
     - 17,869
   * - 5
     - strip pins of pipes 1 and 3 east of their headers, reset bounds ending at the
       synchronizer stages
     - yes
     - +177.4
     - 19,120
   * - 6
     - the partition's hand-off views from its routed database
     - yes
     - +92.7
     - 17,786

In run 1 the worst path ran from ``in_header`` of stream 3 in the north channel to
``u_pwr_seq.fanout_open``, which the placer had pulled toward the hub. With u_pipe0 against the
west edge the only way between the north channel and the hub was the channel between u_pipe0
and u_pipe1, so the wire took two slew buffers of 80 ps each::

    g_stream[3].u_hdr_fanout.in_header$_DFFE_PP_/QN    78.6    78.6
    ...  OR4x1 (slew 174), OR3x1, OA331x1, AO221x1, AND3x1 ...
    load_slew5633/Y (BUFx3_ASAP7_75t_R)                82.9   866.7
    u_pwr_seq.fanout_open$_DFF_P_/D                    36.0   902.7
    slack (VIOLATED)                                          -32.9

A west channel beside u_pipe0 joins the north channel to the hub and shrinks the notch by as
much; with setup repair after placement the path met. Run 3 times the partition's boundary. In
it the placer's timing-driven buffering on its early, rough places left 6,913 buffers, and run
4 leaves that to repair on the final places, for 3,800 fewer cells and 21 ps less slack. The
count of repair buffers moves by about a thousand from one run to the next with the same inputs
but for small changes of pins or constraints, as run 5 shows.

Run 6 is the first whose partition view holds its clock tree, so the boundary paths count the
partition's clock latency, and its scan chains are stitched, so the scan pins have arcs. The
worst path is now a strip output: the strip register of stream 3 sits near u_pipe3's strip pins
in the middle channel, and its output crosses u_pipe1 to the north edge with a slew of 300 ps.

.. list-table::
   :header-rows: 1

   * - Paths (run 6)
     - Worst slack (ps)
   * - strip outputs (``strip3_len[7]``)
     - +92.7
   * - scan inputs to the partitions, partitions' scan outputs to ``scan_out``
     - +188.7, +152.1
   * - header inputs to the fan-out registers
     - +223.9
   * - partitions' reports to the merge registers
     - +228.6
   * - fan-out registers to the partitions' header pins
     - +469.4
   * - report outputs
     - +484.1
   * - mgmt_clk (``rpt_tready`` to the FIFO's read pointer)
     - +360.1
   * - crossings (bounds of 941 ps), reset ports to their synchronizers (recovery)
     - +373.6, +408.4
   * - hold, ideal clocks
     - +5.5

Run 6 has 2,212 input and 310 output port buffers and 2,774 buffers from slew, load and length
repair; setup repair added none.

Checks
------

``check_setup`` finds no unconstrained endpoint and no input without a delay but the two reset
ports, which have a bound instead. Early sign-off (lock, placement taps, sdc, constrained and
exceptions in all three modes) passed on the synthesized netlist and on the placed DEFs of runs
2, 5 and 6, with a configuration kept in the build folder, since the project has no sign-off
configuration for the top yet. Only the run on run 6 had the partition's views, so only it
judged the paths into and out of the partitions; it timed 23,368 endpoints, 140 of them under
exceptions. With the placed partition's single view given for every corner, the run on run 3
failed only the sdc check's derate rule, which takes one view for all corners as a typical view
alone.

Not run or not judged: scan flops and chains at the top, the clock tree, routing, static IR
drop, the fast corner, and the modes ``pipes_off`` and ``shift`` beyond the early checks.
