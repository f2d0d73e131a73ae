int_sink sign-off 1
===================

The first whole sign-off of the top, ``make signoff-int_sink`` (``signoff run signoff/int_sink.toml
-j 4 --out build/signoff_top_full``), on the layout of run 3d in ``int_sink_route_3.rst``, with the
partition's GDS, views and passing whole run. It took 47 minutes at four threads, DRC 14 of them.

Verdict
-------

``SIGNOFF FAIL``: 25 checks passed, and crossings, placement, ir, lvs and record failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, all modes and corners
     - setup +64.3 ps, hold +10.5 ps
   * - clocks
     - 24 of 24 items, port skew within the limit
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - equiv, rtl, structure, size
     - pass
   * - bench, coverage, mutants, gatesim
     - pass (throughput 524.2 Mpps a pipe)
   * - routing, grid, macros, drc, levels, goals
     - pass
   * - power
     - 165.8 mW, of which 131.0 mW is the four partitions at their own run's 32.76 mW

Failures
--------

::

    fail taps: 2158 cells lie on a well with no tap cell (LEF class CORE WELLTAP):
        FILLER_123_681 at (36.774, 33.21) ...
    fail wells: 62 n-wells reach no tap (fill every row): 38.124,15.39 um ...
    fail other/core_rst_n: core_rst_n, mgmt_rst_n: matches no crossing that an earlier entry has
        not taken
    fail drop/VDD: 5.4044 % (at most 2), 37.8 mV at u_rpt_fifo.g_bank[1].u_fifo_ram.u_ram
    fail drop/VDD_SW: 3.517 % (at most 2), 24.6 mV at u_pipe0 (106.245, 171.537)
    fail drop/VSS: 3.4907 % (at most 2), 24.4 mV at hold41485 (283.5, 232.74)
    error run: runs/signoff.csv has no row for int_sink

Taps and wells. The strips kept free of cells at the memories' pin edges (``int_sink_route_2.rst``)
had lost their taps, and the short rows of the pin channels between the FIFO memories were left
with none. The taps now move to the row's new end just outside the strip.

Crossings. The entry of scheme ``other`` for the shift mode matched nothing, since the shift mode is
not searched for crossings. It is removed.

IR drop. The drop comes mostly from the thin M8 and M9 straps between few bumps: the whole hub
hangs on one VDD site, and the least drop of any VDD cell was 10.6 mV. With one feed point a strap
under each bump, the pad's own 16 um of strap counted as wire. A run of ``ir`` alone with feed
points every 2 um along the strap under each pad (``--only ir --out build/int_sink/signoff_ir``,
4.5 minutes) read VDD 3.74% and VDD_SW 2.28%, and stopped on a VSS point beyond the end of a strap
near the north edge (52.2, 226.0). The bump plan now gives the feed points, on the straps as drawn,
and M8 and M9 are widened to 2.0 and 2.2 um, at no less than the 1 um that the kit asks between wide straps.

Record. ``runs/signoff.csv`` gets its row from a run with ``--record``, which is left to the
commit of the sign-off results.
