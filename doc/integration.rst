Integration notes for the INT sink digest engine
================================================

The INT sink digest engine (``int_sink``) is an L-shaped block of 463.968 x 232.740 um in ASAP7, less a notch of 62.208 x 110.430 um at its northeast corner that is left to the rewrite stage. It holds four placements of the hardened partition ``sink_pipe`` (189.162 x 98.550 um each) on the switchable rail VDD_SW, and the always-on top logic on VDD. The partition is signed off. The top is routed to GDS but not signed off, and its open items are listed at the end of these notes. The functions at the pins are specified in *Interface of the INT sink digest engine* and the design in *Plan of the INT sink digest engine*. These notes give what the chip needs beyond them.

Every figure names the run that produced it. Unless a line says otherwise, the top's figures are those of the layout of ``runs/int_sink_signoff_2.rst`` (int_sink sign-off 2), and the partition's those of the layout of ``runs/sink_pipe_signoff_1.rst`` (sink_pipe sign-off 5).

Hand-off files
--------------

``make THREADS=2 handoff`` builds the hand-off in ``build/handoff`` from a clean checkout, running the flows of both levels as far as they are needed. The partition's abstract, timing views, parasitics and view constraints are symbolic links into ``build/sink_pipe/views``, which is the folder that the top's flow and the top's views read, so the top was built and characterized on exactly these files. All other files are copies or are written in ``build/handoff``. Copy the folder with ``cp -rL`` to resolve the links. ``SHA256SUMS`` lists the content hash of every hand-off file, and the logs and constraint copies of the view sessions beside them are not part of the hand-off.

Before it writes the hashes, the rule checks that the levels belong together: the partition's GDS and views come from one routed database, the top was laid out on the partition views that are handed off, the top's views come from the top's current database, and the top's GDS is newer than the partition's GDS that it contains. A partition rebuilt on its own, or a make run with ``-o``, stops the hand-off there.

