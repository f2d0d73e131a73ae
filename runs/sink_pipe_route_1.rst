sink_pipe routing 1 to 5
========================

The partition from its clock tree to GDS, by ``make route-sink_pipe gds-sink_pipe``: global
routing on M2 to M6 (clocks on M4 to M6) with repair at the slow and fast corners, a check for
antenna violations, decaps and fillers in every gap, detailed routing, a last repair on the
extracted wires of the routed partition (the ECO stage), and the final database, DEF, netlist and
reports. The whole flow from synthesis to the routed DEF takes about 80 s on six threads, and the
GDS merge another 35 s. Five runs decided the flow.

Run 1: bank pins off the track grid
-----------------------------------

Detailed routing stopped before its first pass::

    [ERROR DRT-0073] No access point for u_flow_state.g_way\[1\].u_ram.u_ram/rd_out[0] (fakeram_256x64).
    556 pins have none ... 556 pins of blocks lie on no track of their layer

The banks' pins are 24 nm squares on M4, whose tracks lie at 0.012 + k x 0.048 um. The banks
stood on the core's edge at y = 1.080 um, which put every pin 24 nm off a track. The floorplan
now lifts the row of banks to the first place that puts the pins on the M4 grid (y = 1.104 um),
and the floorplan check allows a bank to stand up to one M4 pitch above the core's edge.

Run 2: final timing without parasitics
--------------------------------------

The route was clean, and the final report gave setup +67.5 ps and hold -18.3 ps at the slow
corner. These figures had no wires: the timer uses an extraction only once it is written and
read back as SPEF, so the report had timed pin loads alone, with clock latencies of 170 to 206
ps against about 290 ps with wires. The ECO stage, the final report and the views now write the
extraction to SPEF and read it back, and read the constraints after it, since the port budgets
count from the clock arrival that the parasitics give.

Run 3: scan enable into clock gates
-----------------------------------

With extracted wires, three gating checks of clock gates failed at the slow corner::

    scan_en (in)                                     5.5  767.5
    scan_en_tree_2_15/Y (BUFx8_ASAP7_75t_R)          48.2  908.8
    scan_en_tree_1_96/Y (BUFx4f_ASAP7_75t_R)         38.4  947.2
    scan_en_tree_0_581/Y (BUFx4f_ASAP7_75t_R)        60.9 1008.1
    u_stack_extract.clockgate$_137/SE (ICGx1_ASAP7_75t_L)    1012.0
    clock network delay (propagated)               152.9 1093.9
    library setup time                             -61.1 1004.8
    slack (VIOLATED)                                          -7.2

A clock gate that drives a large group sits high in the tree, here at 153 ps against a mean
arrival of 292 ps, while ``scan_en`` counts from the mean. The scan enable tree is held with
dont_touch, so the ECO's repair could not size it (RSZ-0062). The leaves and the first branches
became BUFx6f and the upper levels BUFx12f, which shortens the tree and lowers the slew, and so
the setup time, at the SE pins. The worst gating check of a clock gate then had +26.9 ps in
run 5.

Run 4: static drop
------------------

The first whole sign-off run met timing and failed the partition's drop limit of 0.4%::

    fail drop/VDD: 0.46486 % (at most 0.4), 3.25 mV at input2370 (41.121, 96.93)
    fail drop/VSS: 0.51157 % (at most 0.4), 3.58 mV at input2370 (41.121, 96.66)

The drop was 1.5 to 2 mV over most of the core and highest under the header input buffers and
registers at the north edge. With the M5 straps 5.4 um apart, each stack of vias from the M2 rails
to M5 serves 2.9 um2 of cells and each M5 to M6 via some 29 um2. At 12 to 17 ohm a via (the
platform's figures) the stacks give most of the drop, while the rails give under 0.1 mV (an
estimate from the mean current density, not measured). Halving the pitch of the M5 and M6
straps to 2.7 um brought the drop to 0.18% (1.25 mV) by ``signoff --only power,ir``, and
doubled the supply pins on M6 to 36 a net.

Run 5: sign-off
---------------

See ``sink_pipe_signoff_1.rst`` for the whole run on this layout.

Figures
-------

Slacks are from the flow's own final report on the extracted SPEF (slow and fast corners loaded
together), and from sign-off where marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
     - Run 5
   * - Setup WNS, slow (ps)
     - -7.2 (TNS -13.6)
     - +33.9 (sign-off +37.3)
     - +22.7 (sign-off +28.2)
   * - Hold WNS, slow and fast (ps)
     - +32.6, +10.1
     - +36.2, +11.5 (sign-off +33.3, +11.3)
     - +36.2, +10.3 (sign-off +34.3, +10.3)
   * - Router violations
     - 0
     - 0
     - 0
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Cells (taps, fill and banks aside)
     - 36,444
     - 36,420
     - 36,517
   * - Utilization (cells, taps and banks over the core)
     - 51.5%
     - 51.7%
     - 51.7%
   * - SLVT share of cells
     - 0.9%
     - 1.4%
     - 1.3%
   * - Static drop, VSS
     - not run
     - 0.51%
     - 0.18%

The estimates before routing put setup about 10 to 20 ps lower than extraction does, and repair at
the tree and at global routing aims at them. In run 5 the extracted wires gave +22.8 ps of setup
and +8.5 ps of hold when the ECO stage began, so it found nothing to repair, but it padded 1,008
endpoints that met hold by less than its own allowance for coupling with 762 buffers (about
0.6% of the cell area). The repair after the tree had added 1,987 hold buffers and the one at
global routing 608. Antenna rules: the kit's LEF states none, and ``check_antennas`` found
nothing on the global and detailed routes, so no repair ran. The netlist came from a new
synthesis at most runs, as the RTL and the flow's own files changed, so the slacks of different
runs are not of one netlist.
