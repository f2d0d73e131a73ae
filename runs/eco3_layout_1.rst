ECO 3 of release 2.3
====================

ECO 3 holds ``rpt_tvalid`` low from the assertion of a management reset (*Plan of the INT sink
digest engine*, section ECO 3). The top is changed in metal alone on release 2.2's routed top,
which ``make`` rebuilds from release 2.1's and ECO 2's scripts (``build/int_sink_eco2``); the
partition is release 2.2's. The stage is ``make route-int_sink_eco3`` and takes under a minute.
Figures below are from the working build at commit 9b53176 and the tables of this record's commit,
whose changes from 9b53176 are comments and the flow's report of the paths through the spare; the
routed DEF was the same byte for byte after them.

Finding the nets
----------------

The pin's driver chain in release 2.2's netlist runs from the valid register
``u_rpt_egress.rpt_tvalid$_DFF_P_`` (``SDFHx1``, ``QN`` only) through inverter
``u_rpt_egress._1301_`` to ``net17258``, which feeds one egress gate (``_1306_``, the FIFO read) and
buffer ``load_slew26082``, which drives the output buffer ``output17257`` at the die's west edge.
The reset synchronizer's output ``mgmt_reset_n`` leaves ``u_mgmt_reset_sync.u_stage2`` through the
``test_mode`` bypass (``_5159_``, ``AO32x1``) into a tree of buffers and inverter pairs; traced with
its polarity, ``net25228`` (``load_slew26185``, ``BUFx5``, 18 loads at 9.7, 24.3 um) is a true copy
next to the egress. The nearest free ``AO22x1`` is ``spare_egress_0_mux1`` at 5.6, 22.1 um. Cutting
between the inverter and ``load_slew26082``, rather than at the output buffer, leaves the pin's
long net (``net25125``) and its wire untouched.

.. list-table::
   :header-rows: 1

   * - Row
     - Pins
     - Distance (um)
   * - ``spare_egress_0_mux1``
     - A1 = ``net17258``, A2 = ``net25228``, B1 = B2 = the island's tie low, Y = ``eco3_report_valid``
     - 6.3 (to ``load_slew26185``)
   * - ``load_slew26082``
     - A = ``eco3_report_valid`` (was ``net17258``)
     - 

Netlist edits and routing
-------------------------

The stages are ECO 2's, with release 2.2's top as the start: ``eco_netlist.tcl`` applies the table
to release 2.2's routed DEF, ``eco_route.tcl`` routes the changed nets in a scratch database that
holds every other wire as special wires, and ``final.tcl`` reads release 2.2's routed database,
applies the table again and reads only the changed nets' wires. ``eco_def_diff.py`` compares the
final DEF with release 2.2's line by line::

    eco_def_diff: changed eco3_report_valid, wiring on none before and M1 V1 M2 V2 M3 V3 M4 after
    eco_def_diff: changed net17258, wiring on M1 V1 M2 V2 M3 before and M1 V1 M2 V2 M3 V3 M4 after
    eco_def_diff: changed net25228, wiring on M1 V1 M2 V2 M3 V3 M4 before and M1 V1 M2 V2 M3 V3 M4 after
    eco_def_diff: changed spare_egress_0_tielo_net, wiring on M1 V1 M2 V2 M3 V3 M4 before and M1 V1 M2 V2 M3 V3 M4 after
    eco_def_diff: only the 4 changed and 0 removed nets differ

The island's tie-low net loses two pins, so it is routed again with the others; it already used M4.
The router laid 41 um of wire (14 on M2, 18 on M3, 8 on M4) and 145 vias, with no new violation:
its report holds the 41 ``Rect Only`` markers on VSS at the die's north edge that every build of
the top has, the same as release 2.2's. Since the wires reach M4 and V3, the sign-off
configuration's ``[frozen]`` table holds V4 and up unchanged (release 2.2's top held V3 and up).

Timing
------

