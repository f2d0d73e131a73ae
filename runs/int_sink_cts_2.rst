int_sink clock tree 2: designed clock distribution
==================================================

The top's registers were clocked about 660 ps after the core clock pin at the slow corner on the
flow's extraction (562 ps by the sign-off's), since the tree builder balanced them to the
partitions' clock pins plus the 283 ps of the partitions' RVT trees, and it reached those pins
through nine levels from a pipe clock gate that it had placed by the south edge. The 5% derates
on that depth, and one fan-out data gate (``ICGx1``) of 547 registers whose tree spanned two
channels and ran 34 ps late at the slow corner and 85 ps late at the fast one, led to 6,290 delay
cells, the setup miss of sign-off 2 and the clock-offset misses (``int_sink_route_4.rst``).

The fix, described in the plan's section Clock distribution and reviewed as C1 to C8 in the
design review:

- the partition's tree of SLVT buffers (``sink_pipe_cts_2.rst``), 178 ps at the slow corner;
- ``core_clk`` on the south edge between the northern partitions' clock pins, the pipe clock gate
  at the pin and a placed trunk of ``BUFx12f`` SLVT buffers to the four partition pins;
- the top's own tree built without the partitions and balanced to their registers' mean
  insertion, on placement estimates, again on the global routes and last on the extracted wires;
- clock gates cloned at groups of at most 24 registers (8 where the enable comes from a
  partition) and placed at their centre, and the merge's report gates centred on the
  partitions' arrival.

Each idea was judged on a copy of the top (``build/int_sink_c``, ``make TOP=build/int_sink_c
route-int_sink``, about 4 minutes) with sign-off's ``slack`` and ``electrical`` checks and the
project's clock-offset and flat-timing checks on its exports.

Trials
------

Arrivals are the means of the registers of each level at the slow corner, read by ``make
check-skew`` on the sign-off's extraction; pairs over are those of the clock-offset check at the
slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Top / partitions (ps)
     - Pairs over 28 ps, worst (ps)
     - Setup / hold, sign-off (ps)
     - Delay cells
   * - sign-off 2 (before)
     - stock tree
     - 562.0 / 553.1 to 559.7
     - 4 / 146, -78.6 / +37.0
     - -7.2 / +2.8
     - 6,290
   * - c4
     - trunk, clones of 24, balance on placement estimates only
     - 357.0 / 319.0 to 339.5
     - 1,614 / 1,600, +65.5 / +57.4
     - +42.6 / +9.3
     - 4,300
   * - c5
     - balance again on global routes and extracted wires, with the partitions' mean insertion
     - 352.8 / 347.0 to 360.4
     - 54 / 188, -37.9 / -34.1
     - +49.2 / +9.3
     - 5,357
   * - c6
     - partitions 5 ps after the top; report gates centred on extracted wires
     - 394.7 / 406.0 to 411.7
     - 81 / 132, +32.3 / +34.4
     - +27.4 / +6.8
     - 5,777
   * - c7
     - no offset; a ``BUFx2`` as a fine step of the balance
     - 370.9 / 374.8 to 387.2
     - 193 / 160, +45.1 / +39.0
     - +31.2 / +6.5
     - not read
   * - c8
     - trunk buffers only; gates centred within half a buffer
     - 353.9 / 347.0 to 361.4
     - 53 / 230, -36.0 / -47.2
     - +92.6 / +10.7
     - not read
   * - c9
     - a third more clock-gate groups than the limit needs
     - 358.7 / 354.6 to 361.2
     - 10 / 0, +33.3 / +25.6
     - +9.2 / +11.6
     - 4,418
   * - c10
     - report gates of at most 4 registers
     - global route overflow of 12,834, setup -446 ps after repair; stopped
     -
     -
     -

What the trials showed:

- Placement estimates put the trunk's branches within 6 ps of each other, while the extracted
  wires spread them over 21 ps and put the partitions up to 38 ps ahead of the top (c4). The last
  balance therefore runs in the ECO stage on the extracted wires (c5).
