int_sink global routing 1: the report path in the south channel
================================================================

The first global route of the top after the tree of ``int_sink_cts_1.rst``
(``make route-int_sink``). Timing is at the slow corner on the global routes.

Failure
-------

Setup repair on the global routes reached -0.6 ps, and the hold repair after it added 3,424
buffers and left setup at -101.7 ps (TNS -2,101 ps). The route step then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The failing path ran inside the report merge, with two long wires that legalizing had left::

    u_rpt_merge.slot_full[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)      81.4   867.6
    load_slew44331/Y (BUFx6f_ASAP7_75t_L)     36.5 fF               35.1  1074.5
    load_slew45245/Y (BUFx2_ASAP7_75t_R)      32.2 fF, slew 267.3  101.3  1600.3
    u_rpt_merge._4787_/Y (AO32x1_ASAP7_75t_R)                      193.0  1793.3
    u_rpt_merge.lost_drop[32]$_DFFE_PP_/D                                 -101.7

Diagnosis
---------

The placer had put the whole report merge, all four pipes' beat registers and the FIFO's write
data into the south channel below u_pipe2, between the partitions' report pins, and left the hub
almost empty. Bins of 10 x 10 um there held 80 to 90% cells after the repairs on the global
routes (load buffers 153 um2, merge logic 153 um2, hold buffers 137 um2 in x = 60 to 180 um). The
hold buffers of the last repair had no room near their pins, so legalizing moved cells away and
stretched the wires above.

Fix
---

The report path (``u_rpt_merge``, ``u_rpt_fifo``, ``u_rpt_egress``), the threshold store and the
FIFO and management reset synchronizers are placed in the hub, as the plan draws them, by an
inclusive region for the two global placements. Gates that synthesis left unnamed at the top join
it when most cells on their nets are in it (5,978 cells in all). The region is removed before
repair.

A first version kept the region through repair. Repair gives a new buffer the group of its driver,
so a buffer meant for u_pipe3's threshold pins was legalized into the hub, 300 um from its load::

    load_slew23299/Y (BUFx3_ASAP7_75t_L)   53.8 fF   100.0   628.2
    u_pipe3/thr_wr_data[13] (sink_pipe)              219.9   848.1   -222.1

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup WNS at placement (ps)
     - Setup WNS after the tree (ps)
     - Setup and hold WNS on global routes (ps)
     - Global route
   * - no region
     - +86.2
     - +6.7
     - -101.7, +13.8
     - congested (GRT-0116)
   * - region through repair
     - -222.1
     - -100.4
     - not run
     -
   * - region for the global placements alone
     - -227.8 (ideal clocks)
     - +3.2
     - +0.5, +30.4
     - no overflow, 0.5% of the die over 100%

The placement figure of the last variant is with ideal clocks and before the tree, where the
configuration decoder's handshake with the threshold store in the hub crosses the die; the tree
and repair close it.
