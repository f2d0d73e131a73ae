int_sink IR 1: bump plan and upper grid by region
=================================================

The top failed static IR drop in *int_sink sign-off 2*, on every rail. This run replaced the bump
plan, M8, M9 and the V7 and V8 arrays, and added ground jumpers at the die's north edge, on
copies of the routed top (``build/int_sink/6_final.odb``) in ``build/h_ir``. Each try was
judged by sign-off's ir check alone, ``signoff run build/h_ir/tryN.toml --only ir -j 4 --out
build/h_ir/so_tN``, on a configuration that equals ``signoff/int_sink.toml`` but for its name,
``files.def`` and the feed points. The layout was not routed again.

Cause
-----

The three rails shared one 50 um array, so each rail's sites stood 71 to 100 um apart, and M8
and M9 gave each net a third of their metal over the whole die. The ir outputs of sign-off 2 show
where the current went:

- The whole hub hung on one VDD site, ``B01_01`` at (52, 74) um, which carried 24.8 mA of the
  top's 50.3 mA. The four FIFO memories draw 21.6 mA (3.8 mW each with the 1.0 mW that sign-off
  adds) along a row through their middles, 45 um south of that site.
- Sign-off takes a partition's current in at the middle of each of its M6 pins, so each
  partition draws its 46.8 mA along its middle column. The VDD_SW sites on or next to those
  columns carried 21 to 24 mA, those 50 um away 5 to 13 mA.
- The 20.3 mV on VSS was at the north edge. The die's topmost rail is VSS, and the header pins on
  M5 keep the VSS M5 straps from it, so that they end on the next VSS rail, two rows in. Under
  each pin group the top row reached the grid only along its rail, over gaps of up to 65 um
  (x = 308.2 to 373.0 um for the worst cell). The next row read 8.1 mV at the same place.

A diagnostic run fed each net at every V7 array instead of at the bumps (``d2.toml``), which
leaves only M7 and below. It read VDD 0.89% (6.2 mV at the FIFO), VDD_SW 0.81% (5.7 mV) and VSS
2.31% (16.2 mV at the north edge), so VSS could not meet 2.0% by M8 and M9 alone::

    fail drop/VSS: 2.3091 % (at most 2), 16.2 mV at input16582 (340.767, 232.74)

Fix
---

Sites by region, at 50 um pitch. Over the partitions they carry VDD_SW and VSS only, one of each
on each partition's middle column and the other net of each row 50 um to either side. Over the
hub and the channels they carry VDD and VSS only: VDD over the first FIFO memory and VSS in the
channel east of the hub, VSS and VDD in the row below the threshold memory, VDD in the channels
between the partitions of a row, and VDD and VSS along the north channel. M8 and M9 fill each region with
straps of at most 2 um at 1 um spacing, alternately VSS and the region's power net. VSS straps
cross the region edges, and one VDD_SW strap crosses each channel between two partitions, so
both nets stay one piece of metal. A second pdngen pass on the drawn straps makes the V7 and V8
arrays. Forty one-track M3 jumpers tie the north edge's VSS rail to the next VSS rail wherever a
strap stops short (*Plan of the INT sink digest engine*, section "Power grid and IR drop").

Try 1 had every channel at two VDD and two VSS straps, the VDD_SW site of the upper partitions'
middle columns in their lower row, and jumpers three M3 tracks wide. Its worst VDD point was at
stream 3's fan-out registers in the middle channel above ``u_pipe3`` (11.0 mV), which no VDD site
can come nearer than the one in the channel between the lower partitions, 79 um away. Try 2 made
three straps in four VDD in the middle channel and in the two channels between partitions, moved
the upper partitions' VDD_SW site to their upper row, which is nearer the middle of their
column, and made the jumpers one track wide. Its worst VSS point was
FIFO memory 1: memories 0 and 1 lie 41 to 50 um from the VSS site in the channel, and 71 to 73 um
from the threshold memory's VSS site. Try 3 moved that site to the row below the threshold
memory, 47 to 50 um from memories 0 and 1.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off 2
     - Try 1
     - Try 2
     - Try 3
   * - VDD (%)
     - 3.15
     - 1.57
     - 1.40
     - 1.40
   * - VDD_SW (%)
     - 2.01
     - 1.42
     - 1.15
     - 1.15
   * - VSS (%)
     - 2.90
     - 1.72
     - 1.74
     - 1.61
   * - Sites, VDD / VDD_SW / VSS
     - 5 / 14 / 20
     - 10 / 12 / 17
     - 10 / 12 / 17
     - 10 / 12 / 17

Try 3, the plan now committed::

    pass drop/VDD: 1.3951 % (at most 2), 9.77 mV at u_rpt_fifo.g_bank[2].u_fifo_ram.u_ram (49.424, 28.848)
    pass drop/VDD_SW: 1.1536 % (at most 2), 8.07 mV at u_pipe0 (106.245, 171.537)
    pass drop/VSS: 1.6051 % (at most 2), 11.2 mV at u_rpt_fifo.g_bank[1].u_fifo_ram.u_ram (26.824, 28.464)

The worst points by region, in mV:

.. list-table::
   :header-rows: 1

   * - Region
     - VDD
     - VDD_SW
     - VSS
   * - Hub (FIFO memories)
     - 9.77
     -
     - 11.24
   * - Partitions, at their middle column
     -
     - 7.87 to 8.07
     - 8.15 to 8.39
   * - North channel
     - 8.50
     -
     - 8.13
   * - Middle channel
     - 8.25
     -
     - 4.78
   * - Channel east of the hub
     - 5.59
     -
     - 4.12
   * - South channel
     - 5.63
     -
     - 2.99

