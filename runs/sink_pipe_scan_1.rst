sink_pipe scan chains and scan enable tree
==========================================

The chains are stitched by location after a first global placement, and the timing-driven
placement then goes on from it, by ``make place-sink_pipe``. Four runs of the placement step
decided how the scan enable is buffered. Timing is at the slow corner with ideal clocks, as in
placement 1.

Chains
------

The 9,794 scan flops form two chains of 4,897, split at the median x, chain 0 in the west. Each
half is cut into upright strips about 3 um wide, and a chain runs north in the strip nearest the
middle of the partition, outward through every second strip and back inward through the others,
so that it starts and ends on the south edge near ``scan_in`` and ``scan_out``. Within a strip
the rows are taken bottom up and each row snakes in x. The order is written to
``build/sink_pipe/scan_chains.txt`` as chain, position, instance and inversion, where the
inversion is the parity of the inverting stages between ``scan_in`` and the flop's SI pin. SDFH
has only QN, so the parity alternates along a chain, and the line ``scan_out`` gives the parity
at the port (1 for both chains, since each has an odd number of flops). The RTL's tie on
``scan_out`` is replaced by a buffer from the last flop, and the 307 ties that held SI since the
scan swap are removed. The partition has no synchronizer, and the stitching script leaves any
flop that matches the synchronizer pattern off the chains.

The floorplan check traces both chains through buffers and inverters from ``scan_in`` to
``scan_out`` on the placed DEF and holds them to the order file. It passes on the placed
partition, and fails on a copy of the order file with one inversion changed::

    MISS scan: chain 0 position 98 is u_rpt_out.overrun_count[8]$_DFFE_PP_ with inversion 0, unlike the order file

Scan enable tree
----------------

``scan_en`` drives the SE pins of 9,794 scan flops and 1,221 clock gates, and the enable logic
of the four banks (``ram_enable = enable & ~scan_en``). It is timed in the functional mode with
the 470 ps port budget, so the tree has about 440 ps less the setup of a clock gate's SE pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Setup WNS (ps)
     - Worst path
   * - a
     - 546 buffers by location (fanout 24), free to change
     - +36.3
     - digest adder; the placement's repair had taken out 432 of the 546 buffers
   * - b
     - the same tree held with dont_touch, bank enable logic on its leaves
     - -20.5
     - ``scan_en`` to ``g_way[0].u_ram.u_ram/ce_in``, 266 ps in the tree
   * - c
     - SE pins only, 16 a leaf and 6 a branch, halved at the median
     - +19.1
     - digest adder; 1,364 buffers, utilization 49.5%
   * - d
     - as c, groups cut where the count divides them evenly
     - +34.2
     - digest adder; ``scan_en`` to SE pins +62.8

Run b showed the bank enables at the end of a three-level tree::

    scan_en_tree_1_21/Y (BUFx8_ASAP7_75t_R)        91.3  694.3
    scan_en_tree_0_343/Y (BUFx4f_ASAP7_75t_R)      65.9  762.9
    u_flow_state._2046_/Y (AND2x2_ASAP7_75t_SL)     37.9  881.9
    u_flow_state.g_way[0].u_ram.u_ram/ce_in                  883.5
    slack (VIOLATED)                                         -20.5

The logic that reads ``scan_en`` therefore stays on the port's net, and only the SE pins go into
the tree. Halving at the median in run c made groups of about 11 pins and four levels of
buffers; cutting where the count divides evenly (run d) gives 689 leaves of 16, then 115, 20
and 4 buffers. The tree is held with dont_touch through the rest of the flow. Its cells were
later made stronger (leaves and first branches BUFx6f, upper levels BUFx12f), see
``sink_pipe_route_1.rst``.

Not checked here: shift timing on the chains, which the sign-off's shift mode covers, and a
simulation that shifts a pattern through each chain, which is still to be written from the
order file.