.. list-table::
   :header-rows: 1
   :widths: 30 30 28 12

   * - File in ``build/handoff``
     - Content
     - Source stage
     - Corner
   * - ``sink_pipe/sink_pipe.gds``
     - partition layout
     - GDS stream of the routed partition
     - all
   * - ``sink_pipe/sink_pipe.lef`` (link)
     - abstract with pins on M5, supply pins on M6 and blockages on the layers that it uses
     - partition views, slow session
     - all
   * - ``sink_pipe/sink_pipe_slow.lib``, ``_typical.lib``, ``_fast.lib`` (links)
     - timing views of the ``func`` mode
     - partition views, one session a corner
     - SS, TT, FF
   * - ``sink_pipe/sink_pipe_slow.spef``, ``_typical.spef``, ``_fast.spef`` (links)
     - parasitics of the partition's nets
     - partition views, one extraction a session
     - SS, TT, FF
   * - ``sink_pipe/sink_pipe_view.sdc`` (link)
     - the ``func`` constraints as read for the views, written out with every reference resolved
     - partition views, slow session
     - SS
   * - ``sink_pipe/sink_pipe.v``
     - final netlist, without taps, fill and decaps
     - final step of the partition's flow
     - all
   * - ``sink_pipe/sdc/``
     - constraints by mode: ``sink_pipe.sdc`` (``func``), ``sink_pipe_shift.sdc`` (``shift``) and the input driver that both include
     - flow files, copied
     - all
   * - ``sink_pipe/pins.cfg``, ``sink_pipe/scan_chains.txt``
     - pin order, and the order of both chains
     - the flow's pin file, copied, and the placement step, which stitches the chains
     - all
   * - ``int_sink/int_sink.gds``
     - top layout with the four partition instances merged in from ``sink_pipe.gds``
     - GDS stream of the routed top
     - all
   * - ``int_sink/int_sink.lef``
     - abstract with signal pins on M4 and M5, supply pins on the M9 straps, and blockages on the device layers and M1 to M9 over the L only
     - top views, slow session
     - all
   * - ``int_sink/int_sink_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views of the ``func`` mode, each timed with ``sink_pipe_*.lib`` of its own corner
     - top views, one session a corner
     - SS, TT, FF
   * - ``int_sink/int_sink_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the top's nets, with the partitions' nets in their own files
     - top views, one extraction a session
     - SS, TT, FF
   * - ``int_sink/int_sink_*_clocks.txt``
     - clock latency of each view and the mean register arrival that its port budgets count from
     - top views, one session a corner
     - SS, TT, FF
   * - ``int_sink/int_sink_view.sdc``
     - the ``func`` constraints as read for the views, written out with every reference resolved
     - top views, slow session
     - SS
   * - ``int_sink/int_sink.v``
     - final netlist, without taps, fill and decaps, with the partitions as instances of ``sink_pipe``
     - final step of the top's flow
     - all
   * - ``int_sink/int_sink_pg.v``
     - the same netlist with supply connections (the partitions' ``VDD`` on ``VDD_SW``)
     - top views, slow session
     - all
   * - ``int_sink/sdc/``
     - constraints by mode: ``int_sink.sdc`` (``func``), ``int_sink_pipes_off.sdc`` (``pipes_off``), ``int_sink_shift.sdc`` (``shift``), and the common and crossing files that they include
     - flow files, copied
     - all
   * - ``int_sink/int_sink.upf``
     - power intent
     - flow file, copied
     - all
   * - ``int_sink/pins.cfg``, ``int_sink/bumps.csv``
     - pin order, and the bump plan with its feed points on M9
     - flow files, copied
     - all
   * - ``int_sink/scan_chains.txt``, ``int_sink/scan_excluded.txt``
     - order of every chain, and the flops kept off the chains
     - the placement step, which stitches the chains, and the scan step
     - all

The timing views and the view constraints are written without the input driver (``set_driving_cell``), since the views would otherwise count it into every arc and the chip would count it again. The partition's constraints leave it out when ``::partition_view`` is set. The top's common constraints set it in every mode, so the top's view sessions read copies of the constraints with that one line removed. The mode files in ``sdc/`` are the flow's own, driver included, as sign-off reads them. They source the sign-off command's helper for the mean clock arrival from where that command is installed (``/opt/signoff/sdc.tcl``), and the ``*_view.sdc`` files are the self-contained alternative.

The kit has one set of extraction rules, so the three parasitic files of a level carry the same resistances and capacitances. They differ only in their headers, and the corners differ in the cell delays of the timing views.

The GDS files hold the three memories (``fakeram_256x64``, ``fakeram7_128x64`` and ``fakeregfile_128x64``) as empty cells, since the kit provides abstracts and Liberty for them but no layout. Their LEF and Liberty are the kit's and are not part of the hand-off. Timing through a memory rests on its typical view with a derate of 10% at every corner, so any figure on such a path is an estimate.

Clocks
------

``core_clk`` has a period of 941 ps and ``mgmt_clk`` of 1,250 ps, asynchronous to it. The partitions are clocked by ``core_clk`` through one clock gate in the top. Each partition has its own tree from its ``clk`` pin, and the top's tree balances the partitions' registers with its own, because data crosses the boundary register to register in one cycle. The table gives the insertion delay from each clock pin to the registers. The range is that of the timing view (its minimum and maximum clock tree path, at zero input slew). The mean is the mean arrival at the registers, which is what the port budgets count from.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 22 30

   * - Clock pin
     - Corner
     - View, min to max (ps)
     - Mean arrival (ps)
     - Runs
   * - ``sink_pipe/clk``
     - SS
     - 242.2 to 283.1
     - 295.1
     - views of sink_pipe routing 5 (``runs/sink_pipe_route_1.rst``), mean from sink_pipe sign-off 5
   * - ``sink_pipe/clk``
     - TT
     - 171.8 to 199.7
     - 205.3
     - as above
   * - ``sink_pipe/clk``
     - FF
     - 131.6 to 153.0
     - 155.0
     - as above
   * - ``int_sink/core_clk``
     - SS
     - 586.4 to 674.1
     - 664.4 (619.3 without the driver)
     - views written by ``make handoff`` from the layout of int_sink sign-off 2, mean from int_sink sign-off 2
   * - ``int_sink/core_clk``
     - TT
     - 425.2 to 496.0
     - 480.6 (452.8 without the driver)
     - as above
   * - ``int_sink/core_clk``
     - FF
     - 332.4 to 398.6
     - 375.6 (356.3 without the driver)
     - as above
   * - ``int_sink/mgmt_clk``
     - SS
     - 151.4 to 168.5
     - 189.3 (160.8 without the driver)
     - as above
   * - ``int_sink/mgmt_clk``
     - TT
     - 108.3 to 120.8
     - 131.9 (115.0 without the driver)
     - as above
   * - ``int_sink/mgmt_clk``
     - FF
     - 83.8 to 94.1
     - 100.0 (89.3 without the driver)
     - as above

The top's view range counts the registers inside the partitions as well, and its mean counts the top's registers only. Sign-off measures the mean with a ``BUFx4_ASAP7_75t_R`` driving each clock pin, which is why the partition's mean lies above its view's range. The views have no driver, and the figures in parentheses are the means of the top's view sessions. The driver's delay into the clock nets makes the difference of 11 to 45 ps, and the chip's own clock driver adds to the figures in parentheses in the same way.

Every input and output delay in the constraints counts from the mean arrival, through a reference register chosen near the mean at every corner. The budgets therefore assume that the registers outside are clocked as late as the block's own registers on average. A chip tree that delivers ``core_clk`` to the block's pin earlier than to the neighbouring registers by the block's mean arrival (619.3 ps at SS plus the chip's driver) keeps the budgets as signed off, and any other offset adds to or takes from them. Within the top, the partitions' registers reach a mean of 553.1 to 559.7 ps at the slow corner against the top's 562.0 ps, and 298.3 to 306.7 ps at the fast corner against 320.7 ps (``runs/int_sink_route_4.rst``, on that run's extraction).

Port budgets
------------

The constraints give each boundary path an external delay, measured at the block's pin from the mean clock arrival at the block's registers. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Setup uncertainty is 28 ps and hold uncertainty 8 ps. Cells and nets are derated by 5% early and late, and the memories by 10%. Every minimum delay is 0, so the chip's hold margin at a port is its own path delay outside.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Ports
     - Clock
     - Delay outside, max (ps)
     - Note
   * - ``hdrK_valid``, ``_start``, ``_end``, ``_empty``, ``_data``, ``_flow``, ``_port``
     - ``core_clk``
     - 420 in
     - 493 ps left inside for the wire and the fan-out register's setup
   * - ``stripK_valid``, ``stripK_len``
     - ``core_clk``
     - 470 out
     - 443 ps left inside, from the top's strip output register
   * - ``rpt_tvalid``, ``rpt_tdata``, ``pwr_off_ack``
     - ``mgmt_clk``
     - 550 out
     - 672 ps left inside
   * - ``rpt_tready``, ``pwr_off_req``
     - ``mgmt_clk``
     - 550 in
     - 672 ps left inside
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``core_clk``
     - 200 in, 200 out
     - ``func`` and ``pipes_off``, with ``scan_en`` and ``test_mode`` held at 0
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``mgmt_clk``
     - 200 in, 200 out
     - as above
   * - every port but the clocks and resets
     - both, at 10 ns
     - 2,000 in, 2,000 out
     - ``shift``, with ``scan_en``, ``test_mode`` and both resets held at 1
   * - ``core_rst_n``, ``mgmt_rst_n``
     - none
     - 941 to the first synchronizer stages
     - asynchronous, no hold check
   * - ``test_mode``, ``scan_en``
     - none
     - static
     - case analysis in every mode

The partition's own budget is 470 ps on every port in ``func`` and 5,000 ps in ``shift``, from its own mean arrival, which leaves the rest of the cycle to the top. The top's timing views keep the reset pins as setup and hold checks against both clocks, because the view writer leaves out exceptions that name end points. Those checks are tighter than the asynchronous bound above and may be waived at the chip.

Resets
------

Both resets are asserted low, asynchronously, and released through two-stage synchronizers in each clock domain that they reach. Each must be held for at least 16 cycles of ``core_clk`` and 16 cycles of ``mgmt_clk``, and both clocks must run while either reset is asserted. What each reset clears is specified in *Interface of the INT sink digest engine*, section "Clocks and resets". The partitions' ``rst_n`` comes from the power sequencer and is not a chip port. While ``test_mode`` is high, the synchronizers pass the reset pins straight to the logic.

Power sequence
--------------

The power controller switches VDD_SW at its regulator, and the block holds no power switch. The handshake is specified in *Interface of the INT sink digest engine*, section "Power control". Inside, the power sequencer runs on ``core_clk``. ``pwr_off_req`` is registered on ``mgmt_clk`` and passes a two-stage synchronizer into ``core_clk``, and the acknowledge passes a two-stage synchronizer on ``mgmt_clk`` into ``pwr_off_ack``. These synchronizers have no reset, so neither reset changes the handshake.

Power-off, after ``pwr_off_req`` rises:

#. The fan-out closes one ``mgmt_clk`` edge and three ``core_clk`` edges after the pins, within the 32 cycles that the interface allows. No later start beat is admitted.
#. The sequencer waits until no stream is inside an admitted header. This wait depends on the traffic, and a header left open with no later start beat holds it.
#. It waits 8 cycles, so that the last beats reach the pipes and their ``idle`` outputs follow.
#. It waits until every pipe is idle and the merge holds no report, which also depends on the traffic.
#. It closes the clamps and asserts the pipes' reset, and runs the pipe clock for 4 more cycles, so that the reset registered in the pipes takes effect.
#. It stops the pipe clock and raises its acknowledge, and ``pwr_off_ack`` rises two ``mgmt_clk`` edges later. The rail may then go down.

In the testbench run ``test=power`` of int_sink sign-off 2, ``pwr_off_ack`` rose 15 ``core_clk`` cycles after the start beat that ended the last open header.

Power-up, after the rail is on again and ``pwr_off_req`` falls:

#. One ``mgmt_clk`` edge and three ``core_clk`` edges after the pins, the pipe clock runs with the pipes' reset held for 16 cycles.
#. The reset is released, and the pipes start clearing their flow tables (256 cycles). The clamps stay closed for 4 cycles.
#. The clamps open onto outputs that are at their reset values, and the restore sweep of the thresholds starts (128 cycles, plus one for each configuration write that meets it).
#. When every pipe is ready and the sweep is done, the fan-out opens at the next start beat and the acknowledge falls, and ``pwr_off_ack`` falls two ``mgmt_clk`` edges later.

A power-up takes about 280 ``core_clk`` cycles. The four-state simulation of ``runs/own_checks_1.rst`` measured 280 cycles from the end of the reset hold to the fall of ``pwr_off_ack``. ``test_mode`` may be raised only while VDD_SW is on, because it opens the clamps.

Floorplan, pins and layers
--------------------------

The die outline runs through (0, 0), (463.968, 0), (463.968, 122.310), (401.760, 122.310), (401.760, 232.740) and (0, 232.740) um. The notch, from (401.760, 122.310) to the die's northeast corner, holds no cell, wire or blockage of the block on any layer. The abstract's ``SIZE`` is the bounding box, because the kit's technology LEF defines no ``OVERLAP`` layer to carry an L-shaped outline. The chip's floorplan must therefore place the rewrite stage in the notch by its own rule, with the blockages of the abstract as the guide.

.. list-table::
   :header-rows: 1

   * - Layers
     - Over the L
     - Over the notch
   * - M1 to M7
     - the block's signals, rails and straps, blocked in the abstract
     - free
   * - M8, M9
     - the block's power grid, blocked in the abstract, with supply pins on the M9 straps of VDD, VDD_SW and VSS
     - free
   * - Pad
     - free for the chip's bump pads, which land on the M9 straps
     - free

Over the L the rewrite stage can use no layer up to M9, and over the notch it can use every layer.

Pins follow ``pins.cfg`` of each level, and the abstract of each hand-off gives the positions of its own layout. The spans below are pin centres in the abstracts that ``make handoff`` wrote from the layouts of int_sink sign-off 2 and sink_pipe sign-off 5, at a pitch of 0.096 um.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 40 30

   * - Level
     - Edge
     - Layer
     - Ports, from west to east or from south to north
     - Span (um)
   * - ``int_sink``
     - north
     - M5
     - ``hdr0_*`` (valid, start, end, empty, port, flow, data), north of ``u_pipe0``'s header pins
     - x 49.692 to 102.396
   * - ``int_sink``
     - north
     - M5
     - ``hdr2_*``, north of ``u_pipe2``'s header pins
     - x 111.900 to 164.604
   * - ``int_sink``
     - north
     - M5
     - ``strip0_*``, ``strip2_*``, ``core_clk``, ``core_rst_n``
     - x 164.748 to 166.956
   * - ``int_sink``
     - north
     - M5
     - ``hdr1_*``, north of ``u_pipe1``'s header pins
     - x 250.572 to 303.276
   * - ``int_sink``
     - north
     - M5
     - ``hdr3_*``, north of ``u_pipe3``'s header pins
     - x 312.780 to 365.484
   * - ``int_sink``
     - north
     - M5
     - ``strip1_*``, ``strip3_*``
     - x 365.628 to 367.644
   * - ``int_sink``
     - west
     - M4
     - ``mgmt_clk``, ``mgmt_rst_n``, ``rpt_tvalid``, ``rpt_tready``, ``rpt_tdata``, ``pwr_off_req``, ``pwr_off_ack``, beside the FIFO memories
     - y 16.140 to 41.196
   * - ``int_sink``
     - west
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - y 41.340 to 43.548
   * - ``sink_pipe``
     - north
     - M5
     - ``hdr_*``, then ``strip_*``
     - x 38.028 to 90.732, x 104.940 to 105.900
   * - ``sink_pipe``
     - south
     - M5
     - ``rpt_data``, ``rpt_valid``, ``clk``, ``rpt_credit``, ``thr_wr_*``, ``ready``, ``idle``, ``rst_n``, ``pipe_id``, ``scan_en``, ``scan_in``, ``scan_out``
     - x 79.404 to 100.908

The partitions' supply pins ``VDD`` and ``VSS`` are their M6 straps, and the top ties ``VDD`` of every partition to VDD_SW.

Bumps
-----

The bumps stand on a 50 um array with 16 um pads, and each rail's feed points lie on its M9 straps under the pad. VDD_SW bumps stand only over partitions, VDD bumps over the hub and the channels, and VSS bumps over both. The bump plan is ``bumps.csv``, written by the floorplan's bump script with one row for each feed point. The table is refreshed with ``make integration-bumps`` from the plan as committed, whenever the plan changes.

.. bump table begins

The table below is generated by ``make integration-bumps`` from ``flow/int_sink/bumps.csv`` of commit f054d19. It holds 5 VDD, 14 VDD_SW and 20 VSS bumps. Coordinates are bump centres in um from the die's southwest corner.

.. csv-table::
   :header: Rail, Bump, x (um), y (um)

   VDD, B01_01, 52.000, 74.000
   VDD, B02_04, 102.000, 224.000
   VDD, B04_02, 202.000, 124.000
   VDD, B04_04, 202.000, 224.000
   VDD, B06_04, 302.000, 224.000
   VDD_SW, B01_03, 52.000, 174.000
   VDD_SW, B02_00, 102.000, 24.000
   VDD_SW, B02_02, 102.000, 124.000
   VDD_SW, B03_01, 152.000, 74.000
   VDD_SW, B03_03, 152.000, 174.000
   VDD_SW, B04_00, 202.000, 24.000
   VDD_SW, B05_01, 252.000, 74.000
   VDD_SW, B05_03, 252.000, 174.000
   VDD_SW, B06_00, 302.000, 24.000
   VDD_SW, B06_02, 302.000, 124.000
   VDD_SW, B07_01, 352.000, 74.000
   VDD_SW, B07_03, 352.000, 174.000
   VDD_SW, B08_00, 402.000, 24.000
   VDD_SW, B09_01, 452.000, 74.000
   VSS, B01_00, 52.000, 24.000
   VSS, B01_02, 52.000, 124.000
   VSS, B01_04, 52.000, 224.000
   VSS, B02_01, 102.000, 74.000
   VSS, B02_03, 102.000, 174.000
   VSS, B03_00, 152.000, 24.000
   VSS, B03_02, 152.000, 124.000
   VSS, B03_04, 152.000, 224.000
   VSS, B04_01, 202.000, 74.000
   VSS, B04_03, 202.000, 174.000
   VSS, B05_00, 252.000, 24.000
   VSS, B05_02, 252.000, 124.000
   VSS, B05_04, 252.000, 224.000
   VSS, B06_01, 302.000, 74.000
   VSS, B06_03, 302.000, 174.000
   VSS, B07_00, 352.000, 24.000
   VSS, B07_02, 352.000, 124.000
   VSS, B07_04, 352.000, 224.000
   VSS, B08_01, 402.000, 74.000
   VSS, B09_00, 452.000, 24.000

.. bump table ends

Power intent
------------

``int_sink.upf`` (UPF 2.1) describes the three supplies and five domains. The isolation cells are the AND clamps that the RTL places in the top, so the strategies ask for no new cells.

.. list-table::
   :header-rows: 1

   * - Domain
     - Elements
     - Supply set
     - Power states
   * - ``PD_TOP``
     - the top, by ``-include_scope``
     - ``SS_TOP``: VDD and VSS
     - always on (``ALL_ON``, ``PIPES_OFF``)
   * - ``PD_PIPE0`` to ``PD_PIPE3``
     - ``u_pipe0`` to ``u_pipe3``
     - ``SS_PIPE``: VDD_SW and VSS
     - ``ON`` or ``OFF`` together

.. list-table::
   :header-rows: 1

   * - Strategy
     - Applies to
     - Isolation signal and sense
     - Clamp value and location
   * - ``ISO_PIPE0`` to ``ISO_PIPE3``
     - every output of ``PD_PIPEk``
     - ``g_clamp[k]/u_pipe_clamp/pass``, active low
     - 0, in the parent on ``SS_TOP``

The pass net is high while the sequencer holds the clamps open or ``test_mode`` is high. The partitions' inputs need no isolation, since they come from the powered top. VSS is shared and joined in metal. The power states give 0.7 V nominal, and timing is closed at 0.63 V (SS, 100 C).

Scan
----

The design has full scan with eleven chains, numbered as in *Interface of the INT sink digest engine*, section "Test". No chain crosses a supply or a clock. Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` high and both resets released, and it needs VDD_SW on. Every clock gate takes ``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Passes
     - Flops each
     - Output inverted
   * - 0 to 7 (pipe ``k`` on 2k and 2k + 1)
     - ``core_clk``
     - ``u_pipeK`` and the clamp on its ``scan_out``
     - 4,897
     - yes
   * - 8, 9
     - ``core_clk``
     - the top's core domain
     - 2,280
     - no
   * - 10
     - ``mgmt_clk``
     - the top's management domain
     - 541
     - yes

The lengths and inversions are those of ``scan_chains.txt``, and the scan shift simulation passed all eleven chains on the routed netlists (``runs/own_checks_1.rst``, and again on the top of ``runs/int_sink_route_4.rst``). The 44 synchronizer flops kept off the chains are listed in ``scan_excluded.txt``: the four reset synchronizers (8 flops), the two power handshake synchronizers (4) and the two Gray pointer synchronizers of the report FIFO (32).

Open items and what is not checked
----------------------------------

The partition passes its whole sign-off (sink_pipe sign-off 5). The top does not, and its misses are these (int_sink sign-off 2 unless another run is named):

- Setup misses by 7.2 ps in ``func`` and 6.6 ps in ``pipes_off`` at the slow corner, on one header input, ``hdr2_data[17]``, into the fan-out register of stream 2. That port does not meet its 420 ps budget by that much.
- Static IR drop is 3.15% on VDD, 2.01% on VDD_SW and 2.90% on VSS, against 2.0% for the top (estimates, since the memories' power comes from their typical views with the required load added).
- The clock offset between the top's and the partitions' registers exceeds 28 ps in 4 pairs at the slow corner (worst -78.6 ps, into the report merge's clock gates) and in 146 pairs at the fast corner (worst +37.0 ps) (``runs/int_sink_route_4.rst``).
- Flat timing across both levels fails on two header port paths of stream 2, by 24.2 ps of setup in ``func`` and 24.6 ps in ``pipes_off`` at the slow corner, and by 0.5 ps of hold in ``func`` and ``shift`` at the fast corner (``runs/own_checks_timing_2.rst``). The flat mean arrival covers the partitions' registers as well, and it counts the header inputs 17.0 ps later than sign-off does. The paths across the partition boundary keep at least 36.4 ps of setup and of hold, and in ``pipes_off`` all 576 partition outputs stop at closed clamps.
- The sign-off record of the top has no row yet.

Sign-off does not judge the UPF, which supply each cell is on, missing clamps, or behaviour and leakage with a domain off. The project's own checks cover part of that: every one of the 576 partition outputs passes its own clamp gate in the always-on area (``runs/int_sink_route_4.rst``), and a four-state simulation with the partitions' outputs unknown and clamped shows no top output unknown (``runs/own_checks_1.rst``). The kit states no antenna rules, so antennas are not checked at either level. DRC runs on windows drawn from the die, not on the whole layout (38 of the partition's 190 windows in run 3 of ``runs/sink_pipe_signoff_1.rst``). The memories are black boxes in DRC and LVS.

The hand-off itself is not checked beyond the agreement of the levels described above. No check compares the pins of each abstract, timing view and netlist, reads the GDS against the abstracts, or times the views against the flat layout. The timing views cover the ``func`` mode only.
