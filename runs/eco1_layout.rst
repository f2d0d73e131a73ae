ECO 1 layout
============

ECO 1 takes the report FIFO's write-side reset through a two-stage synchronizer
(``eco/eco1_fifo_write_reset.patch``). The layout change is made on release 1.1's routed top,
``build/int_sink/6_final.odb``, which ``make`` rebuilds from the release's scripts. The partition
is not touched, and the ECO top reads the partition's release 1.1 views. The stage runs in
``make route-eco1`` and takes under a minute.

How the patch is found
----------------------

The patched RTL is synthesized with the release's script and constraints into
``build/int_sink_eco1/1_synth.v``. A first attempt compared the cones of each register in the two
synthesized netlists by structure. Synthesis numbers its gates and clock gates afresh and
restructures logic far from the change, so 869 register inputs looked changed and the patch
would have copied 2,292 cells.

``flow/int_sink_eco1/eco_cones.py`` therefore compares values. It simulates the release's routed
netlist and the patched netlist on the same 512 random values at every register (paired by name,
without the suffix that synthesis adds for the register's kind), memory and partition output and
input port, with ``scan_en`` and ``test_mode`` at 0. Clock gates are folded into the next state of
the registers that they clock, since the patched netlist gates the write pointer with a new gate
(``clockgate$_1``) where the release's netlist had a hold path. An input whose next state differs
takes a new cone, copied from the patched netlist down to the first nets whose values the routed
netlist already has. A register that the patched netlist gates and the layout does not gets the
hold in its data (``AO22x1`` of the enable, the new value and the register's state).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - registers added (``u_rpt_fifo.u_write_reset_sync.stage1`` and ``stage2``)
     - 2
   * - register inputs with a new cone (``write_open``, ``write_pointer``, ``write_gray``,
       ``read_pointer_seen``, ``ram_write`` and the two new registers)
     - 28, of which ``ram_write`` and ``stage1`` reuse a routed net
   * - cells of the new cones (``eco1_*``)
     - 38
   * - gates of the old cones removed, which then drove nothing
     - 37 (two of them repair buffers)
   * - fill and decap cells taken out where the new cells stand
     - 45

The equivalence check of sign-off proves the ECO's final netlist equal to the patched netlist,
register by register, with the new clock gate handled as an enable.

Placement and routing
---------------------

Each new cell takes the nearest run of abutting fill cells, within eight rows, that is as wide as
the cell, around the centre of the cells that it connects to, with every other cell locked. The
detailed placer then moved nothing (largest displacement 0.0 um). The two new registers hang on
``clknet_leaf_26_core_clk``, the leaf of the release's ``u_rpt_fifo.u_read_gray_sync`` flops, an
ungated leaf of the same clock. The nets of the new cells and the nets that a changed input left
lose their wires (76 nets), and the router routes them again between ``global_route
-start_incremental`` and ``-end_incremental``. Detailed routing took 4.5 s and ended with the 41
``Rect Only`` findings on VSS at the die's north edge that the release's own routing and final
check report too. The gaps of the removed gates are filled again.

Timing on the extracted wires of the ECO stage, before any repair, is the release's or better, so
the stage's repair branch did not run::

    eco: slow setup 41.3 ps hold 35.2 ps
    eco: fast setup 243.0 ps hold 11.2 ps

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Release 1.1
     - ECO 1
   * - setup WNS, slow (ps)
     - +41.3
     - +41.3
   * - hold WNS, slow / fast (ps)
     - +33.2 / +11.2
     - +35.2 / +11.2
   * - cells, taps and fill aside
     - 33,282
     - 33,285
   * - SLVT share
     - 13.2%
     - 13.2%
   * - antenna violations
     - 0
     - 0

The ECO's own targets
---------------------

Sign-off's ``frozen`` check compares the ECO's final DEF with release 1.1's. It counted 40 cells
added, 37 removed, none resized and none moved, 77 changes against the goal of at most 332 (1% of
release 1.1's 33,282 placed cells). Fill is not counted. It counted 117 nets routed again. A
comparison of the two DEFs' nets, run once by hand, found 80 nets whose wires changed, every one
of them new or with changed connections, and 37 nets that left with the removed gates, so no net
was routed again that the changed cells do not touch. The goal on ``nets_rerouted`` is that count.

What was not run
----------------

The repair branch of the ECO stage (timing repair with the new cells unlocked, then routing
again) has not run, since nothing missed. The value comparison rests on 512 random patterns. Its
result is proved only through sign-off's equivalence check of the final netlist.