Current per site
----------------

From the segment currents in ``so_t3/ir``, as the current that leaves each site's feed points.
Sites are named by their position in um (``B106_175`` at 106.2, 174.7).

.. list-table::
   :header-rows: 1

   * - Net
     - Sites and current (mA)
     - Total (mA)
   * - VDD
     - FIFO ``B018_025`` 18.8; hub ``B058_075`` 9.3; north ``B156_225`` 5.1, ``B357_225`` 5.0,
       ``B257_225`` 3.7, ``B056_225`` 3.4; between the upper partitions ``B207_125`` 2.4,
       ``B207_175`` 0.8; between the lower partitions ``B269_075`` 1.1, ``B269_025`` 0.8
     - 50.3
   * - VDD_SW
     - middle columns ``B106_175`` 37.1, ``B307_175`` 36.8, ``B369_075`` 34.5, ``B168_075`` 33.9;
       side columns 4.8 to 6.6 each (eight sites)
     - 187.3
   * - VSS
     - middle columns ``B168_025`` 30.6, ``B369_025`` 29.5, ``B106_125`` 22.3, ``B307_125`` 22.0;
       north ``B307_225`` 19.0, ``B106_225`` 18.4, ``B207_225`` 2.8; FIFO ``B068_025`` 16.9;
       threshold memory ``B008_075`` 8.1; side columns 6.8 to 11.0 each (eight sites)
     - 237.9

The largest single currents: 3.4 mA in an M8 strap segment and 3.2 mA in an M9 one, next to the
middle-column sites, 1.1 mA through one V7 array (26 x 7 cuts, 45 mOhm) and 0.8 mA through one V8
array (17 x 17 cuts, 22 mOhm). The arrays thus drop under 0.05 mV, and the straps, which are as
wide and as dense as the kit allows, carry the drop.

The grid of a floorplan build
-----------------------------

A floorplan build with the new ``pdn.tcl`` and ``bumps.tcl`` into ``build/h_ir/fp`` (6 s) gave the
grid that was judged. The judged copy was made from ``6_final.odb`` by taking off the supply
wiring on M7 to M9, the V7 and V8 arrays and the supply pins on M7 to M9, putting back M7 as that
floorplan build has it, and running the part of ``pdn.tcl`` after its first pdngen pass and then
``bumps.tcl``. Its supply shapes, vias and pins then equalled the floorplan build's, shape for
shape, and ``bumps.tcl`` derived the same plan from it. Apart from the jumpers, M1 to M6 and V1
to V6 equal those of the routed top. The first pass ends each M7 strap at its last V6 array, so
193 M7 straps are shorter than in the routed top and none is longer.

That build used ``pins.cfg``, ``pins.tcl`` and ``settings.tcl`` as they were when the top was
routed. With the current ones, which move ``core_clk`` to the south edge, the floorplan build in
``build/h_ir/fp_repo`` differs only there: the pin keeps one VSS strap off the south edge's rail,
and a 41st jumper takes the place of that strap's via stack.

``signoff run build/h_ir/try3.toml --only grid -j 2 --out build/h_ir/grid1`` (91 s)::

    PASS  grid         9 of 9 items passed, 90 s

What was run
------------

Each ir run took 5 to 8 minutes at four threads: ``so_b0`` (the routed top as it was), ``so_d1``
and ``so_d2`` (fed at every V7 array), and the three tries. The ``levels`` check fails at
present, since the partition's GDS was written again after its sign-off, and without it an ir
run counts the partitions at no power (``so_b0`` and ``so_d1`` read VDD_SW 0%). The scratch
configurations therefore give ``macro_mw.sink_pipe = 32.757630962243724``, the partition's
power in its run 5 (*sink_pipe sign-off 1 to 4*, section "Run 5: whole run with every bench run").
``so_b0`` read VDD 3.1496%, as sign-off 2 did.

``bumps.tcl`` was seen to fail on a floorplan build whose VDD M9 straps under one north site had
been taken off::

    bumps: B156_225 has no M9 strap of VDD under its pad
    Error: bad_bumps.tcl, 41 bumps: the plan does not meet its rules; see /work/main/build/h_ir/bad/bumps.csv

``power_sources.tcl`` stopped on a plan without VDD_SW sites and left the configuration unchanged.

Not checked
-----------

- The layout was not rebuilt or routed with this grid, and no whole sign-off was run. The figures
  rest on the routed top's cells, placement and power under the new grid, and the rebuild will
  place the cells again.
- DRC and LVS were not run. The straps are 1.92 to 1.99 um wide at 1.0 um spacing, the V8 arrays
  have a 0.114 um cut pitch and the V7 arrays the kit's default 0.078 um.
- At 16 of the 40 jumpers the routed top has header pin wires on M3 within 18 nm (49 shapes of
  16 nets), so the judged copy shorts them, which the ir and grid checks do not see. A rebuild
  routes around the jumpers, one M3 track each over 0.57 um. Whether those pins then route clean
  is untried.
- The supply pins on M7 to M9 at the die edge, which the old grid's pdngen pass left, are gone.
  Each site is now a pin of its net on M9, and VDD_SW has its port only there.
- Sign-off takes each partition's current in at the middle of its M6 pins, and the plan puts
  sites on those columns. The partition's own drop of 0.18% is judged from its pins as ideal
  supplies, so neither level judges the top's drop to a partition's corners under a spread load.
- ``signoff/pending`` keeps its three ir rows, since they describe the routed top, which still
  fails. They must go once a rebuilt top passes ir, or sign-off fails on them.
