int_sink clock tree and hold repair 1
=====================================

The first clock trees of the top, on the placement with scan (``make cts-int_sink``), and the
repair after them at the slow and fast corners. The top's scan flops were swapped after the
floorplan (5,101 flops, 44 synchronizer and reset synchronizer flops left off the chains and
listed) and stitched after a first global placement into chains 8 and 9 (2,280 flops each, core
clock) and 10 (541 flops, management clock). Timing is at the slow corner on placement
estimates, with the partition's hand-off views.

Tree
----

The tree builder takes the partitions' clock pins as sinks with the insertion delay of their
views (281 ps at the slow corner). The pipe clock therefore reaches the four ``clk`` pins some
280 ps ahead of the top's registers, and the registers end late. The tree builder gave
``core_clk`` an insertion delay of 380.8 to 684.1 ps (skew 303.4 ps, at most 45.5 ps of slew at a
register), a span that runs from the partitions' pins to the registers, and ``mgmt_clk`` 197.5 to
201.4 ps (skew 3.9 ps, at most 41.0 ps of slew). The ``core_clk`` tree's
4,583 register clock pins lie between 651.6 and 675.6 ps (mean 660.2 ps), and the header, strip and
report registers within 13 ps of that mean. ``mgmt_clk`` has 567 sinks within 4 ps.

The pipe clock gate stood beside u_pipe2's clock pin, and its branch to the pins took six
buffers. Placing the gate at the centre of the four pins' box and holding it there made the tree
longer (registers at a mean of 773.3 ps), since the tree builder then drew the whole tree out to
the gate's new place. The gate is left to the tree builder.

Hold
----

The header inputs have a minimum delay of 0 from the mean clock arrival. With derates of 5% on
a tree of 660 ps, the late capture clock and the early reference differ by about 66 ps, so every
header input misses hold before repair::

    Startpoint: hdr0_data[484] (input port clocked by core_clk)
    Endpoint: g_stream[0].u_hdr_fanout.pipe_data[484]$_DFF_P_
     610.1  610.1   clock network delay (propagated)
      26.8  637.6 v input26862/Y (BUFx2_ASAP7_75t_R)
     710.6  710.6   clock network delay (propagated)
           -93.8   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Hold buffers
     - Setup WNS, slow (ps)
     - Hold WNS, slow and fast (ps)
   * - default buffer cap (20%)
     - 4,940, stopped at the cap
     - +48.2
     - -93.8, -57.0
   * - cap 60%
     - 12,013 (BUFx2)
     - +2.0
     - +17.3, +5.4
   * - cap 60%, the kit's delay cells freed for hold repair alone
     - 5,088
     - +6.7
     - +14.0, +7.2

The 2,635 endpoints are the header inputs, the scan inputs and the report and ready paths out
of the partitions. The delay cells (HB1xp67 to HB4xp67) stay banned for every other step. The
worst setup path after repair was a header control path (``hdr1_start`` to
``g_stream[1].u_hdr_fanout.pipe_start``), which carries both its logic and hold buffers.

Not judged here: global routing, extracted wires, the modes ``pipes_off`` and ``shift``.
