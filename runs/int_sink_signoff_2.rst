int_sink sign-off 2
===================

The second whole sign-off of the top, ``make signoff-int_sink``, 42 minutes at four threads. The
layout had the fixes of ``int_sink_signoff_1.rst`` (taps moved out of the memories' pin strips,
no crossing entry for the shift mode, feed points along each pad, M8 and M9 at 2.0 and 2.2 um),
and from the flow's other changes of the same time: every clamp gate kept as synthesis left it and
placed beside its partition pin, a buffer behind the tree at each partition clock pin, and a
scan enable leaf of 12 pins. The flow's own figures were -14.1 ps of setup at the slow corner,
hold +29.6 and +3.5 ps, no router violation.

Verdict
-------

``SIGNOFF FAIL``: 27 checks passed, and slack, ir and record failed. Placement, lvs and crossings,
which failed in sign-off 1, passed.

::

    fail setup/func/SS: -0.007211 ns (at least 0), hdr2_data[17] to
        g_stream[2].u_hdr_fanout.pipe_data[17]$_DFF_P_/D; 1 of 12978 endpoints miss
    fail setup/pipes_off/SS: -0.00655 ns, the same path
    fail drop/VDD: 3.1497 % (at most 2), 22 mV at u_rpt_fifo.g_bank[1].u_fifo_ram.u_ram
    fail drop/VDD_SW: 2.0103 % (at most 2), 14.1 mV at u_pipe0 (106.245, 171.537)
    fail drop/VSS: 2.8999 % (at most 2), 20.3 mV at input16543 (337.365, 232.74)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
   * - Setup WNS (ns)
     - +0.064
     - -0.0072
   * - Hold WNS (ns)
     - +0.0105
     - +0.0028
   * - Drop VDD, VDD_SW, VSS (%)
     - 5.40, 3.52, 3.49
     - 3.15, 2.01, 2.90
   * - Power (mW)
     - 165.8
     - 166.2
   * - Cell area (um2)
     - 4,274.7
     - 4,378.1

Setup
-----

The one failing end carries four delay cells (HB1xp67, two HB4xp67, HB2xp67), 370 ps at the slow
corner, with 64 ps of hold to spare at the fast corner once extracted. The fan-out registers of
stream 2 take their clock behind their data gate (``g_stream[2].u_hdr_fanout.u_data_gate``),
whose ICGx1 drives a long wire (67 ps at the fast corner), and they are clocked some 85 ps after
the mean arrival that the input delays count from. The hold repair on extracted wires then added
2,303 buffers, most on stream 2's header inputs, and took 54 ps of setup from them (+40.1 ps
before it, -14.1 ps after, by the flow's extraction).

Three attempts after this run left the miss as it was:

- Hold repair after the tree with the 15 ps setup margin as well. The placement changed, and
  detailed routing then stopped three times with 16 to 20 violations: three nets on one M7 track
  at x = 110.46 um over u_pipe0, where stream 2's header bus crosses, and M2 end-of-line spacing
  at seven scan enable leaves. A second call of the router and then routing the violating nets
  again on new guides (both kept in the flow) did not clear them, and extraction refused the
  layout. The margin stays on the repair on extracted wires only, where it changed nothing.
- Setup repair once more after the hold repair on extracted wires: no change, since that repair
  times the new hold cells by estimate and saw no miss.
- A second ECO round on the result of the first, extracted afresh: it saw the -14.1 ps, added
  214 hold buffers and left -14.3 ps (TNS -35.2 ps), since setup repair does not take the delay
  cells out. It was dropped.

The flow as it stands rebuilds the layout of this run exactly (the same DEF, by its hash), so these
figures stand for it. The miss is pending. Its cause is the clock of stream 2's fan-out registers,
which the tree builder leaves behind a weak clock gate far from its registers.

IR drop
-------

Each rail's bumps stand some 85 to 100 um apart, since the three rails share one 50 um array, and
the top's VDD cells of the hub hang on one VDD site. The drop is not met on any rail. It is listed
as pending with these figures.
