int_sink routing 4: clamps kept by their pins, partition clock pins
===================================================================

The top after ``int_sink_route_3.rst`` (run 3d), changed for the misses of the own checks that
``own_checks_1.rst`` and ``own_checks_timing_1.rst`` recorded. Repairs buffered and remapped the
clamps, the partitions were clocked apart from the top's registers that they exchange data with,
and one header port path missed setup in flat timing. The layout
scripts ran by hand on a copy of the top's build folder (``build/int_sink_b``), up to two routed
layouts, and then ``make gds-int_sink picture-int_sink`` rebuilt ``build/int_sink`` from the
floorplan on. Synthesis did not run again, since none of its inputs changed. The figures after the
fix are those of that rebuild unless a line says otherwise.

Clamps
------

Synthesis keeps all 576 clamp gates as ``AND2x2_ASAP7_75t_R`` under their RTL names, each with a
net of its own from its partition pin, so synthesis was not changed. The placement step's repair
then buffered those nets and remapped some gates, and the later repairs added slew and hold
buffers. Run 3d, the layout that this run replaces, failed with 393 pins behind top buffers, 29
pins on clamps merged into AND3 or AND4 gates and 12 renamed gates::

    clamps: 576 output pins on 4 instances of sink_pipe, 153 reach the top only through their own clamp gate, 393 pass buffers first, 0 drive nothing, 546 clamp gates (12 renamed), 81 clamp control nets
    clamps: FAIL, 423 findings

Each step that resizes, buffers or remaps (placement, repair after the tree, global route and the
ECO on extracted wires) now marks every clamp gate and its input net dont_touch and stops if a
net no longer joins one partition pin to one gate. Placed clamps are also locked through those
steps, because in the second routed copy the repair after the tree moved 229 of them by more than
5 um (up to 39.7 um) toward the logic that they drive, although they were dont_touch.

The placement step puts each gate 1 um outside the partition's halo in line with its pin before
legalizing, so the gates of a partition edge fill the first free rows of the channel there. The
longest way from a pin to its gate is 3.7 um in the routed top. Two consequences had to be
handled:

- The clamp control now reaches all eight channels beside the partitions. As a single net of 576
  pins it was repaired with chains of small buffers, and on the global routes the path from
  ``u_pwr_seq.clamps_open`` through a clamp of ``u_pipe3`` into ``u_rpt_merge`` missed by 613 ps.
  Each edge's gates now share one ``BUFx12f`` in their midst (``clamp_control_u_pipe0_south`` and
  so on), placed with the gates, and repair buffers the trunk to these eight buffers. The same
  global route then gave +21.7 ps.
- ``buffer_ports`` and repair do not buffer a net whose driver is dont_touch, so the eight
  ``scan_out`` ports of the partitions' chains were driven straight from their clamps (-251.7 ps
  after placement). Each of these nets gets one ``BUFx4f`` after its clamp in the placement step.

The case analysis of the ``pipes_off`` constraints still names
``g_clamp*.u_pipe_clamp.u_clamp.g_bit*.u_and/B``, and all 576 of those pins are in the routed
netlist.

Clock of the partitions
-----------------------

The tree builder takes the partitions' clock pins as sinks with the insertion delay of their
timing views (283 ps at the slow corner) and balances them at the slow corner on estimated wires.
That balance does not survive extraction. In the first routed copy,
with a ``BUFx4`` behind the tree at each partition clock pin (52 ps slow, 26 ps fast by the
extracted wires), they came out 21 to 29 ps late at the slow corner, so without a buffer they
would have been about 25 ps early there and about 10 ps early at the fast corner. The final flow
inserts a ``BUFx12f`` (about 30 ps slow and 15 ps fast) at each partition clock pin after the tree,
marks it dont_touch and lets the repair after the tree run on it.

