int_sink release 2.0, analysis 1: where release 1.2's delay cells sit
=====================================================================

The top of release 1.2 (commit 1c65643, ECO 1's layout of *make signoff 5*) places 33,285
cells, 7,441 of them the kit's delay cells and 353 more buffers that the hold repair inserted.
``flow/int_sink_r2/hold_analysis.tcl`` read that layout with sign-off's parasitics of each corner
(``signoff_eco1_full/parasitics``) and the functional constraints, one corner a session, and put
every hold cell on the class of the worst hold path through it.

.. list-table::
   :header-rows: 1

   * - Class of the worst hold path through the cell
     - Hold cells
     - Their delay, fast corner (ns)
   * - header inputs into the fan-out registers
     - 6,656
     - 134.7
   * - fan-out registers to partition pins
     - 0
     - 0
   * - partition outputs into the top
     - 39
     - 0.6
   * - report, configuration and threshold paths
     - 446
     - 8.5
   * - scan shift (into a scan input)
     - 652
     - 10.4
   * - the rest
     - 1
     - 0.0

The fan-out registers' own launches into the partitions need no hold cell: the 28 ps clock-offset
bound and the partition's input paths cover them. Nearly all cells are on the header inputs.

The registers behind the header inputs
--------------------------------------

The header inputs' minimum input delay of 0 counts from a reference register whose clock arrival
lies nearest the mean of the top's 4,585 core-clock registers. The fan-out unit's 2,260 registers
are clocked within a few ps of that mean at both corners (235.1 against 236.1 ps at the fast
corner, 347.6 against 350.7 ps at the slow corner). Against the partition registers that they
launch into, pin by pin (capture less launch), their offsets lie from -20.0 to +7.6 ps at the fast
corner and from -15.7 to +19.8 ps at the slow corner.

Each register's worst hold path from a header input, less the delay of the hold cells on it, gives
the hold it needed before repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers behind header inputs
     - Needing hold before repair
     - Their total need (ns)
     - Hold slack after repair, least / mean (ps)
   * - fast
     - 2,360
     - 1,790
     - 57.2
     - +19.5 / +46.4
   * - slow
     - 2,360
     - 1,690
     - 42.3
     - +45.5 / +118.2

Their clock arrivals, midway between early and late, lie from -12.4 to +14.6 ps of the mean
(the reference that the minimum input delay counts from) at the fast corner, -1.1 ps on average,
and from -21.3 to +16.2 ps at the slow corner, -3.1 ps on average. The hold that each needed
before repair, in registers per band:

.. list-table::
   :header-rows: 1

   * - Corner
     - none
     - 0 to 10 ps
     - 10 to 20
     - 20 to 30
     - 30 to 40
     - 40 to 50
     - 50 or more
   * - fast
     - 570
     - 80
     - 46
     - 345
     - 1,154
     - 163
     - 2
   * - slow
     - 670
     - 93
     - 526
     - 675
     - 204
     - 127
     - 65

Most registers needed 30 to 40 ps at the fast corner. A path from the reference register to a
fan-out register crosses the whole tree twice with no common part credited, since an input delay
taken from a reference pin gets no clock reconvergence credit: the 5% early and late derates on
some 236 ps of clock cost about 24 ps, the hold uncertainty 8 ps and the library hold time about
7 ps, against some 13 ps from the port to the register. That need is the design's and stays. The
cells beyond it are the flow's: the hold slack after repair averages 46 ps at the fast corner,
where 5 ps was asked for, and the hold cells on these paths add 62 ps on average, where the
registers needed 15.

Causes of the excess, from the flow of release 1.2 (*int_sink clock tree 4*):

- Hold was repaired twice, in the clock tree stage before any centring of the launching gates and
  again on the extracted wires, and the first repair's cells stayed (finding C24).
- The last repair kept 12 ps more hold at these registers by a clock uncertainty.
- The repair chose mostly the kit's shortest delay cell (4,257 ``HB1xp67`` of 7,441), so that a
  register needing 35 ps took three or four cells, and it padded ends that already met its margin.

What removes them: one hold repair, on the extracted wires after the last centring of the gates,
counting the header inputs from the reference that the checks use (the earlier of the top's mean
and the two-level mean) without a guard band, with the delay cell that gives the most delay for its
area, and without padding ends that meet the margin. Clocking the fan-out registers earlier than
the mean would cut the need itself, but the clock-offset bound holds them to the partitions'
registers, which flat timing's reference follows.

What was not run: the analysis reads one layout and does not take cells out to measure the need;
the need is the slack less the hold cells' delay on the worst path, which leaves the lighter load
of a path without them uncounted.

Release 2.0
-----------

The same analysis on release 2.0's layout (trial t28 of *int_sink release 2.0, clock tree 1*,
with sign-off's parasitics of its ``--only slack,electrical`` export): 3,669 hold cells, 3,501 of
them on the header inputs, 140 on report, configuration and threshold paths and 27 on scan
inputs.

.. list-table::
   :header-rows: 1

   * - Fast corner
     - Release 1.2
     - Release 2.0
   * - Registers behind header inputs needing hold before repair
     - 1,790
     - 1,749
   * - Their total need (ns)
     - 57.2
     - 62.2
   * - Delay of the hold cells on their worst paths, mean (ps)
     - 61.7
     - 42.5
   * - Hold slack after repair, least / mean (ps)
     - +19.5 / +46.4
     - +11.5 / +25.8
   * - Hold cells on header-input paths
     - 6,656
     - 3,501

The need stays, as the analysis above expected: the fan-out registers sit near the top's mean
clock arrival (259.7 against 261.4 ps at the fast corner), and the tree is no shorter. What went
is the excess beyond it.
