Spare cells of release 2.1
==========================

The spare islands of release 2.1 (*Plan of the INT sink digest engine*, section Spare cells) as the
routed layouts of both levels hold them, judged by the project's spare-cell check
(``checks/spare_cells.py``, ``make check-spares-pipe-r21 check-spares-top-r21``) on the layouts of
trial p3 (*sink_pipe release 2.1, layout 1*) and trial t5 (*int_sink release 2.1, layout 1*).

.. image:: ../doc/int_sink_r21_spares.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sink_pipe``
     - ``int_sink``
   * - Islands (by unit and gap, as planned)
     - 36
     - 28
   * - Spares and tie cells
     - 540 and 72
     - 420 and 56
   * - Spare inputs tied, spare outputs open
     - 1,908 and 540
     - 1,484 and 420
   * - Spares on a scan chain or a clock net
     - 0
     - 0
   * - Supply
     - the partition's own
     - VDD, 476 power pins on its rails, none over a partition
   * - Widest island (width and height of its box)
     - 6.4 um
     - 7.2 um
   * - Farthest register from a spare of some kind (kind)
     - 21.0 um (nor), plan 25 um
     - 33.2 um (nor), plan 35 um
   * - Registers measured
     - 9,794
     - 5,147

The check's lines on the top::

    spares: 476 spare power pins on VDD in the special nets, 476 pin shapes on its rails
    spares: distance nor: the farthest register is 33.2 um from one (g_stream[0].u_hdr_fanout.pipe_port[4]$_DFF_P_), plan 35 um
    spares: pass

The check rejects its three bad inputs, each the routed partition changed as its case file says
(``make check-spares-bad``): a spare input left floating, a spare input moved to a logic net, and
the threshold shadow's seven islands removed, which leaves 1,548 of its registers beyond 25 um.
Removing the three islands of the flow-state unit or of the report output was tried as a bad
input and did not serve: every register still had a spare of each kind within 24.3 um, so those
islands add spares where fixes are likely rather than coverage.

ECO 1 on these spares is in *ECO 1 on the spare cells of release 2.1*: each of its 40 added cells
has a spare of a kind that can take it within 35 um of its place, 31.2 um at most, on five islands
of the hub.

What the check does not show: that the rails under each top spare reach the VDD bumps (sign-off's
grid and IR checks judge that), that a fix's wires fit, and that a fix's timing closes. It follows
clock nets through buffers, inverters and clock gates only. The island's tie-low net of 53 pins is
reported by every repair step as too loaded and left, since it is constant and dont_touch.
