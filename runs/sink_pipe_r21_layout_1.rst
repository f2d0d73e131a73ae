sink_pipe release 2.1, layout 1
===============================

Release 2.1's partition is release 1.1's, synthesized and laid out anew by release 1.1's scripts
in ``build/sink_pipe_r21``, with one stage more: after placement, ``flow/sink_pipe_r21/spares.tcl``
puts the spare islands of the plan (section Spare cells) into the placed partition and legalizes
them, before the clock tree. ``make views-sink_pipe_r21 gds-sink_pipe_r21`` runs the flow. Three
trials decided the stage and the island's mix. Figures are the flow's final report at the slow
corner unless marked.

.. list-table::
   :header-rows: 1

   * - Trial
     - Islands
     - Clock tree stage
     - Setup, slow (ps)
     - Hold, slow / fast (ps)
     - Utilization (flow)
     - Mean clock insertion, slow / fast (ps)
   * - release 1.1
     - none
     - release 1.1's
     - +66.8
     - +36.3 / +11.4
     - 50.8%
     - 161.2 / 103.6
   * - p1
     - 40 of 12 spares (``DFFHQNx1`` flops)
     - power recovery beyond 65 ps
     - +21.7
     - +39.9 / +12.0
     - 51.3%
     - 170.0 / 108.7
   * - p2
     - 36 of 14 spares (``DFFHQNx1`` flops)
     - release 1.1's
     - +61.3
     - +40.8 / +11.7
     - 51.4%
     - 169.6 / 108.2
   * - p3
     - 36 of 15 spares (``SDFHx1`` flops, a ``BUFx4f``), held FIRM
     - release 1.1's
     - +50.4
     - +38.9 / +8.4
     - 51.3%
     - 152.5 / 99.4

In p1 the clock tree stage gave setup slack beyond 65 ps back to power and area, to make room for
the spares under the partition's 52%. Its estimates of the digest unit's adder paths were about
50 ps too kind: the path from ``u_path_digest.latencies[64]`` to ``req_sum[27]``, which release
1.1 had at +85.7 ps, ended at +21.7 ps, its cells downsized and its data 83 ps later. The recovery
also gained no area (utilization rose by 0.5 points with 0.39 points of spares). It was dropped:
sign-off measures the utilization as cells, taps and banks over the core, 50.8% for release 1.1,
and the spares add 0.46 points at most.

The islands were then resized from the first placement of the top with the planned islands and
from ECO 1's mix (p2), and given a scan flop and a buffer after the plan's review (p3; findings S7
and S8 of *Design review of the INT sink digest engine*). Between p2 and p3 only the spare stage
changed, yet the partition's clock tree came out 17 ps shorter at the slow corner and its worst
setup path 11 ps nearer: the islands move a few hundred cells by up to 1.4 um in legalization, and
the tree builder's clusters and the repairs follow from there. The worst path of p3 is again the
digest unit's adder (``latencies[32]`` to ``req_sum[18]``), launched 33 ps after its capture.

The spare stage reported on p3's placement::

    spares: 612 cells in islands
    total 612 area 83.46
    distance nor 21.0 u_stack_extract.queue\[1479\]$_DFFE_PP_

and the legalizer moved no spare more than 1.4 um. The clock tree stage and every repair warn that
the 36 tie-low nets hold too many pins and leave them, since they are dont_touch (RSZ-9918).

p2's sign-off was started and stopped for p3 after 21 minutes: every check that had ended passed,
among them equiv (the spare flops, unclocked and unobserved, did not disturb it), constrained,
clocks, slack, electrical and lvs. p3 is release 2.1's partition; its sign-off is in *make
signoff 7*.
