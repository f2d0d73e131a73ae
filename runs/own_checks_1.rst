Own checks 1: scan shift, four-state reset and clamp coverage
=============================================================

The three checks that sign-off does not make were run by ``make own-checks`` and
``make own-checks-bad`` (``checks/checks.mk``) on the routed partition (``build/sink_pipe/6_final.v``
of 03:16, with its order file and abstract of the same run) and the routed top
(``build/int_sink/6_final.v`` and ``6_final.def`` of 02:54, order file rewritten at 03:19 with the
same chains), on the RTL of commit 9383699. Both targets together took 21 s on two threads. The
partition's netlist of 02:50 had given the same results. The scan shift passes on both levels
and the four-state simulations pass. The clamp coverage fails on the routed top, and that result stands
as a miss of the layout. Each check rejects its bad input from ``tests/cases``.

Scan shift
----------

The final netlists run in the simulator from an unknown state, with the kit's cell models written
once for each threshold flavour into ``build/checks`` and without timing. Flop and latch outputs
get a delay of 10 ps there, so that no shift depends on the order in which the simulator
evaluates the buffers of a clock tree. With ``test_mode`` and ``scan_en`` high and both clocks at
10 ns, every chain shifts a walking one and a walking zero over four bytes and 64 random bits,
followed by random bits until the end. Each ``scan_out`` must stay unknown for fewer shifts than
the chain has flops and then show the pattern after exactly that many shifts, inverted when the
order file says so. The lengths and inversions come from both order files, the top's chains 0 to
7 taking the partition's. The partition ran alone (2 s) and inside the top with four copies of
its netlist (4 s, about 180,000 cells)::

    scan chain 0: pass, 128 bits out after 4897 shifts, inversion 1
    scan chain 8: pass, 128 bits out after 2280 shifts, inversion 0
    scan chain 10: pass, 128 bits out after 541 shifts, inversion 1
    scan shift: 11 chains, 11 pass

.. list-table::
   :header-rows: 1

   * - Chains
     - Passes through
     - Flops
     - Inversion at scan_out
     - Result
   * - 0 and 1 of ``sink_pipe`` alone
     - the partition
     - 4,897 each
     - 1
     - pass
   * - 0 to 7 of ``int_sink``
     - ``u_pipe0`` to ``u_pipe3`` and their clamp gates
     - 4,897 each
     - 1
     - pass
   * - 8 and 9 of ``int_sink``
     - the top's ``core_clk`` domain
     - 2,280 each
     - 0
     - pass
   * - 10 of ``int_sink``
     - the top's ``mgmt_clk`` domain
     - 541
     - 1
     - pass

The top's placed netlists (``3_place.v`` of 02:47 and 03:20) also gave 11 of 11. The bad input
skips the flop at position 2400 of the partition's chain 1, written by ``checks/scan_skip_link.py``
from the real netlist, and ``make check-scan-bad`` passes because the shift fails::

    scan chain 1: FAIL, 74 of 128 bits wrong after 4897 shifts (first at bit 1: 0 for 1)
    scan chain 1: FAIL, scan_out is known (1) after 4896 shifts, before the chain's 4897 flops
    scan chain 1: the pattern comes out after 4896 shifts with inversion 0, where the order file gives 4897 and 1

Two probes were run by hand and are not kept as targets. With ``test_mode`` low in the top's
testbench, the clamps follow the sequencer's register on chain 9, which shifts like any other
flop, and chains 0 to 7 fail (26 of 128 bits wrong, ``scan_out`` known after 2 shifts), which is
the case of design review R4. Before the random bits after the pattern were added, that probe had
passed the pattern comparison and failed only on the early known value, because the register then
held a constant 1. Without the 10 ps delay in the cell models the simulator gave the same 11 passes,
so the delay is a safeguard and not a fix.

Four-state reset
----------------

The RTL of ``int_sink`` with the pipes' RTL, the macro models and the kit's models of the
instantiated cells runs from an unknown state. ``core_rst_n`` and ``mgmt_rst_n`` are held low
together until each clock has had 16 rising edges (19.4 ns), header valids are low and the header
data unknown, ``pwr_off_req``, ``test_mode`` and ``scan_en`` are low and ``rpt_tready`` is high.
From the end of the hold for 1,000 ``core_clk`` cycles, at every falling edge of either clock,
none of these outputs may be unknown: ``pwr_off_ack``, ``rpt_tvalid``, ``strip0_valid`` to
``strip3_valid`` and ``scan_out[10:0]``. The design's own assertions are held off during the hold,
since at the first ``core_clk`` edge 32 of them fire in the pipes on operands that are not yet
reset, and are on from its end.

