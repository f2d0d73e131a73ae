sink_pipe synthesis 1
=====================

The first synthesis of the partition, at the slow corner with the functional constraints, by
``make synth-sink_pipe``. The six units were kept as modules so that the cell report counts each
one; registers keep their RTL names and polarity. The RTL was still being written when this
ran, so the counts describe that state and move as the units change.

Cells by unit
-------------

Each count holds the unit's own cells, its clock gates and, for the flow state, the four banks.
The row for the partition itself is its input registers and the idle flag.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
   * - int_aligner
     - 7,000
     - 2,589
     - 1,156
     - 144
     - 441.4
   * - stack_extract
     - 6,000
     - 13,297
     - 3,416
     - 430
     - 2,068.2
   * - path_digest
     - 2,500
     - 3,590
     - 736
     - 93
     - 605.3
   * - flow_state
     - 4,000
     - 1,804
     - 532
     - 39
     - 3,031.1
   * - thr_shadow
     - 4,600
     - 4,022
     - 2,322
     - 384
     - 955.9
   * - rpt_out
     - 1,500
     - 2,083
     - 1,051
     - 130
     - 430.3
   * - sink_pipe (ports)
     -
     - 1,176
     - 581
     - 0
     - 195.9
   * - Total
     - 25,600
     - 28,561
     - 9,794
     - 1,220
     - 7,728.1

The partition comes out 30% above the requirements' 22,000 cells and 12% above the plan's
corrected 26,000, within the limit of 44,000. The stack extractor holds most of the excess: it
is 2.2 times its estimate, with 3,416 registers and about 9,900 cells of logic, most of it the
selection of each record slot's switch ID and hop latency from the beat. The aligner is a third
of its estimate, since the header queue of the plan was moved into the extractor's job queue.
Note that the kit's flops have only an inverted output, so every register that keeps its
polarity costs an inverter as well (5,795 single inverters in all).

Synthesis reported 28,561 cells, 9,794 of them registers, and 7,728.1 um\ :sup:`2` of cell
area. By its own estimate of the layout (wires, clock tree and port buffers) the worst path, on
the 35-bit latency sum in the digest unit, met the 941 ps clock with 3 ps to spare. The
synthesis log line is kept in ``tools/README.rst`` (log excerpts).

SLVT cells were 3% of the netlist, against the limit of 35%.

Clock gating
------------

The same RTL was synthesized three ways to decide the gating setting.

.. list-table::
   :header-rows: 1

   * - Gating
     - Cells
     - Area (um2)
     - Clock gates
   * - ICGx1 on enables of 8 bits or more (kept)
     - 28,561
     - 7,728.1
     - 1,220
   * - ICGx1 where synthesis judges that it pays
     - 28,675
     - 7,792.5
     - 1,502
   * - none
     - 37,207
     - 8,545.3
     - 4

Gating removes the hold multiplexers of the register banks (threshold copy, job queue, report
queue), which saves 23% of the cells and 10% of the area. The fixed threshold of eight bits
gives fewer gates than the automatic choice and the smallest netlist, so it was kept.

Sizing parameter and corrected size
-----------------------------------

The accepted range of ``HOPS_PER_CYCLE`` is 2 to 8, and 2 and 3 miss the rate, which leaves 4 to 8.
At 4 the partition is already 30% above the requirements' 22,000 cells, and a larger value only
widens the digest (the CRC matrix grows with the words folded a cycle, and the sum with the
operands), so 4 is the value nearest the size and it is kept. No function was added or removed to
move the count. The planned size of the partition is corrected to about 28,600 cells, for three
reasons: the sixteen 16:1 word selects and the four-job queue of the extractor (13,400 cells,
against 6,000 planned), the threshold copy of 2,304 registers with its 128:1 read, and one
inverter on each register that keeps its polarity, since the kit's flops have only an inverted
output. The top's first synthesis gave 12,147 cells against its estimate of 14,000.

Not checked here: timing with real wires and scan flops (see the placement record), and the
equivalence of this netlist alone, which the flow checks on the placed netlist instead.