.. list-table::
   :header-rows: 1

   * - Figure (``make check-skew``)
     - Run 3d
     - This run
   * - Mean arrival, slow: top / partitions (ps)
     - 546.4 / 535.5 to 545.1
     - 562.0 / 553.1 to 559.7
   * - Mean arrival, fast: top / partitions (ps)
     - 316.0 / 289.9 to 305.0
     - 320.7 / 298.3 to 306.7
   * - Pairs over 28 ps, slow / fast
     - 5 / 180
     - 4 / 146
   * - Worst skew, slow / fast (ps)
     - -84.1 / +35.8
     - -78.6 / +37.0
   * - Pairs over at the slow corner
     - report valid into the merge's clock gates
     - the same four, nothing else

Both columns read the layout's netlist with the parasitics of a sign-off run on it
(``build/signoff_top_timing`` for run 3d, ``build/signoff_top_fix`` here). The same layout, read
with the flow's own extraction for both corners, gave the same picture (slow: only the four
pairs into the clock gates, worst -83.7 ps; fast: 19 pairs over, worst -35.4 ps). The result::

    RESULT slow  worst skew -78.6 ps, 4 pairs over 28 ps, 0 unclocked, 0 not judged
    RESULT fast  worst skew 37.0 ps, 146 pairs over 28 ps, 0 unclocked, 0 not judged
    CLOCK SKEW FAIL

Two misses are left, and neither yields to a delay at the partition pins:

- The report valid of each pipe enters the merge's clock gate ``u_rpt_merge.g_pipe[N].u_beat_gate``.
  The check counts the gate's clock pin as the capturing register, and that pin is clocked about
  95 ps (slow) ahead of the 130 registers behind the gate, by the depth of its own branch
  (``ICGx1``, one ``BUFx12f``, five leaf ``BUFx12f``). The pairs into the gate and those into its
  registers can both be held to 28 ps only if that branch takes at most 56 ps, whatever the
  partitions' arrival. These four pairs fail at the slow corner in every layout so far.
- The partitions' own trees shrink more from the slow to the fast corner than the top's (283 to
  153 ps against 562 to 321 ps), so a partition clocked with the top at the slow corner is about
  17 ps early at the fast one. A cell delay scales like the partitions' trees, so no choice of
  buffer centres both corners. The fast corner keeps 146 pairs over 28 ps, the worst +37.0 ps on
  ``u_pipe1/u_flow_state.ready`` into ``u_pwr_seq.ready_q[1]``.

Flat timing
-----------

The setup miss of -3.4 ps on ``hdr2_data[211]`` belonged to the second layout of run 3. Run 3d
had already met flat timing (setup +26.9 ps at the slow corner), and the rebuilt top meets it in
``func`` and ``shift`` at both corners. The ``pipes_off`` mode now stops the check with
``no timed path out through the partition pins (max)``. Its case analysis holds every clamp
control pin at 0, so with all 576 clamps intact no path leaves a partition. In run 3d that mode
still had paths out (setup +166.9 ps), most likely through the clamps that repair had merged into
AND3 and AND4 gates or renamed, which the case analysis does not name. The check needs a timed
path in each direction in every mode and was left as it is. Its miss in ``pipes_off`` is a
limit of the check, not of the layout.

.. list-table::
   :header-rows: 1

   * - Mode and corner (``make check-flat-timing``)
     - Run 3d: setup / hold (ps)
     - This run: setup / hold (ps)
     - This run, into / out of the partitions, setup (ps)
   * - func, slow
     - +26.9 / +34.3
     - +17.7 / +34.3
     - +69.5 / +222.7
   * - func, fast
     - +221.4 / +3.9
     - +260.4 / +1.9
     - +369.1 / +428.9
   * - pipes_off, slow and fast
     - +26.9 / +32.8, +221.0 / +3.5
     - no path out of the partitions, check stops
     -
   * - shift, slow
     - +679.0 / +34.3
     - +657.4 / +34.3
     - +7,355.3 / +7,481.7
   * - shift, fast
     - +816.3 / +3.9
     - +805.3 / +1.9
     - +7,628.1 / +7,687.9

