int_sink detailed routing 2: the FIFO memories' pins
====================================================

The first detailed route of the top, after the hub placement of ``int_sink_route_1.rst``. The
router stopped after two rounds with 690 violations and said that the layout would not close,
and extraction then refused the layout (``RCX-0577``, 111 faults).

Failing places
--------------

All but 25 of the violations stood on M4 at the pin edges of two FIFO memories,
``g_bank[0]`` (R0, pins at x = 14.256 um) and ``g_bank[1]`` (MY, pins at x = 30.976 um), and 484
of them were between a signal and the memories' own VDD and VSS bars::

    violation type: Metal Spacing
        srcs: net:_0624_ net:VDD
        bbox = (30.9280, 20.0160) - (30.9490, 20.0400) on Layer M4

.. list-table::
   :header-rows: 1

   * - Rule
     - Violations
   * - Metal Spacing, M4
     - 265
   * - Lef58SpacingEndOfLine, M4
     - 108
   * - Lef58EolKeepOut, M4
     - 102
   * - Short, M4
     - 78
   * - Corner Spacing, M4
     - 56
   * - others on M2 and M5 to M7
     - 81

Diagnosis
---------

The memories' pins are 24 nm squares at the very edge, and their supply bars on M4 stop 48 nm
inside it. The other two memories, at x = 45.232 and 53.592 um, had almost no violation. Their
pin columns fall between two M5 tracks (x = 0.012 + 0.048 k um), while an M5 track runs right
over the pins of the two that failed. There the router drops its via onto the pin, and the via's
M4 enclosure reaches within spacing of the ends of the supply bars.

Fix
---

Each memory moves east by less than one M5 pitch, so that its pin column lies clear of the M5
tracks, and a pair that abuts moves as one. A first version moved each memory on its own, which
left 8 nm between the two of a pair and 6 spacing violations on their M1 to M3 obstructions.
A strip of 2.5 um along each memory's pin edge is also kept free of cells. That strip alone
brought the count only from 690 to 657.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Router violations
   * - memories on the site grid
     - 690 (after 2 rounds)
   * - with the strip free of cells
     - 657 (after 1 round)
   * - memories moved one by one
     - 6 (spacing between the abutting memories)
   * - pairs moved as one
     - 0
