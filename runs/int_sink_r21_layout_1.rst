int_sink release 2.1, layout 1
==============================

Release 2.1's top is release 2.0's function and flow around release 2.1's partition, in
``build/int_sink_r21``, with three changes: the top's own spare islands go in after placement
(``flow/int_sink_r21/spares.tcl``), the partition's registers are counted as the clock-offset check
counts them (``flow/int_sink_r21/clock_procs.tcl``), and the configuration decoder's arbiter is
placed in one channel (``flow/int_sink_r21/arbiter.tcl``). ``make route-int_sink_r21`` runs the flow.
Five trials decided it. Figures are the flow's final report unless marked; each trial ran on the
partition named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition
     - Arbiter
     - Setup, slow (ps)
     - Hold, slow / fast (ps)
     - The kit's delay cells
     - SLVT
   * - release 2.0
     - release 1.1
     - free
     - +52.7
     - +3.6 (routed)
     - 3,626
     - 4.4% (sign-off)
   * - t1
     - p2
     - free
     - -22.6
     - +3.4 / +3.2
     - 3,157
     - 5.0%
   * - t2
     - p2
     - region of 50 um along the middle channel
     - global routing overflowed
     -
     -
     -
   * - t3
     - p3
     - region of 14 x 2.7 um
     - +38.4
     - +0.0 / +0.7
     - 2,529
     - 4.0%
   * - t4
     - p3
     - the same, four gates cloned
     - -64.9
     - +8.3 / +2.2
     - 3,083
     - 12.8%
   * - t5
     - p3
     - placed and held through global placement, four gates cloned
     - +55.5
     - +7.0 / +3.7
     - 2,432
     - 4.0%

Counting the partition's registers as the check does
----------------------------------------------------

The partition's views give its registers' mean arrival from an ideal edge at its clock pin. At the
top the pin sees the transition of the top's clock net, about 17 ps at the slow corner and 11 ps at
the fast corner on these layouts, and the registers then come later. On release 2.0's layout the
flat check found them 3.8 ps (slow) and 2.7 ps (fast) later than the views did, and 0.45 ps of
that was the extraction. The partition's view step now also writes its registers' arrivals for
clock transitions of 0 to 60 ps at its pin (0.23 ps later for each ps at the slow corner), and the
top's flow reads them at the transition that each partition pin sees, at each corner, wherever it
counts the partition's registers: in the balance of the pipe clock, the centring of the launching
and report gates, and the header inputs' hold reference. On t5 the flow moved each partition's
registers by 2.8 to 3.0 ps at the slow corner and 1.1 to 1.3 ps at the fast corner::

    u_pipe2: clock transition 17.3 / 11.9 ps, registers later by 3.0 / 1.3 ps (slow / fast)

The configuration decoder's arbiter
-----------------------------------

In t1 the worst path ran between two registers of the configuration decoder's age matrix
(``older[10]`` to ``older[1]``), -22.6 ps, where release 2.0 had +206.6 ps. The placement of the two
tops was the same within 1 um for most cells, but four of the matrix's registers, a pending flag
and five of its clock gates had gone from the middle channel to the north channel, across the
partition ``u_pipe0``: the path crossed it twice on unbuffered M7 (two wires of 26 fF, 56 and 71 ps),
and the registers in the two channels were clocked 50 ps apart. The placer takes timing from the
partition's views, which changed with the new partition, and the arbiter lies between the stream
taps in the north channel and the threshold store in the hub, so it can fall either way.

A region kept every other cell out of its box (the placer treats it as a fence): t2's region along
the middle channel pushed 1,370 cells out and global routing overflowed at its edge. A small region
(t3) met setup at +38.4 ps, but four of the arbiter's clock gates also gate five registers each of
the pending ports, which stay with the taps, so the gates in the region put those at the end of a
long branch: the arbiter's registers lay up to 170 ps apart at the fast corner, and the hold repair
put four ``HB3xp67`` on the worst path. Cloning those gates for the arbiter alone (t4) cured the
branch, but the region's edge then crowded the channel (180% of the tracks near x = 131 um at global
route), and the clamp controls' path to ``scan_out[3]`` ended at -64.9 ps.

t5 drops the region. The arbiter's 22 registers and its clock gates, with the four cloned, are
placed in three rows of the middle channel at x = 115 to 129 um, next to the partition above, and
held (FIRM) through global placement, which gathers their logic around them; they are free again
from the spare stage on. Its worst path is a report beat register of the merge at +55.5 ps, the
arbiter's worst register input at +107.4 ps, and its hold repair left 2,432 delay cells and 31 buffers, against 3,626 and 43 in release 2.0.

The clock gates on the routed wires, as the flow judges them (``eco_hold_clock.txt``)::

    launching gates: slow -16.3 to 20.7 ps, fast -16.8 to 12.9 ps, least margin to the bound 7.3 ps
    report gates: slow -20.2 to 19.5 ps, fast -2.8 to 21.4 ps, least margin to the bound 6.6 ps

How close the flow now comes to the check
------------------------------------------

The clock-offset check on t5's routed top (``make check-skew-r21``, on sign-off's exports of both
levels) against the flow's last judgement of the gates:

.. list-table::
   :header-rows: 1

   * - Pairs
     - Flow, slow
     - Check, slow
     - Flow, fast
     - Check, fast
   * - Launching gates (check: header pairs)
     - -16.3 to +20.7
     - -12.9 to +21.7
     - -16.8 to +12.9
     - -20.5 to +11.3
   * - Report gates (check: report pairs)
     - -20.2 to +19.5
     - -17.9 to +15.6
     - -2.8 to +21.4
     - +2.7 to +24.3

At the slow corner the flow's windows now lie within 1.0 ps of the check's at their ends that bind
(release 2.0: about 4.6 ps), and every pair is 6.3 ps inside the bound. At the fast corner the check
still finds the partitions' registers about 3 ps earlier than the flow does (3.7 ps at the header
pairs' low end, 2.9 ps at the report pairs' high end), and the report pairs of ``u_pipe3`` reach
+24.3 ps, 3.7 ps inside the bound where 5 ps is asked. The flow counts an arrival at the fast corner
as its early figure less the 5% derate, with both corners loaded, and the check as the midpoint of
the early and the late arrival at that corner alone. The two readings differ on every clock path
(by 3.1 ps at a partition's clock pin at the fast corner on release 2.0's layout), and the
differences of the top's longer tree and of the partitions' pins need not cancel. The flow cannot read one corner's late
arrival while both are loaded, so this part is not taken into the centring. The target stays
listed as missed (``signoff/pending``).

t5 is release 2.1's top; its sign-off and the own checks are in *make signoff 7*.
