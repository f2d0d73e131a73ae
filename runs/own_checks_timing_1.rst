Own timing and layout checks 1 and 2
====================================

The first runs of the project's own checks across the hierarchy, which sign-off does not make:
flat timing of the top with its four partitions, the SLVT share, clock arrival at the registers
of both levels, and the routed floorplan. The targets are in ``checks/timing.mk``. Both runs read
the routed partition (``build/sink_pipe/6_final.def``) through the export of its whole sign-off
run, ``build/signoff_pipe_full``. The top's whole sign-off has not run yet.

- Run 1 read the top's first routed layout through the export of its timing run
  ``build/signoff_top_timing`` (``--only slack,electrical,clocks``).
- The top was routed again during run 1, and the staleness guard then stopped the second corner
  of the skew check (``final.v is older than build/int_sink/6_final.def``). Run 2 read the new
  layout through an export of its own, a sign-off run of the parasitics alone
  (``--only parasitics --out build/checks_timing/signoff_top``, 2.5 minutes at four threads).

::

    make check-flat-timing check-vt check-skew check-layout TOP_SIGNOFF=build/signoff_top_timing
    make check-flat-timing check-vt check-skew check-layout TOP_SIGNOFF=build/checks_timing/signoff_top

Without ``TOP_SIGNOFF`` the timing and SLVT targets read ``build/signoff_top_full``. Until that run
exists they fail with ``no netlist build/signoff_top_full/layout/final.v``. An export older than
its level's layout also fails, unless that layout was written again unchanged (the partition's
was, during run 1).

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Run 1
     - Run 2
   * - Flat timing, three modes, slow and fast
     - ``check-flat-timing``
     - FAIL, hold -6.9 ps (slow) on one port path
     - FAIL, setup -3.4 ps (slow) on one port path
   * - SLVT share
     - ``check-vt``
     - PASS, 9.1% top, 1.3% partition, 2.7% flat
     - PASS, 9.1%, 1.3%, 2.7%
   * - Clock arrival and skew across the boundary
     - ``check-skew``
     - FAIL, 2,085 pairs over 28 ps (slow), worst -66.0 ps
     - FAIL, 1,024 pairs over 28 ps (slow), worst -67.7 ps
   * - Routed partition and top floorplan
     - ``check-layout``
     - PASS
     - PASS
   * - Clock-path slew
     - none
     - no check, since no constraint file sets ``set_max_transition -clock_path``
     -

Each check rejects its own bad input under ``tests/cases`` (``make checks-timing-bad``), as listed
at the end.

Flat timing
-----------

Both final netlists are linked with their hierarchy kept. The top's parasitics are read, and the
partition's are read once under each of ``u_pipe0`` to ``u_pipe3``. Each mode is timed with the
top's own constraint file, with clocks propagated, in one session per mode and corner. The
partition's banks keep the 10% derate that the partition's constraints give them, because the
top's constraints don't name them. Every driver that has a load is annotated. The 1,465 drivers
without parasitics drive no net (unused outputs of full adders, of the threshold memory and of
three tied buffers).

.. list-table::
   :header-rows: 1

   * - Run 1, mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Into the partitions, setup / hold (ps)
     - Out of the partitions, setup / hold (ps)
   * - func, slow
     - +26.9
     - -6.9
     - +102.2 / +142.8
     - +113.4 / +118.7
   * - func, fast
     - +248.0
     - +1.3
     - +363.6 / +64.3
     - +368.2 / +58.2
   * - pipes_off, slow
     - +26.9
     - -7.0
     - +102.2 / +142.8
     - +134.9 / +120.2
   * - pipes_off, fast
     - +248.2
     - +0.6
     - +363.8 / +64.3
     - +367.5 / +59.5
   * - shift, slow
     - +618.1
     - -6.9
     - +7,391.3 / +142.8
     - +7,372.4 / +118.8
   * - shift, fast
     - +785.7
     - +1.3
     - +7,622.6 / +64.3
     - +7,627.3 / +58.2

Setup TNS is 0 in every mode. Hold TNS is the single failing endpoint. The paths that cross the
boundary meet with at least 102 ps of setup and 58 ps of hold. The worst are the threshold writes
into ``u_pipe3`` (setup) and the report beats of ``u_pipe0`` into the merge (hold, fast). Paths
that end on the partitions' registers give +26.9 ps of setup (slow, ``u_pipe2/u_path_digest``)
and +10.3 ps of hold (fast). The partition's own sign-off gave +28.2 ps and +10.3 ps.

