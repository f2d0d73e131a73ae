int_sink clock tree 3: the report interface's clock gates
=========================================================

The layout of ``make signoff`` 2 (commit 4ac36fa, ``make_signoff_2.rst``) passed every sign-off
check at both levels, and of the project's own checks failed only the clock offset between the
levels: 147 pairs over 28 ps at the fast corner (worst +40.1 ps) and one at the slow corner
(+28.1 ps), all report data from a partition into the merge's beat registers
(``int_sink_cts_2.rst``, What is left). This record reads that layout, names the cause and judges
two changes on a copy of the top.

Reading the released layout
---------------------------

The beat registers of each partition sit behind 22 copies of the merge's report gate
(``u_beat_gate``), 88 in all, each of one to seven registers, with no buffer below the gate. A
timing session of the routed top (``6_final.odb``) with sign-off's extraction of each corner, one
corner loaded at a time, gave for these gates (late arrivals, ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Gate masters
     - ``ICGx1``: 39 LVT, 6 RVT, 43 SLVT
     -
   * - Gate delay, clock pin to registers (mean, range)
     - 26.7 (21.8 to 34.8)
     - 14.4 (11.1 to 17.3)
   * - The same gates as ``ICGx1`` SLVT
     - 23.8 (13.8 to 29.6)
     - 13.4 (7.8 to 16.4)
   * - The same gates as ``ICGx2`` SLVT
     - 19.4 (14.1 to 22.6)
     - 11.2 (8.3 to 12.9)
   * - As ``ICGx3`` or ``ICGx4`` SLVT
     - 19.5, 20.1
     - 11.5, 12.1
   * - Gate clock pins
     - 361.8 to 387.7, in two clusters about 16 ps apart
     - 244.2 to 264.7
   * - Report pairs of the clock-offset check, per partition (min to max)
     - -21.7 to +19.3, -18.5 to +22.2, -20.0 to +28.1, -20.8 to +22.9
     - +0.8 to +27.1, +2.5 to +31.9, +10.1 to +40.1, +6.8 to +34.7

Three things add up. The branch of a report gate is the gate's own delay. The centring of
``int_sink_cts_2.rst`` adds a buffer of about 15 ps ahead of a gate whose pin lies more than half
a buffer before its target, so the pins stand in two clusters one buffer apart. And the top's tree
to these gates speeds up less from the slow to the fast corner (0.68 times) than the pipe clock's
trunk with the partitions' trees (0.62 times), so a gate centred at the slow corner has its
registers about 16 ps further after the partition's at the fast corner. At the slow corner the
pairs span 50 ps of the 56 ps window, and the drift of 16 ps at the fast corner cannot fit into
what is left, whatever single shift the gates get.

Trials
------

Each trial rebuilt the top from the released partition with ``make gds-int_sink`` on a copy of
the repository, ran sign-off's ``slack``, ``electrical`` and ``clocks`` checks (``make
timing-int_sink``) and the project's clock-offset check on that export.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock gate copies
     - Window of the report gates at the ECO, flow's estimate (ps)
     - Sign-off slack, setup / hold (ps)
     - Clock-offset pairs over 28 ps, slow / fast (worst)
   * - released layout
     - ``ICGx1`` gates, centred at the slow corner
     - 286
     - not reported
     - +60.9 / +11.1
     - 1 / 147 (+28.1 / +40.1)
   * - c11
     - gates that sample an enable from a partition sized to ``ICGx2`` SLVT; a buffer ahead of
       such a gate only while the window from its pin's earliest offset to its registers' latest,
       at the slow and the fast corner, lies more than half a buffer below zero
     - 286, 88 of them sized
     - -23.9 to +18.5, 52 buffers
     - +58.2 / +9.9, slack, electrical and clocks pass
     - 0 / 4 (-25.1 / -30.1)
   * - c12
     - c11, and gates whose registers drive a partition's input limited to 8 registers like the
       boundary gates
     - 530
     - -29.0 to +19.3, 38 buffers
     - setup -114.1 (``u_cfg_decoder`` gate enable, 160 endpoints) and -88.6 at ``scan_out[6]``;
       stopped
     - not read

With c11 the report pairs lie within -25.1 and +11.0 ps at the slow corner and -2.4 and +22.6 ps at
the fast corner. The header pairs of ``u_pipe3`` moved from -9.1 to +14.1 ps (slow) and -22.3 to
+5.9 ps (fast) on the released layout to -12.8 to +13.5 ps and -30.1 to -4.5 ps. The four pairs left are header data of ``u_pipe3`` at the fast corner (-30.1 ps):
the fan-out registers behind one copy of the stream-3 data gate, which the tree builder gave a
``BUFx12f`` below the gate, are clocked at 253.9 ps against the top's mean of 236.8 ps, and the
same registers are -12.8 ps from the partition at the slow corner. c12 aimed at those by giving
the launching gates the boundary gates' limit, which nearly doubled the gate copies; the enables of
the decoder's gates then missed setup by 114 ps, and it was not taken.

The trials ran no flat timing, scan shift, clamp, floorplan, power, IR, DRC or LVS check, and the
flow's report of the gates counts them at the clock tree stage only. The flow takes c11 (the
plan's section Clock distribution describes it), and ``make signoff`` 3 runs the whole sign-off
and every own check on it. The weaknesses of the rule found on review are C9 to C15 of the design
review. The header pairs of a gate with
a buffer level below it are the next step: a gate copy whose registers launch into a partition
would need either no buffer level (without c12's enable cost, for instance by sizing instead of
cloning) or a branch that the balance treats like the report gates'.

In ``make signoff`` 3 the changed flow rebuilt the same layout as c11 (its clock report is equal
line for line), and the whole sign-off passed at both levels. Flat timing passed in every mode with
+47.4 ps of setup (SS) and +3.8 ps of hold (FF), against +50.6 and +3.1 ps before, and the
clock-offset check kept the 4 header pairs of c11 (``make_signoff_3.rst``).
