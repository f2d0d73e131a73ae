int_sink routing 3: scan enable slew, hold on the global routes
===============================================================

The routed top after ``int_sink_route_2.rst``, checked between layouts by
``signoff run signoff/int_sink.toml --only slack,electrical,clocks --out build/signoff_top_timing``
(about 25 minutes at four threads, 20 of them in ``clocks``). Runs 3a to 3d are layouts of the
same flow with one or two changes each. Run 3d is on later top RTL (the merge's held counts through
a power cycle of the pipes), from synthesis on.

Scan enable slew
----------------

Run 3a passed ``slack`` and failed ``electrical`` at every mode and corner::

    fail slew/func/SS: 4 pins over; worst scan_en_buffer_2_7/A 0.5442 ns (at most 0.32)

The scan enable tree is built by the stitch script and held with dont_touch through placement.
Every mode holds ``scan_en`` constant, so no repair looks at its nets, and the upper levels span
the die with one buffer each. Run 3b released the tree after placement and lifted the constant for
the repair after placement. Its upper nets were then buffered, but the leaf nets grew as hold
buffers and legalizing spread the flops, and 39 test enable pins were over the limit at the slow
corner (worst ``g_stream[2].u_hdr_fanout.pipe_data[289]$_DFF_P_/SE``, 0.377 ns). From run 3c on,
every slew repair (after placement, after the tree and on the global routes) lifts the constant
for its own call, and a leaf buffer drives 12 test enable pins, not 16. Run 3b passed ``slack``
(setup +5.5 ps, hold +10.0 ps) and ``clocks``.

Setup and hold
--------------

The first layout with the released tree reached -28.5 ps at the slow corner after routing, on a
header control path (``hdr2_valid`` to ``g_stream[2].u_hdr_fanout.pipe_end``), where the hold
repair on extracted wires had added three buffers behind a long wire. In run 3b setup repair keeps
15 ps in hand.

Run 3c then failed setup at 47 header data ends of stream 2, worst -20.1 ps. Each carried seven
hold cells, while hold at the fast corner had 76.6 ps to spare::

    hdr2_data[211] (in)                                   1053.6
    input20685/Y (BUFx2_ASAP7_75t_R)           33.5       1087.1
    hold28857/Y (HB4xp67_ASAP7_75t_R)         118.2       1205.3
    hold28858/Y (HB4xp67_ASAP7_75t_R)         125.2       1330.5
    hold41549/Y ... hold41553/Y (BUFx2)       5 x 29      1486.0
    g_stream[2].u_hdr_fanout.pipe_data[211]$_DFF_P_/D     -20.1 (VIOLATED)

The five buffers came from the hold repair on the global routes. There the clock of stream 2's
fan-out registers read 437 ps at the fast corner against a reference of 339 ps (hold -81.3 ps at
the worst end, 497 ends), and the repair stopped at its buffer cap. Extracted, the same clock is
371 ps. From run 3d on, hold is repaired after the tree and on the extracted wires only, and the
global routes get setup repair alone (run 3d).

The router also stopped once with 11 violations after eight rounds, shorts on M7 over u_pipe0
where the header bus of u_pipe2 crosses, and extraction refused the layout. A second
``detailed_route`` on the routed database cleared them in 16 seconds, so the route and ECO steps
call it again while violations remain, twice at most.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS, slow and fast (ps)
     - Router violations
     - Electrical
   * - 3a, memories moved, scan enable tree held
     - +5.1
     - 0
     - +30.7, +11.5
     - 0
     - fail, 4 pins (0.544 ns)
   * - 3b, tree released after placement, setup margin 15 ps, second router call
     - +3.4 (flow), +5.5 (sign-off)
     - 0
     - +25.5, +10.2 (flow), +10.0 (sign-off)
     - 0 after a second call
     - fail, 39 pins (0.377 ns)
   * - 3c, slew repair at every stage, 12 pins a leaf
     - -20.1
     - -212.3
     - +29.5, +9.5
     - 0
     - not run
   * - 3d, no hold repair on the global routes
     - +74.1
     - 0
     - +37.5, +10.7
     - 0
     - pass

Figures without a note are the flow's own, on its extraction at the slow and fast corners.

Run 3d, by the flow's own extraction: 32,669 cells (6,769 of them delay cells from hold repair),
4,274.7 um2 of cells, 1,484.7 um2 of memories, 79.6% of the die less the notch used with the
partitions, 8.7% SLVT, no router violation and no antenna violation. Global routing left 1.2%
of the die over 100% of what detailed routing can fill, in the hub at the FIFO memories, with no
overflow. Its sign-off figures are in ``int_sink_signoff_1.rst``.