The one failing path is the same in all three modes, a header input into a clock gate of the
configuration decoder::

    Startpoint: hdr0_valid (input port clocked by core_clk)
    Endpoint: u_cfg_decoder.clockgate$_11
     541.2  541.2   clock network delay (propagated)
       0.0  541.2 ^ input external delay
       2.3  595.8 ^ u_cfg_decoder.clockgate$_11/ENA (ICGx1_ASAP7_75t_SL)
     611.7  611.7   clock network delay (propagated)
     -17.0  602.6   library hold time
            -6.9   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers. At the top alone that mean
covers the top's 4,583 core registers. Flat, it also covers the partitions' 39,192, which are
clocked earlier (next section). The mean of ``core_clk`` at the slow corner moves from 617.0 ps to
586.8 ps, the reference register moves into ``u_pipe2``, and every input now changes about 30 ps
earlier against the top's own registers. Port setup gains what port hold loses.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, func
     - Top with the partition's view (sign-off)
     - Flat (run 1)
   * - Mean arrival of core_clk at the registers
     - 617.0 ps
     - 586.8 ps
   * - Hold, ``hdr0_valid`` to ``u_cfg_decoder.clockgate$_11``
     - +25.0 ps
     - -6.9 ps
   * - Worst setup
     - +5.5 ps (``hdr2_start`` port path)
     - +26.9 ps (inside ``u_pipe2``)
   * - Worst hold, fast corner
     - +10.0 ps
     - +1.3 ps

The miss stood until the partitions' registers were clocked with the top's, or the header inputs
of the decoder's tap got more minimum delay. No layout was changed by these checks.

Run 2, on the top's second layout:

.. list-table::
   :header-rows: 1

   * - Run 2, mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Into the partitions, setup / hold (ps)
     - Out of the partitions, setup / hold (ps)
   * - func, slow
     - -3.4
     - +21.8
     - +61.8 / +133.3
     - +69.8 / +114.6
   * - func, fast
     - +247.3
     - +9.6
     - +385.0 / +57.3
     - +360.6 / +42.4
   * - pipes_off, slow
     - -3.2
     - +21.5
     - +61.8 / +133.3
     - +88.3 / +125.9
   * - pipes_off, fast
     - +247.0
     - +9.6
     - +384.7 / +57.3
     - +359.9 / +57.1
   * - shift, slow
     - +620.7
     - +21.8
     - +7,356.1 / +133.3
     - +7,328.9 / +114.7
   * - shift, fast
     - +790.5
     - +9.6
     - +7,644.0 / +57.3
     - +7,619.7 / +42.4

The hold miss of run 1 is gone. The worst hold at the slow corner is now +21.8 ps, on
``hdr1_valid`` into the decoder's clock gate ``clockgate$_9``, with the mean arrival at 592.1 ps.
Setup fails instead, by 3.4 ps in ``func`` and 3.2 ps in ``pipes_off``, on one header input whose
path holds two hold cells and five buffers::

    Startpoint: hdr2_data[211] (input port clocked by core_clk)
    Endpoint: g_stream[2].u_hdr_fanout.pipe_data[211]$_DFF_P_
     116.8 1208.1 v hold28857/Y (HB4xp67_ASAP7_75t_R)
     123.7 1331.8 v hold28858/Y (HB4xp67_ASAP7_75t_R)
            1486.3   data arrival time
            1482.9   data required time
              -3.4   slack (VIOLATED)

The top's own flow gives -20.1 ps of setup at the slow corner for this layout, with the
partition's view, so the miss lies in the top's port path and not at the boundary. The boundary
paths keep at least 61.8 ps of setup and 42.4 ps of hold.

SLVT share
----------

Standard cells of each final netlist by threshold flavour, with taps, fill and decaps left out,
and the flat total counting the partition four times.

.. list-table::
   :header-rows: 1

   * - Run 1, level
     - Cells
     - SLVT cells
     - SLVT share
   * - int_sink
     - 32,590
     - 2,955
     - 9.1%
   * - sink_pipe
     - 36,517
     - 478
     - 1.3%
   * - flat, int_sink and 4 x sink_pipe
     - 178,658
     - 4,867
     - 2.7%

Run 2 counts 32,847 cells in the top, 2,991 of them SLVT (9.1%), and 178,915 flat, 4,903 of them
SLVT (2.7%). The limit is the specification's 35% of cells.