The flow's own timing on the extracted wires is release 2.2's at both corners: slow +55.5 ps setup
and +7.0 ps hold, fast +240.9 ps and +3.7 ps. The new path runs from the synchronizer's second
stage to the pin (``eco_spare_paths_slow.txt``)::

      87.7  221.5 v u_mgmt_reset_sync.u_stage2/QN (DFFASRHQNx1_ASAP7_75t_R)
      36.9  275.5 ^ _5159_/Y (AO32x1_ASAP7_75t_R)
      58.5  432.2 ^ load_slew26185/Y (BUFx5_ASAP7_75t_R)
      53.5  485.7 ^ spare_egress_0_mux1/Y (AO22x1_ASAP7_75t_R)
      46.2  573.0 ^ output17257/Y (BUFx2_ASAP7_75t_R)
             573.3   data arrival time
             217.6   slack (MET)

The shortest path through the spare, from the valid register, keeps 91.2 ps of hold at the fast
corner (``eco_spare_hold_fast.txt``). The fall of ``mgmt_rst_n`` reaches the pin through the
synchronizer's clear input (``make reset-delay-int_sink_eco3``, ``reset_delay.txt``), with the
port's driving cell and 4 fF of load as the constraints give them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
   * - slow
     - 487.9
     - 608.3
   * - fast
     - 237.0
     - 294.0

The interface gives the bound as 0.61 ns, and ``check-reset-delay-r23`` holds each corner's latest
path to it. Sign-off's ``slack``, ``electrical`` and ``clocks`` on the working build
(``make timing-int_sink_eco3``) passed: 60 of 60 slack items and 19 of 19 electrical items.

Sign-off
--------

The working build at commit 56e77f8 was signed off with the partition's whole run
(``signoff run signoff/sink_pipe_eco2.toml -j 6``, 03:02 to 04:05 UTC) and the top's whole run
with ``--record`` (``signoff run signoff/int_sink_eco3.toml -j 4 --record``, 04:52 to 07:47 UTC,
beside a clean ``make signoff`` and a CI trial), which wrote the top's rows of
``runs/signoff.csv``. A first top run without ``--record`` was stopped after its frozen and
equivalence checks had passed. Verdicts::

    SIGNOFF PASS sink_pipe_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS int_sink_eco3: 31 passed; not applicable: antenna, rebuilt, record
    PASS  frozen       19 of 19 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.2 (*make signoff 8*)
   * - Cells added, removed, resized, moved at the top
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Top cell area (um2), power at the workload (mW)
     - 4,165.8; 165.92
     - 4,165.8; 165.92
   * - Top setup, SS / hold, FF (ps)
     - +57.8 / +4.2
     - +57.8 / +4.2
   * - Top IR drop, VDD / VDD_SW / VSS
     - 1.42% / 1.15% / 1.61%
     - 1.42% / 1.15% / 1.61%
   * - Throughput per pipe (Mpps)
     - 524.2
     - 524.2

The own checks on the working build (``make own-checks-r23 checks-timing-r23
check-reset-delay-bad``, ``make handoff check-views``): scan shift 11 of 11 chains through the top
and 2 of 2 in the partition alone, four-state pass (0 unknown from reset and with the pipes
unknown and clamped), clamps 576 of 576, delay cells 2,463, spares pass at both levels with the
tables of ECO 2 and ECO 3, flat timing pass (+25.8 ps setup, SS; +0.6 ps hold, FF), SLVT 4.0% top
and 4.4% partition, floorplan pass, reset delay pass (608.3 ps, against 610), the hand-off's 49
files and the view check pass at both levels. The clock-offset check failed its 5 ps target at the
fast corner with the pairs of release 2.2 (worst +24.3 ps, 8 pairs within 5 ps of the 28 ps bound),
as listed in ``signoff/pending``. The top's abstract ``int_sink.lef`` is byte for byte release
2.2's; its view constraints take their management-clock budgets from ``skid_data[95]`` of the egress
in place of ``skid_data[197]``, the register nearest the mean clock arrival, whose choice moved with
the changed wires.