The second simulation replaces ``sink_pipe`` with a stub whose outputs are all unknown, holds
``pwr_off_req`` high so that the pipes stay off and clamped, and requires every top output to be
known, ``strip*_len`` and ``rpt_tdata`` included, and the clamped pipe signals inside the top
(``clamped_*``) as well. Both passed::

    xprop: the pipes are powered up, pwr_off_ack fell 280 core cycles after the reset hold
    xprop: design from an unknown state, 29818 samples over 1000 core cycles after the reset hold, 0 unknown
    xprop: pipes unknown and clamped, 87700 samples over 1000 core cycles after the reset hold, 0 unknown

Each bad input is a patch that ``make check-xprop-bad`` applies to a copy of the RTL in
``build/checks/xprop``::

    xprop_clamp_removed.patch (u_pipe2's scan outputs bypass their clamp):
    xprop: scan_out[4] is unknown (x) at 19.375 ns, 0 core cycles after the reset hold
    xprop_reset_dropped.patch (rpt_tvalid loses its reset):
    xprop: rpt_tvalid is unknown (x) at 19.375 ns, 0 core cycles after the reset hold

The outputs alone are a weak test of the clamps. The top's strip register passes a pipe's
``strip_valid`` only in the cycle that an admitted header expects, and an ``if`` on an unknown
condition takes its ``else`` branch in RTL simulation, so an unknown ``rpt_valid`` never reaches
``rpt_tvalid``. A probe that removed the ``rpt_valid`` clamp of every pipe left every top output
known and was caught only by the clamped signals. Those are therefore part of the check.

Clamp coverage
--------------

``checks/clamp_coverage.py`` reads the top's DEF with the partition's abstract and follows every
output pin of every ``sink_pipe`` instance through buffers to its loads. A pin passes when its net
reaches only one AND2 gate, the gate's other input is the clamp control and the gate lies outside
every partition's outline. The control is recognized by its function: its cone is evaluated for
the four values of ``u_pwr_seq.clamps_open`` and ``test_mode`` and must be their OR. A buffer
ahead of the clamp gate is a finding, because it stands on the always-on supply with a floating
input while the pipes are off. So is a clamp merged into a wider gate. The routed top fails::

    clamps: FAIL u_pipe0/rpt_valid passes the top's buffers load_slew33173 before its clamp gate g_clamp[0].u_pipe_clamp.u_clamp.g_bit[132].u_and
    clamps: FAIL u_pipe0/strip_len[0] reaches remap26562 (AND3x1_ASAP7_75t_R), which holds its clamp merged with other logic
    clamps: FAIL u_pipe0/strip_valid reaches remap26547 (AND3x1_ASAP7_75t_R) pin B without a clamp gate
    clamps: 576 output pins on 4 instances of sink_pipe, 119 reach the top only through their own clamp gate, 437 pass buffers first, 0 drive nothing, 556 clamp gates (23 renamed), 73 clamp control nets

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed top (``3_place.def``, 02:47)
     - Routed top (``6_final.def``, 02:54)
   * - Output pins of the four partitions
     - 576
     - 576
   * - Pins that reach only their own clamp gate
     - 273
     - 119
   * - Pins with top buffers ahead of the clamp gate
     - 283
     - 437
   * - Distinct buffers on those nets
     - 603 (load_slew, rebuffer, max_length)
     - 1,671 (load_slew, rebuffer, max_length, hold)
   * - Pins whose clamp is merged into an AND3 or AND4
     - 19
     - 19
   * - Pins that reach an AND3 without the clamp control
     - 1 (``u_pipe0/strip_valid``)
     - 1
   * - Clamp gates renamed by the remapper, still AND2 on the control
     - 23
     - 23
   * - Clamp gates inside a partition's outline
     - 0
     - 0

Synthesis keeps all 576 gates under their RTL names. The placement step's repair buffers the long
nets between the partitions' south pins and the clamp gates, and remaps 43 gates: 20 into AND3
or AND4 gates together with the logic that reads them (``strip_len``, ``strip_valid``, ``ready``
and ``idle``) and 23 into renamed AND2 gates. Later repair adds hold buffers and more slew
buffers on the same nets. The likely fix is in the top's flow, which should hold the clamp gates
and the nets from the partition pins to them out of repair and place each gate beside its pin.
The check was left as it is. A later placement of the top (``3_place.def`` of 03:20) gave 285
pins that reach only their clamp gate, 288 with buffers ahead of it (616 distinct buffers) and 3
clamps merged into AND3 gates.

With the bad input, ``checks/clamp_bypass.py`` moves the loads of the clamp gate of
``u_pipe0/scan_out[1]``, a pin that passes on the real layout, onto the pin's own net. Because
the real layout already fails, ``make check-clamps-bad`` requires a finding on that pin that the
real layout does not have::

    clamps: FAIL u_pipe0/scan_out[1] reaches the port scan_out[1] without a clamp

Not checked
-----------

- The four-state simulation runs on the RTL only, not on the netlists, and its first part checks
  the one-bit outputs alone.
- The scan shift does not capture or test faults, and shift timing is left to sign-off's ``shift``
  mode.
- The clamp check reads a DEF, so it did not run on the synthesized netlist.
- None of the three runs in CI.