Clock arrival and skew
----------------------

The clock arrival at every register clock pin is taken midway between its early and late
arrival, so that the 5% derates of the two sides cancel. The functional constraints are used.
The other modes change case analysis but not the tree. Registers only are counted. The memories'
clock pins are left out.

.. list-table::
   :header-rows: 1

   * - Run 1, clock and registers
     - Slow: min / mean / max (ps)
     - Fast: min / mean / max (ps)
   * - core_clk, top (4,583)
     - 584.6 / 617.2 / 630.5
     - 316.1 / 342.4 / 355.8
   * - core_clk, u_pipe0 (9,798)
     - 571.9 / 584.9 / 592.8
     - 310.3 / 318.1 / 322.6
   * - core_clk, u_pipe1 (9,798)
     - 562.3 / 575.4 / 583.3
     - 301.0 / 308.8 / 313.3
   * - core_clk, u_pipe2 (9,798)
     - 576.4 / 589.4 / 597.3
     - 314.3 / 322.1 / 326.6
   * - core_clk, u_pipe3 (9,798)
     - 570.5 / 583.5 / 591.5
     - 311.1 / 318.9 / 323.4
   * - mgmt_clk, top (567)
     - 164.4 / 167.3 / 175.5
     - 85.5 / 89.6 / 93.6

The partitions' registers sit 28 to 42 ps ahead of the top's mean at the slow corner, and 20 to
34 ps ahead at the fast corner. The clock pins of the partitions are reached at 305.7 ps midway
(``u_pipe0``, slow), and the partition's own tree adds 279 ps on average behind them.

The bound on skew follows from the cycle. A boundary path runs from a register at one level to a
register at the other in one cycle of 941 ps. The partition's constraints split that cycle at its
pins, 470 ps outside and 941 - 470 - 28 = 443 ps inside, and each side is counted from its own
level's mean clock arrival. The split thus assumes that the two levels' registers are clocked
together. The only share of the cycle that the specification sets aside for the clock is its
setup uncertainty of 28 ps (3% of the cycle). The skew of every pair of registers that exchange
data across the boundary is therefore held to 28 ps either way. A capture clocked early takes its
skew from setup, and a capture clocked late takes it from the hold margin that each level closed
against its own mean. The hold side is not held to the 8 ps hold uncertainty, since hold across
the boundary is judged path by path in the flat timing above. This bound is on the clock
structure.

.. list-table::
   :header-rows: 1

   * - Run 1, group (pins)
     - Pairs per pipe
     - Skew, slow (ps)
     - Skew, fast (ps)
   * - header (``hdr_*``)
     - 550
     - -49.5 to -4.8
     - -34.5 to +2.2
   * - threshold (``thr_wr_*``)
     - 26
     - -66.0 to -35.3
     - -53.4 to -31.1
   * - credit (``rpt_credit``)
     - 1
     - -47.9 to -33.8
     - -39.4 to -26.0
   * - strip (``strip_*``)
     - 21
     - +20.3 to +56.5
     - +8.7 to +44.6
   * - report (``rpt_valid``, ``rpt_data``)
     - 130
     - -46.3 to +55.6
     - -15.3 to +49.3
   * - sequencer (``rst_n``, ``ready``, ``idle``)
     - 3
     - -63.0 to +62.6
     - -48.5 to +49.1

Negative skew is a capture clocked before its launch. Paths into a partition are captured early
and paths out of one late, which is the offset above. The report valid into the merge's clock gate
is the exception, since that gate's clock pin comes ahead of the registers. The check fails::

    RESULT slow  worst skew -66.0 ps, 2085 pairs over 28 ps, 0 unclocked, 0 not judged
    RESULT fast  worst skew -53.4 ps, 930 pairs over 28 ps, 0 unclocked, 0 not judged

The worst pair is ``u_thr_store.thr_wr_data[13]`` into ``u_pipe1/thr_wr_data_q[13]``. No boundary
path fails because of it, as the flat timing shows, but the offset is the cause of the flat hold
miss of run 1. Its fix belongs to the top's clock tree, which should bring the partitions' clock
pins about 30 ps later. That fix was not tried here.

In run 2 the partitions' registers sit 18 to 26 ps ahead of the top's mean of 612.6 ps at the
slow corner, and 8 to 18 ps ahead of 333.4 ps at the fast corner, but the top's own registers
spread further (594.5 to 647.7 ps at the slow corner)::

    RESULT slow  worst skew -67.7 ps, 1024 pairs over 28 ps, 0 unclocked, 0 not judged
    RESULT fast  worst skew -54.9 ps, 553 pairs over 28 ps, 0 unclocked, 0 not judged