- The partitions' timing views give the earliest and latest register (138 and 178 ps at the slow
  corner), not the mean (161 ps), so the partition's view step now writes the mean.
- A ``BUFx2`` ahead of a branch start, meant as a 7 ps step, took 20 ps there (c7), so the balance
  uses the trunk's buffer alone and stops within half of its step.
- With groups filled to exactly 24, k-means put a few registers of the stream-2 fan-out into a
  group across ``u_pipe0``, 36 ps late (c8). A third more groups removed that (c9).
- Report gates of four registers made 370 gate copies whose enables repair could not buffer in
  the middle channel (c10).

The remaining misses of c9 are the report data into the merge's beat registers at the slow
corner (+33.3 ps for ``u_pipe0``): these registers sit half a gate branch after the partition's
mean, and the partition's report registers sit near the early end of its own spread of 13 ps.

Delivered layout
----------------

The flow as committed rebuilt ``build/int_sink`` from its floorplan, on the new bump plan and
grid (``int_sink_ir_1.rst``) and the partition of ``sink_pipe_cts_2.rst``. A first build balanced
the partitions to the top's mean at the slow corner. Its flat timing failed hold at the fast
corner by 4.7 ps on a header input of stream 2 (``hdr2_data[64]``), because flat timing counts the
input ports from the mean of all registers, the partitions' included, which ran about 15 ps ahead
of the top's at the fast corner; its clock-offset check had 28 pairs over at the slow corner and
199 at the fast one. A hold margin of 15 ps on the header inputs cured the first at the price of
2,543 more delay cells and was dropped. The committed flow instead clocks the partitions 7 ps
after the top's flops at the slow corner (``clock_pipe_offset``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2 (before)
     - Delivered layout
   * - Top register insertion, slow / fast, sign-off extraction (ps)
     - 562.0 / 320.7
     - 353.8 / 238.4
   * - Partition register insertion, slow / fast (ps)
     - 553.1 to 559.7 / 298.3 to 306.7
     - 358.6 to 363.5 / 222.6 to 229.1
   * - Partition pin arrival, slow, flow's extraction (ps)
     - 395.5 to 409.4
     - 220.2 to 226.6
   * - Clock gate copies
     - none
     - 286
   * - Cells, of them delay cells (flow)
     - 32,125, 6,290
     - 29,989, 4,137
   * - Setup / hold, sign-off, func (ps)
     - -7.2 (SS) / +2.8 (FF)
     - +60.9 (SS) / +11.1 (FF)
   * - Static IR drop VDD / VDD_SW / VSS
     - 3.15% / 2.01% / 2.90%
     - pass (figures in ``int_sink_signoff_3.rst``)
   * - Flat timing, worst setup / hold (ps)
     - -24.2 (SS) / -0.5 (FF)
     - +50.6 (SS) / +3.1 (FF), pass in every mode, 576 of 576 outputs at closed clamps in pipes_off
   * - Clock-offset pairs over 28 ps, slow / fast
     - 7 / 58 (make signoff 1)
     - 1 / 147, worst +28.1 / +40.1 ps

The tree builder built the top's own tree at 260.3 to 272.4 ps (skew 12.2 ps) on its estimate, and
``mgmt_clk`` at 132.8 to 138.2 ps. The balance added 7 buffers ahead of the top's tree and 6 to the
partitions' branches, and 25 buffers ahead of the merge's report gates.

What is left
------------

The clock-offset check still fails, on report data into the merge's beat registers only. At the
slow corner one pair is 0.1 ps over. At the fast corner the partitions' registers come 9 to 16 ps
ahead of the top's, because the trunk, whose delay is mostly in buffers, speeds up from the slow
to the fast corner (about 0.57 times) more than the top's tree with its longer wires (0.63
times); the partitions' own trees scale like the top's (161.2 to 103.6 ps, 0.64 times). The beat
registers sit half a gate branch after the partition's mean, so those pairs reach +40.1 ps. A
trunk with the same share of wire as the top's tree, or a balance at the fast corner for the
report interface alone, would be the next step. Flat timing and sign-off's slack, which time the
same paths with their real clocks, pass.
