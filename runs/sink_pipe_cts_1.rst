sink_pipe clock tree 1 and 2
============================

The clock tree is built at the slow corner in a session with the slow libraries alone, with
clock wires estimated as M5 (``set_wire_rc -clock -layer M5``) and a tree of BUFx4, BUFx6f,
BUFx8 and BUFx12f. A second session loads the slow and fast corners, reads the constraints again
behind the tree so that the port budgets count from the mean clock arrival, and repairs setup
and then hold with a hold margin of 5 ps, by ``make cts-sink_pipe``. The four banks are clocked
through their own clock gates, which stay on the register tree.

Run 1, no bound on skew
-----------------------

The tree builder spent skew on timing. It placed 1,189 clock buffers, with an insertion delay
of 152.8 to 299.6 ps (skew 146.8 ps) and at most 45.9 ps of slew at a register.

The clock gates of the banks sat next to the root, so the banks were clocked at 160 to 218 ps
against up to 300 ps at the flops. With the constraints read behind the tree, the gating checks
of those clock gates failed by 135 ps, since ``scan_en`` counts from the mean arrival and their
clock pins were clocked 230 ps before it, and the header input registers, clocked late, failed
hold by 58 ps. The sign-off also holds the registers on port paths to 5% of the period around
the mean arrival, which a spread of 147 ps breaks.

Run 2, skew bound of 25 ps
--------------------------

``-max_skew 25`` gave a balanced tree with the banks on it: an insertion delay of 293.4 to
306.4 ps (skew 13.0 ps), at most 41.9 ps of slew at a register and 15,335 um of clock wire.

The banks' clock pins came to 319 to 321 ps, about 30 ps after the flops, which leaves their
50 ps hold to the repair. The builder puts a buffer behind every clock gate. Leaving the root
cell to the builder, instead of naming BUFx12f, made those buffers BUFx4 and BUFx6f (1,504 in
all) and took the utilization from 51.2% to 50.2% before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Clock buffers
     - 1,189
     - 1,504
   * - Latency at the flops, estimated (ps)
     - 153 to 300
     - 293 to 306
   * - Setup WNS before repair, slow (ps)
     - -134.9
     - -19.8
   * - Hold WNS before repair, slow (ps)
     - -57.7
     - -47.3
   * - After repair: setup slow, hold slow, hold fast (ps)
     - not repaired
     - +0.6, +28.7, +6.7
   * - Hold buffers
     -
     - 1,778
   * - Utilization after repair
     -
     - 51.0%

Most of the hold buffers sit on the 578 input registers. Their inputs have a minimum delay of
0 ps from the mean clock arrival, and the 5% derates on a clock path of about 290 ps, with no
common path to take back against the port's reference, cost some 30 ps of hold on each.

Not judged here: the tree after routing and extraction, which ``sink_pipe_route_1.rst`` gives,
and clock slew at the typical corner, which the sign-off measures (25.5 ps against its 60 ps).