The worst pair is ``g_stream[2].u_hdr_fanout.pipe_flow[0]`` into ``u_pipe2/hdr_flow_q[0]``.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 1
     - Run 2
   * - Mean arrival, top / partitions (ps)
     - 617.2 / 575.4 to 589.4
     - 612.6 / 586.5 to 594.5
   * - Pairs over 28 ps, slow / fast
     - 2,085 / 930
     - 1,024 / 553
   * - Worst skew, slow / fast (ps)
     - -66.0 / -53.4
     - -67.7 / -54.9

Routed floorplan
----------------

The floorplan check now also reads the routed partition (``--routed``) and the top (``--top``).
For the placed partition its behaviour is unchanged, and it gives the same lines as before on
``build/sink_pipe/3_place.def`` and ``tests/cases/bad_floorplan.def``. Pin layers of the routed
levels are left to sign-off's routing check. Runs 1 and 2 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 1 and 2
     - Target
   * - Partition outline, aspect
     - 189.162 x 98.550 um, 1.92
     - at most 2:1
   * - Partition utilization, cells, taps and banks over the core
     - 51.7%
     - 52% +- 2 points
   * - Banks, orientation and place
     - MY, R0, MY, R0 on the south edge, pins facing in pairs
     - as planned
   * - Partition pins
     - headers on the western half of the north edge, strip lengths north, the rest south
     - as planned
   * - Top outline
     - 463.968 x 232.740 um, notch 62.208 x 110.430 um at the northeast corner, no cell in it
     - L, notched at the northeast
   * - Partition orientation
     - R0 for all four
     - one for all
   * - Channels between partitions
     - 11.718 um side by side, 11.880 um between the rows
     - at most 12 um
   * - Top pins
     - headers, strip lengths, ``core_clk`` and ``core_rst_n`` north, and reports, power
       control, test, ``mgmt_clk`` and ``mgmt_rst_n`` west
     - as planned

The outline was set once from the scan netlist with 15% of its cell area for the tree and repair,
so the routed utilization misses 52% by whatever those add beyond or short of that. The scan
netlist's cells took 5,665.9 um2, 31.4% of the 18,025.1 um2 core. One point of utilization is
then 180 um2, or 3.2% of that cell area. A tolerance of 2 points lets the growth land within 15%
+- 6.4%. The routed cells take 6,434.1 um2, a growth of 13.6%.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Failing output
   * - ``check-flat-timing-bad``
     - ``hierarchy_small/partition_slow_wire.spef``, a partition input wire of 40 kOhm and 50 fF
     - ``RESULT func slow -467.3 ... FLAT TIMING FAIL``
   * - ``check-skew-bad``
     - ``hierarchy_small/partition_late_clock.spef``, a partition clock wire of 8 kOhm and 20 fF
     - ``worst skew 63.1 ps, 4 pairs over 28 ps ... CLOCK SKEW FAIL``
   * - ``check-vt-bad``
     - ``vt_share_bad.v``, four of five partition cells SLVT
     - ``SLVT CHECK FAIL: above 35% in small_partition 80.0%``
   * - ``check-layout-bad``
     - ``bad_routed_partition.def``, and ``bad_top.def`` with ``bad_top_partition.lef``
     - 8 misses in the partition (aspect 3.33, utilization 24.6%, an R180 bank, three pins on the
       wrong side) and 9 in the top (notch at the northwest with a cell in it, two orientations,
       channels of 23 and 25 um, three pins)

The small two-level design in ``tests/cases/hierarchy_small`` passes flat timing, skew and the
SLVT share with its unspoiled parasitics (``partition.spef``, worst skew 0.1 ps). Its parasitics
are written by ``parasitics.py`` beside them.

Not run or not judged
---------------------

- The top's whole sign-off has not run, so run 1 read the export of its timing run and run 2 an
  export of its own. The default targets fail until ``build/signoff_top_full`` exists, and then
  read the layout that it signed.
- Flat timing ran at the slow and fast corners only.
- Skew was measured in the functional mode and on registers only. The memories' clock pins and
  the crossings between ``core_clk`` and ``mgmt_clk`` are not part of it.
- No constraint file of either level sets ``set_max_transition -clock_path``, so no clock-path
  slew check was written.