TNS is 0 in every mode that ran. The worst hold, +1.9 ps at the fast corner, ends outside the
partitions. Paths that end on the partitions' registers keep 10.3 ps of hold there, as in the
partition's own sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3d
     - Copy 1
     - Copy 2
     - This run
   * - Buffer at the partition clock pins
     - none
     - ``BUFx4``
     - ``BUFx12f``
     - ``BUFx12f``
   * - Clamps locked through repair
     - no
     - no
     - no
     - yes
   * - Setup WNS, slow (ps)
     - +74.1
     - +47.9
     - -2.0 (TNS -4.7)
     - +27.3
   * - Hold WNS, slow and fast (ps)
     - +37.5, +10.7
     - +26.0, +9.4
     - +36.3, +10.3
     - +32.7, +12.7
   * - Cells, of them delay cells
     - 32,669, 6,769
     - 32,384, 6,802
     - 32,497, 7,041
     - 31,455, 6,074
   * - SLVT share
     - 8.7%
     - 11.0%
     - 10.5%
     - 11.0%
   * - Clamp check (``make check-clamps``)
     - fail, 153 of 576 pins clean
     - pass, 576 of 576
     - not run
     - pass, 576 of 576
   * - Longest way from a pin to its clamp
     - not measured
     - not measured
     - 39.7 um
     - 3.7 um
   * - Router and antenna violations, electrical findings of the flow
     - 0
     - 0
     - 0
     - 0

Figures are the flow's own, on its extraction at the slow and fast corners. The copies started
from run 3d's scan database. The rebuild ran the floorplan and scan steps again, so its placement
is not the same as the copies'. ``make check-clamps-bad`` still rejects
its bad input on the new layout::

    clamps: FAIL u_pipe0/scan_out[1] reaches the port scan_out[1] without a clamp

Sign-off of the rebuilt top, ``signoff run signoff/int_sink.toml -j 4 --only
slack,electrical,clocks,routing --out build/signoff_top_fix`` (about 27 minutes, 19 of them in
``clocks``), against the whole run on run 3d (``build/signoff_top_full``)::

    PASS  electrical   19 of 19 items passed, 209 s
    PASS  slack        60 of 60 items passed, 209 s
    PASS  routing      6 of 6 items passed, 216 s
    PASS  clocks       24 of 24 items passed, 1166 s

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 3d
     - This run
   * - Setup, func, SS (ns)
     - +0.0643 (``hdr3_start`` port path)
     - +0.0180 (``u_cfg_decoder.pending[1]`` into a clock gate)
   * - Output setup, func, SS (ns)
     - +0.1457
     - +0.1078 (``u_pwr_seq.clamps_open`` through a clamp to ``scan_out[2]``)
   * - Hold, func, FF (ns)
     - +0.0105
     - +0.0124
   * - Worst slew, func, SS (ns, at most 0.32)
     - 0.2427
     - 0.2205
   * - Port skew, func, SS, core_clk (ns, at most 0.047)
     - pass
     - 0.0180
   * - Routing (opens, shorts, rules)
     - pass
     - pass, 0 router violations

The setup margin at the slow corner fell from 64 to 18 ps, on a path inside the decoder. The clamp
control now runs to every partition edge, and its paths through the clamps to the scan ports keep
108 ps.

Not run
-------

- The whole sign-off of the rebuilt top is not part of this record. It takes about 45 minutes
  at four threads, and one was started on this layout (``make signoff-int_sink``, into
  ``build/signoff_top_full``) as this record was written. Until it ends, the ``ir``,
  ``placement``, ``crossings`` and ``lvs`` misses of run 3d are not judged on this layout.
- The floorplan step of the rebuild read the supply straps and bumps of the working tree as they
  stood (``pdn.tcl``, ``bumps.tcl`` and ``bumps.csv``, changed for the IR drop while this run
  went on), and the sign-off run read the same state of ``signoff/int_sink.toml``. The copies had
  the grid of run 3d. The figures above are thus for the new grid, not for this change alone.
- The skew and flat timing checks ran on the netlist and parasitics of ``build/signoff_top_fix``
  for the rebuild, and on the flow's own extraction, one file for both corners, for the copies.
  The SLVT share and the routed floorplan checks were not run again.
- The four-state simulations run on the RTL, which did not change, and were not run again. The
  scan shift (``make check-scan-top``) ran on the new netlist and passed all 11 chains, those
  through the partitions' clamps and their new port buffers included.
- Sign-off's equivalence and RTL checks were not run on the new netlist.
