ECO 2 of release 2.2
====================

ECO 2 makes a flow-state miss on a port with path enable report, and sets the report format
revision in bits 255 to 248 (*Plan of the INT sink digest engine*, section ECO 2). Both levels are
changed in metal alone on release 2.1's routed layouts, which ``make`` rebuilds from release 2.1's
scripts (``build/sink_pipe_r21``, ``build/int_sink_r21``). The stages are ``make
route-sink_pipe_eco2`` and ``make route-int_sink_eco2``; each takes under a minute. Figures below
are from the working build of the tables at commit b09fdf5, which ``make signoff`` rebuilt byte for
byte (*make signoff 8*).

Finding the nets
----------------

ECO 1's patch finder (``flow/int_sink_eco1/eco_cones.py``) compares the routed and the patched
netlists on random register values. Tried first on the partition, it matched the new path-change
term to ``compare_path_enable`` alone: with random tags a lookup almost never hits, so "no way
hits" was 1 in all 512 patterns. The nets were therefore found by simulating release 2.1's routed
netlist with the four ways' tags made to match the flow's tag in about a third of the patterns
(and the stored path to the flow's in half of the patterns), and by listing the nets that are functions of the four
way hits alone:

.. list-table::
   :header-rows: 1

   * - Way
     - Hit
     - Inverted hit
   * - 0
     - ``u_flow_state._1147_`` (9 loads), ``net2626`` (26)
     - ``net1393`` (3)
   * - 1
     - ``u_flow_state._1094_`` (36)
     - ``u_flow_state._1095_`` (3)
   * - 2
     - ``u_flow_state._1043_`` (10), ``net2628`` (30)
     - ``u_flow_state._1182_`` (3)
   * - 3
     - ``u_flow_state._1181_`` (9), ``net1394`` (29)
     - none

No net gives "no way hits", and the old path-change term
(``u_flow_state._1651_ = OA33(path_enable; x, y, z)``) matched the RTL's in every pattern. Way 3's
complement is built from the four inputs of its AND gate (``_1157_``, way 3 not empty, and three
tag compares), which keeps the large hit nets and their upper-layer wires untouched. The table
``flow/sink_pipe_eco2/spare_map.txt`` gives the result, and the spare-cell check and sign-off's
equivalence check judge it.

Netlist edits and routing
-------------------------

``eco_netlist.tcl`` reads release 2.1's routed DEF, applies the table (every pin it names, with the
distance of each spare measured and held to the table's within 0.5 um) and writes the changed nets
without wires. ``eco_route.tcl`` reads that DEF into a scratch database, turns every other routed
net into a special net whose wires are special wires of the same shapes, and routes what is left,
the changed nets, on M2 to M4 (pin access on M1). ``final.tcl`` reads release 2.1's routed database
again, applies the table again and reads only the changed nets' wires from the scratch DEF, so that
everything else, the timing views included, is the release's own. ``eco_def_diff.py`` then compares
the final DEF with release 2.1's line by line and fails on any difference outside the changed nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Other pins changed
     - Nets routed
     - Layers of the changed nets' wires, before and after
     - Router
   * - ``sink_pipe_eco2``
     - ``flow_2``: ``andor1``, ``andor3`` (``AO33x2``), ``mux0`` (``AO22x1``), ``nand0``, ``inv0``
     - ``u_flow_state._2763_/B3``
     - 14 (5 new, 8 existing nets with one more load or one less, the island's tie-low net), 230 um
       of global route
     - M1 to M4 with V1 to V3, both
     - 0 violations
   * - ``int_sink_eco2``
     - ``fifo_0``: ``inv0``
     - ``u_rpt_fifo.ram_write_data[248]$_DFF_P_/D``
     - 2 (the new net, 2 um; the freed tie low's net, which keeps one pin and no wire)
     - M1 to M3 with V1 and V2, both
     - 0 new violations; the 41 ``Rect Only`` markers on VSS at the die's north edge that every
       build of the top has

``eco_def_diff.py`` found only the changed nets different at both levels, and sign-off's frozen
check found no change in placement, the clock tree, the base layers, the ports, pins, pin order or
outline, or on any layer from V4 (partition) and V3 (top) up.

Timing
------

The flow's own timing on the extracted wires, against release 2.1's:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup (ps)
     - Hold (ps)
     - Release 2.1
   * - ``sink_pipe_eco2``, slow
     - +50.4
     - +38.9
     - +50.4, +38.9
   * - ``sink_pipe_eco2``, fast
     - +229.8
     - +8.4
     - +229.8, +8.4
   * - ``int_sink_eco2``, slow
     - +55.5
     - +7.0
     - +55.5, +7.0
   * - ``int_sink_eco2``, fast
     - +240.9
     - +3.7
     - +240.9, +3.7

The worst path through a spare runs from way 1's stored signature through ``z``, ``andor3``,
the path-change gate and the report-valid gate (``eco_spare_paths_slow.txt``)::

     104.7  729.0 ^ u_flow_state._2760_/Y (AND5x1_ASAP7_75t_R)
      63.4  792.4 v u_flow_state._2761_/Y (NOR2x1_ASAP7_75t_R)
     100.7  893.1 v spare_flow_2_andor3/Y (AO33x2_ASAP7_75t_R)
      59.0  952.1 v u_flow_state._2763_/Y (OA33x2_ASAP7_75t_L)
      39.8  991.9 v u_flow_state._2765_/Y (OA211x2_ASAP7_75t_L)
             992.0   data arrival time
              67.9   slack (MET)

The spare and its 25 um of wire take 100.7 ps where the path went straight into the path-change
gate before. In release 2.1 the same endpoint had 99.5 ps. A first mapping that put ``z`` on all three of
``andor3``'s B inputs, for want of a 1, left 56.4 ps; the inverter ``inv0`` gives the 1 instead.
The shortest path through a spare keeps 139.4 ps of hold at the fast corner. The partition's timing
views differ from release 2.1's by at most 0.08 ps (slow), its abstract and its clock tables of mean
insertion are byte for byte release 2.1's, and its clock tables by pin differ by 0.1 ps on the
``pipe_id`` pins.

Trials
------

A first routed mapping used each island's open tie-high cell for its 1s, and disconnected the
top's freed tie-low cell. A trial sign-off run of the partition (``--only
logic,timing,layout,decks``) passed every check it ran but gave ``cells_added`` 1, and a frozen-only
run of the top gave ``cells_removed`` 1, although the placement item found no change. The final
tables take the 1s from spare inverters, whose inputs release 2.1 already ties, and leave the freed
tie low on its net. The first trial also ran the partition's ``power`` and ``ir`` checks on an
unfinished bench patch, which did not build, so it gave no figure for them.
