Integration notes for the INT sink digest engine
================================================

The INT sink digest engine (``int_sink``) is an L-shaped block of 463.968 x 232.740 um in ASAP7, less a notch of 62.208 x 110.430 um at its northeast corner that is left to the rewrite stage. It holds four placements of the hardened partition ``sink_pipe`` (189.162 x 98.550 um each) on the switchable rail VDD_SW, and the always-on top logic on VDD. The functions at the pins are specified in *Interface of the INT sink digest engine* and the design in *Plan of the INT sink digest engine*. These notes give what the chip needs beyond them.

These notes describe release 2.3, ECO 3 made in metal alone on release 2.2's top around release 2.2's partition (section "Release 2.3"), and the releases before it: release 2.2 is ECO 2, made in metal alone on release 2.1's spare cells (sections "Release 2.2" and "Release 2.1"); release 2.0 is a new layout of the top with release 1.2's function around release 1.1's partition (section "Release 2.0"); release 1.2 is release 1.1 with ECO 1, a functional change to the report FIFO's write-side reset made on release 1.1's routed top (section "Release 1.2"). The partition, the ports, the pins and the floorplan are release 1.1's in every release. Every figure names the run that produced it, and the run records are in ``runs/``. Unless a line says otherwise, the figures of both levels are those of the layouts of release 1.1, which ``make signoff`` built from a clean checkout of commit db6c5d2 (*make signoff 4*); the top's figures of release 2.0 are in section "Release 2.0". The partition's layout there is the same as in release 1.0 (*make signoff 3*) and in sink_pipe sign-off 6 of *sink_pipe clock tree 2*, and the top's differs from release 1.0 in its clock gates at the partition pins and in hold cells (*int_sink clock tree 4*). ECO 1 changes 77 of the top's cells and leaves these figures within 1 ps (*make signoff 5*).

Hand-off files
--------------

``make handoff`` builds release 2.3's hand-off in ``build/handoff`` from a clean checkout, running the flows of both levels and ECOs 2 and 3 as far as they are needed. The top's files come from release 2.3's top (``build/int_sink_eco3``) and the partition's from release 2.2's partition (``build/sink_pipe_eco2``), with the scan chains of release 2.1, which the ECOs keep. The hand-offs of earlier releases are built by ``make handoff`` at the commits that name them in the README (release 2.2 at 25ee8fb, release 2.1 at 1ec7eb2, release 2.0 at 4c56825, release 1.2 at 1c65643, release 1.1 at db6c5d2). The partition's abstract, timing views, mean insertion delays (overall, by pin and by clock transition), parasitics and view constraints are symbolic links into ``build/sink_pipe_eco2/views``, which is the folder that the top's ECO and the top's views read, so the top was timed and characterized on exactly these files. The links are made again on every run. All other files are copies or are written in ``build/handoff``. Copy the folder with ``cp -rL`` to resolve the links. ``SHA256SUMS`` lists the content hash of every hand-off file, and the logs and constraint copies of the view sessions beside them are not part of the hand-off.

Before it writes the hashes, the rule checks that the levels belong together: the partition's GDS and views come from one routed database, the top's ECO was timed on the partition views that are handed off, the top's clock tree (release 2.1's) was built on mean insertion delays equal to those handed off, the top's views come from the top's current database, and the top's GDS is newer than the partition's GDS that it contains. A partition rebuilt on its own, or a make run with ``-o``, stops the hand-off there. ``make check-views`` then compares each level's netlist, abstract, timing view of every corner and pin order, which must list the same pins with the same directions and widths (``checks/view_pins.py``; ``make check-views-bad`` shows it rejecting seven bad inputs).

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
   * - ``sink_pipe/sink_pipe_slow.insertion``, ``_typical.insertion``, ``_fast.insertion`` (links)
     - mean insertion delay from ``clk`` to the partition's registers, without the input driver
     - partition views, one session a corner
     - SS, TT, FF
   * - ``sink_pipe/sink_pipe_slow.pins``, ``_typical.pins``, ``_fast.pins`` (links)
     - for each pin, the mean insertion delay from ``clk`` to the registers that an input reaches or that drive an output, and their count; the top's flow centres its launching clock gates on these
     - partition views, one session a corner
     - SS, TT, FF
   * - ``sink_pipe/sink_pipe_slow.slew``, ``_typical.slew``, ``_fast.slew`` (links)
     - the mean clock arrival at the partition's registers, overall and for each pin, with a clock transition of 0, 10, 20, 30, 40 and 60 ps at ``clk``; the top's flow reads them at the transition that each partition pin sees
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
   * - ``sink_pipe/pins.cfg``, ``sink_pipe/scan_chains.txt``, ``sink_pipe/scan_excluded.txt``
     - pin order, the order of both chains, and the flops kept off them with the reason (the 72 spare flops)
     - the flow's pin file, copied, the placement step, which stitches the chains, and the partition's netlist
     - all
   * - ``int_sink/int_sink.gds``
     - top layout with the four partition instances merged in from ``sink_pipe.gds``
     - GDS stream of ECO 1's routed top
     - all
   * - ``int_sink/int_sink.lef``
     - abstract with signal pins on M4 and M5, supply pins on the M9 straps (each bump site also as a pin of its own), VDD and VSS pins at the die edge on M1, M2 and M6, and blockages on the device layers and M1 to M9 over the L only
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
     - final step of ECO 1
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
     - order of every chain, and the flops kept off the chains with the reason (every flop with a plain master, 46 synchronizer flops, and the 56 spare flops)
     - the top's placement step, which stitches the chains, and the top's netlist
     - all

The timing views, the mean insertion delays and the view constraints are written without the input driver (``set_driving_cell``), since the views would otherwise count it into every arc and the chip would count it again. The partition's constraints leave it out when ``::partition_view`` is set. The top's common constraints set it in every mode, so the top's view sessions read copies of the constraints with that one line removed. The mode files in ``sdc/`` are the flow's own, driver included, as sign-off reads them. They source the sign-off command's helper for the mean clock arrival from where that command is installed (``/opt/signoff/sdc.tcl``), and the ``*_view.sdc`` files are the self-contained alternative.

The kit has one set of extraction rules, so the three parasitic files of a level carry the same resistances and capacitances. They differ only in their headers, and the corners differ in the cell delays of the timing views.

The GDS files hold the three memories (``fakeram_256x64``, ``fakeram7_128x64`` and ``fakeregfile_128x64``) as empty cells, since the kit provides abstracts and Liberty for them but no layout. Their LEF and Liberty are the kit's and are not part of the hand-off. Timing through a memory rests on its typical view with a derate of 10% at every corner, so any figure on such a path is an estimate.

Clocks
------

``core_clk`` has a period of 941 ps and ``mgmt_clk`` of 1,250 ps, asynchronous to it. ``core_clk`` enters on the south edge, midway between the clock pins of the two northern partitions. The pipe clock gate stands at the pin, and a placed trunk of SLVT ``BUFx12f`` buffers carries the gated pipe clock to the ``clk`` pins of the four partitions. Each partition has its own tree of SLVT buffers from its ``clk`` pin. The top's own tree starts at the same pin without the trunk and is balanced to the partitions' registers, because data crosses the boundary register to register in one cycle. The flow balances the levels at the slow corner, with the mean of each partition's registers 7 ps after the top's, within half a trunk buffer (about 6 ps). The 7 ps split the drift between the corners that is described below (*Plan of the INT sink digest engine*, section "Clock distribution").

The table gives the insertion delay from each clock pin to the registers. The range is that of the timing view (its minimum and maximum clock tree path, at zero input slew). The mean is the mean arrival at the registers, which is what the port budgets count from. The partition's mean is written by its view step beside the timing views, and the top's flow balances its own tree against it.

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
     - 138.0 to 178.1
     - 161.2
     - views and mean insertion of sink_pipe sign-off 6 (*sink_pipe clock tree 2*)
   * - ``sink_pipe/clk``
     - TT
     - 105.7 to 138.2
     - 123.7
     - as above
   * - ``sink_pipe/clk``
     - FF
     - 88.2 to 117.8
     - 103.6
     - as above
   * - ``int_sink/core_clk``
     - SS
     - 305.0 to 368.7
     - 350.7 (335.1 without the driver)
     - views written by ``make handoff`` from the layout of *make signoff 4*, mean with the driver from ``make check-skew`` in that run
   * - ``int_sink/core_clk``
     - TT
     - 240.3 to 287.9
     - not measured (264.7 without the driver)
     - as above
   * - ``int_sink/core_clk``
     - FF
     - 199.4 to 246.3
     - 236.1 (228.3 without the driver)
     - as above
   * - ``int_sink/mgmt_clk``
     - SS
     - 99.9 to 114.8
     - 125.7 (106.9 without the driver)
     - as above
   * - ``int_sink/mgmt_clk``
     - TT
     - 77.2 to 88.4
     - not measured (82.4 without the driver)
     - as above
   * - ``int_sink/mgmt_clk``
     - FF
     - 64.9 to 74.3
     - 77.1 (69.1 without the driver)
     - as above

The top's ``core_clk`` range counts the registers inside the partitions as well, and its mean counts the top's registers only. The partition's figures and those in parentheses come from the view sessions, which time each level on the flow's own extraction and without a driver on the clock pin. The other means of the top were read on sign-off's extraction with a ``BUFx4_ASAP7_75t_R`` driving each clock pin, as sign-off times the block, and only at the slow and fast corners. They lie 8 to 19 ps above the view sessions' means, from the driver's delay into the clock nets and the difference between the two extractions. The chip's own clock driver adds to the figures in parentheses in the same way.

Every input and output delay in the constraints counts from the mean arrival, through a reference register chosen near the mean at every corner. The budgets therefore assume that the registers outside are clocked as late as the block's own registers on average. A chip tree that delivers ``core_clk`` to the block's pin earlier than to the neighbouring registers by the block's mean arrival (335.1 ps at SS plus the chip's driver) keeps the budgets as the constraints give them, and any other offset adds to or takes from them.

Within the block, the two levels drift apart from the slow to the fast corner. On sign-off's extraction of the layout of *make signoff 4* the partitions' registers reach a mean of 360.1 to 363.4 ps at the slow corner against the top's 350.7 ps, so 9 to 13 ps after it. At the fast corner they reach 224.0 to 228.9 ps against 236.1 ps, 7 to 12 ps ahead of it. The trunk, whose delay is mostly in buffers, speeds up more from the slow to the fast corner than the top's tree with its longer wires, while the partitions' own trees scale like the top's (*int_sink clock tree 2*). The clock gates on either side of the partition pins are therefore judged at both corners and centred on the partitions' registers gate by gate (*Plan of the INT sink digest engine*, section "Clock distribution"), and the project's clock-offset check holds every pair across a partition pin to 28 ps.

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

Both resets are asserted low, asynchronously, and released through two-stage synchronizers in each clock domain that they reach. Each must be held for at least 16 cycles of ``core_clk`` and 16 cycles of ``mgmt_clk``, and both clocks must run while either reset is asserted. What each reset clears is specified in *Interface of the INT sink digest engine*, section "Clocks and resets". The partitions' ``rst_n`` comes from the power sequencer and is not a chip port. While ``test_mode`` is high, the reset synchronizers pass the reset pins straight to the logic. From release 1.2 the report FIFO's write side takes its reset through one more two-stage synchronizer, which has no bypass, so in test mode that side follows the reset pins three core edges late.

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

In the testbench run ``test=power`` of *int_sink sign-off 2*, ``pwr_off_ack`` rose 15 ``core_clk`` cycles after the start beat that ended the last open header.

Power-up, after the rail is on again and ``pwr_off_req`` falls:

#. One ``mgmt_clk`` edge and three ``core_clk`` edges after the pins, the pipe clock runs with the pipes' reset held for 16 cycles.
#. The reset is released, and the pipes start clearing their flow tables (256 cycles). The clamps stay closed for 4 cycles.
#. The clamps open onto outputs that are at their reset values, and the restore sweep of the thresholds starts (128 cycles, plus one for each configuration write that meets it).
#. When every pipe is ready and the sweep is done, the fan-out opens at the next start beat and the acknowledge falls, and ``pwr_off_ack`` falls two ``mgmt_clk`` edges later.

A power-up takes about 280 ``core_clk`` cycles. The four-state simulation of *Own checks 1* measured 280 cycles from the end of the reset hold to the fall of ``pwr_off_ack``. ``test_mode`` and ``scan_en`` may be raised only while VDD_SW is on. ``test_mode`` opens the clamps, and ``scan_en``, the test enable of the pipe clock gate, runs the pipe clock into the partitions' clock pins whatever the sequencer's state.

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

Pins follow ``pins.cfg`` of each level, and the abstract of each hand-off gives the positions of its own layout. The spans below are pin centres in the abstracts that ``make handoff`` wrote from the layouts of *make signoff 3*, at a pitch of 0.096 um. ``core_clk`` is the only pin on the top's south edge. It stands midway between the ``clk`` pins of ``u_pipe0`` and ``u_pipe1`` (x 105.372 and 306.252 um), where the pipe clock reaches all four partition pins within about 220 um of wire.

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
     - ``strip0_*``, ``strip2_*``, ``core_rst_n``
     - x 164.748 to 166.860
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
     - south
     - M5
     - ``core_clk``
     - x 205.788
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

The bump sites stand at a 50 um pitch with 16 um pads and are planned by region. Over the partitions they carry only VDD_SW and VSS, and over the hub and the channels only VDD and VSS. Each partition has a VDD_SW and a VSS site on its middle column, where sign-off takes the partition's current in, and the FIFO memories have a VDD site of their own. M8 and M9 are drawn by region to match, with straps alternately VSS and the region's power net, so that every site stands on straps of its own net. The plan has 39 sites (*Plan of the INT sink digest engine*, section "Power grid and IR drop"). Each site is a supply pin of its net on the M9 straps under its pad, and its feed points lie on those straps.

Sign-off's ir check on the earlier routed top, with this grid in place of the old one, gave a static drop of 1.40% on VDD, 1.15% on VDD_SW and 1.61% on VSS, against 2.0% for the top (*int_sink IR 1*, try 3). In the runs of releases 1.0 and 1.1 the top's drops are 1.41%, 1.15% and 1.62% (*make signoff 3* and *make signoff 4*). These are estimates, since the memories' power comes from their typical views with the load that sign-off adds. The same check had given 3.15%, 2.01% and 2.90% with the earlier array, which the three rails shared. In that run the sites carried 50.3 mA of VDD, 187.3 mA of VDD_SW and 237.9 mA of VSS in total, and the largest single site current was 37.1 mA, at the VDD_SW site ``B106_175``. On the delivered layout the whole sign-off gave 1.42% on VDD, 1.15% on VDD_SW and 1.62% on VSS (*int_sink sign-off 3*).

The bump plan is ``bumps.csv``, written by the floorplan's bump script with one row for each feed point. The table is refreshed with ``make integration-bumps`` from the plan as committed, whenever the plan changes.

.. bump table begins

The table below is generated by ``make integration-bumps`` from ``flow/int_sink/bumps.csv`` of commit 973ddc2. It holds 10 VDD, 12 VDD_SW and 17 VSS bumps. Coordinates are bump centres in um from the die's southwest corner.

.. csv-table::
   :header: Rail, Bump, x (um), y (um)

   VDD, B018_025, 18.040, 24.740
   VDD, B056_225, 56.245, 224.740
   VDD, B058_075, 58.000, 74.740
   VDD, B156_225, 156.245, 224.740
   VDD, B207_125, 206.685, 124.740
   VDD, B207_175, 206.685, 174.740
   VDD, B257_225, 257.125, 224.740
   VDD, B269_025, 268.893, 24.740
   VDD, B269_075, 268.893, 74.740
   VDD, B357_225, 357.125, 224.740
   VDD_SW, B056_125, 56.245, 124.740
   VDD_SW, B106_175, 106.245, 174.740
   VDD_SW, B118_025, 118.453, 24.740
   VDD_SW, B156_125, 156.245, 124.740
   VDD_SW, B168_075, 168.453, 74.740
   VDD_SW, B218_025, 218.453, 24.740
   VDD_SW, B257_125, 257.125, 124.740
   VDD_SW, B307_175, 307.125, 174.740
   VDD_SW, B319_025, 319.333, 24.740
   VDD_SW, B357_125, 357.125, 124.740
   VDD_SW, B369_075, 369.333, 74.740
   VDD_SW, B419_025, 419.333, 24.740
   VSS, B008_075, 8.000, 74.740
   VSS, B056_175, 56.245, 174.740
   VSS, B068_025, 68.040, 24.740
   VSS, B106_125, 106.245, 124.740
   VSS, B106_225, 106.245, 224.740
   VSS, B118_075, 118.453, 74.740
   VSS, B156_175, 156.245, 174.740
   VSS, B168_025, 168.453, 24.740
   VSS, B207_225, 206.685, 224.740
   VSS, B218_075, 218.453, 74.740
   VSS, B257_175, 257.125, 174.740
   VSS, B307_125, 307.125, 124.740
   VSS, B307_225, 307.125, 224.740
   VSS, B319_075, 319.333, 74.740
   VSS, B357_175, 357.125, 174.740
   VSS, B369_025, 369.333, 24.740
   VSS, B419_075, 419.333, 74.740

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

The lengths and inversions are those of ``scan_chains.txt`` in the hand-off. The scan shift simulation passed all eleven chains on the routed netlists of releases 1.0 and 1.1 (*make signoff 3* and *make signoff 4*). The synchronizer flops kept off the chains are listed in ``scan_excluded.txt``: the four reset synchronizers (8 flops), the two power handshake synchronizers (4) and the two Gray pointer synchronizers of the report FIFO (32), 44 in release 1.1, and from release 1.2 the FIFO write side's reset synchronizer (2), 46 in all.

Release 2.3
-----------

Release 2.3 is ECO 3, a fix made in metal alone on release 2.2's routed top (*Plan of the INT sink
digest engine*, section "ECO 3"; *ECO 3 of release 2.3*). In release 2.2, ``rpt_tvalid`` stayed
high, with the report on ``rpt_tdata``, up to and including the first rising edge of ``mgmt_clk``
at which ``mgmt_rst_n`` was low, so a receiver that is not reset with ``mgmt_rst_n`` and had
``rpt_tready`` high at that edge took a report that the reset empties. From release 2.3 the pin
falls asynchronously with the assertion, at most 0.61 ns after ``mgmt_rst_n`` falls at the pins
(*Interface of the INT sink digest engine*, section "Clocks and resets"). A receiver that is not
reset with ``mgmt_rst_n`` must still disregard a ``mgmt_clk`` edge within that time of the fall.
Nothing else changes: the partition and all its views are release 2.2's, and the top's ports, pins,
pin order, outline, bumps, grid, UPF, clamps, constraints, port budgets and scan chains are release
2.2's. Every cell of release 2.2 keeps its master, place and orientation, fill included.

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 2.2
   * - ``int_sink.gds``
     - wires and vias of four nets around the egress, on M1 to M4 (V1 to V3); every layer above, the
       cells and the fill are unchanged
   * - ``int_sink.v``, ``int_sink_pg.v``
     - the connections of spare ``spare_egress_0_mux1`` and of the input of ``load_slew26082``
   * - ``int_sink_*.lib``, ``int_sink_*.spef``, ``int_sink_*_clocks.txt``
     - timed with the new path from the management reset synchronizer to ``rpt_tvalid``
   * - the partition's views, ``int_sink.lef``, pin orders, constraints, UPF, bumps, scan files
     - none

ECO 3 uses one more spare at the top, the ``AO22x1`` ``mux1`` of island ``egress_0``, so 55 of the
top's 56 ``mux`` spares stay free, and the table of used spares is
``flow/int_sink_eco3/spare_map.txt`` beside ECO 2's. Every register is still within 35 um of a
free spare of each kind.

Release 2.2
-----------

Release 2.2 is ECO 2, a functional change made in metal alone on release 2.1's routed layouts at
both levels (*Plan of the INT sink digest engine*, section "ECO 2"; *ECO 2 of release 2.2*). Two
rules of *Interface of the INT sink digest engine* change:

- Section "Flow state": a lookup that misses, on a port whose path enable is set, makes a report
  with the path-change bit set and the old signature and old baseline zero. A collector thus learns
  the path of a new flow, or of a flow that returns after eviction. A later header of the flow hits
  and reports only a path change or a latency over the threshold, as before.
- Section "Reports": bits 255 to 248 of every report carry the report format revision, 1 from
  this release on, where earlier releases had zero.

With path enable set, a flood of new flows (every flow after a core reset or a pipe power-up, or a
set with more active flows than ways) can make a report for every header. A pipe passes at most
one report in seven cycles, so most such reports are then lost and counted in the drop counts, as
section "Reports" describes. Nothing else changes: the ports, pins, pin order, outlines, bumps,
grid, UPF, clamps, constraints, port budgets and scan chains are release 2.1's, and both abstracts
(``sink_pipe.lef`` and ``int_sink.lef``) are byte for byte release 2.1's. Every cell of release 2.1
keeps its master, place and orientation, fill included.

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 2.1
   * - ``sink_pipe.gds``, ``int_sink.gds``
     - wires and vias of the changed nets, on M1 to M4 (V1 to V3) in the partition and M1 to M3
       (V1, V2) at the top; every layer above, the cells and the fill are unchanged
   * - ``sink_pipe.v``, ``int_sink.v``, ``int_sink_pg.v``
     - the connections of the spares used and of the two cell pins rewired
   * - ``sink_pipe_*.lib``, ``sink_pipe_*.spef``
     - the extracted changed nets; no arc moves by more than 0.08 ps
   * - ``sink_pipe_*.insertion``; ``sink_pipe_*.pins`` and ``.slew``
     - none; the ``pipe_id`` pins' arrivals by 0.1 ps
   * - ``int_sink_*.lib``, ``int_sink_*.spef``, ``int_sink_*_clocks.txt``
     - timed on the partition's new views and the top's changed net
   * - ``sink_pipe.lef``, ``int_sink.lef``, pin orders, constraints, UPF, bumps, scan files
     - none

The spares that ECO 2 uses, by island and kind, and the spares left free by kind (from the
spare-cell check on release 2.2's layouts, which *make signoff 8* built):

.. list-table::
   :header-rows: 1

   * - Level
     - Used
     - Free: flop, andor, mux, orand, nand, nor, xor, inv, buf
     - Tie cells free (low, high)
   * - ``sink_pipe``
     - ``flow_2``: ``andor1``, ``andor3`` (and-or), ``mux0``, ``nand0``, ``inv0``
     - 72, 142, 71, 36, 35, 36, 36, 71, 36
     - 36 (every island keeps its tie low), 36
   * - ``int_sink``
     - ``fifo_0``: ``inv0``
     - 56, 112, 56, 28, 28, 28, 28, 55, 28
     - 28, 28

Every register is still within the plan's distance of a free spare of each kind: 22.8 um in the
partition (the NAND spares, against 25 um) and 33.2 um at the top (against 35 um). The island
tables below list every spare as release 2.1 placed it. The used ones and their connections are in
the ECO's tables, ``flow/sink_pipe_eco2/spare_map.txt`` and ``flow/int_sink_eco2/spare_map.txt``.

Release 2.1
-----------

Release 2.1 adds spare cells to both levels, so that a later fix can be made in metal alone, and
lays both levels out anew around them, with release 2.0's function. Nothing changes at the ports:
the port lists, directions, pin shapes and order, the outlines and the notch, the partitions'
placements, the bumps, the power intent, the constraints and the port budgets are release 2.0's.
The top's abstract (``int_sink.lef``) is byte for byte release 2.0's, the partition's abstract has
release 1.1's pins and outline, and the floorplan check compares both layouts with the committed pin
orders and outlines.

What changes for the integrator is each level's layout and what follows from it: GDS, netlists,
parasitics, timing views and clock arrivals. The partition's tree is shorter (a mean insertion of
152.5 ps at the slow corner and 99.4 ps at the fast corner, against 161.2 and 103.6 ps), and the
top's tree was balanced against it:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the registers (ps)
     - slow
     - typical
     - fast
   * - ``core_clk``, release 2.1
     - 350.7
     - 274.1
     - 234.0
   * - ``core_clk``, release 2.0
     - 369.3
     - 290.5
     - 249.7
   * - ``mgmt_clk``, release 2.1
     - 100.7
     - 77.8
     - 65.6
   * - ``mgmt_clk``, release 2.0
     - 114.9
     - 88.8
     - 74.6

The partition's views now come with a table of its registers' clock arrivals for clock transitions
of 0 to 60 ps at its clock pin (``sink_pipe_CORNER.slew``), which the top's flow reads at the
transition that each partition pin sees. The lists of flops off the scan chains
(``scan_excluded.txt``) now stand at both levels, and name the spare flops with the reason "spare":
72 in the partition and 56 in the top, besides the top's 46 synchronizer flops.

Spare cells
~~~~~~~~~~~

Each island holds two ``SDFHx1`` flops, four ``AO33x2``, two ``AO22x1``, one each of ``OA211x2``,
``NAND2x1``, ``NOR2x1``, ``XOR2x2`` and ``BUFx4f``, and two ``INVx1``, all RVT, with a ``TIELOx1``
that drives every one of their inputs (the flops' clock, data, scan-enable and scan inputs too)
and a ``TIEHIx1`` whose output is open. Every spare output is open. The instances are named
``ISLAND_KIND`` and a number (``spare_fifo_2_andor3``), the tie cells ``ISLAND_tielo`` and
``ISLAND_tiehi``, and the tie-low net ``ISLAND_tielo_net``. A fix takes a spare by moving its inputs
from the tie-low net to its signals (or to the tie-high cell) and its output to its loads; a spare
flop takes its clock from the nearest leaf net of its clock, and can join a scan chain by its scan
input and enable. The partition has 36 islands on its own supply, and the top 28 in the always-on
area on VDD. Every register of the partition has a spare of each kind within 21.0 um, and every
register of the top within 33.2 um (*Spare cells of release 2.1*). The plan's section Spare cells
gives the kinds that can stand in for each cell of a fix.

.. spare tables begin

The tables below are generated by ``make integration-spares`` from the routed layouts of both levels.

.. csv-table:: Spare islands of sink_pipe, release 2.1 (um from the partition's origin)
   :header: Island, Cells, x from (um), x to (um), y from (um), y to (um), Centre (um)

   spare_aligner_0, 17, 32.292, 36.882, 88.020, 89.640, "(34.6, 88.8)"
   spare_aligner_1, 17, 55.458, 59.238, 86.400, 88.290, "(57.3, 87.3)"
   spare_aligner_2, 17, 76.734, 81.162, 86.400, 88.020, "(78.9, 87.2)"
   spare_aligner_3, 17, 100.548, 104.868, 89.100, 90.720, "(102.7, 89.9)"
   spare_digest_0, 17, 65.718, 69.390, 44.010, 45.900, "(67.6, 45.0)"
   spare_digest_1, 17, 58.482, 62.370, 27.270, 28.890, "(60.4, 28.1)"
   spare_digest_2, 17, 77.220, 81.108, 26.190, 27.540, "(79.2, 26.9)"
   spare_digest_3, 17, 110.754, 114.804, 45.360, 46.710, "(112.8, 46.0)"
   spare_flow_0, 17, 73.980, 77.652, 8.100, 9.450, "(75.8, 8.8)"
   spare_flow_1, 17, 113.238, 117.018, 30.240, 31.590, "(115.1, 30.9)"
   spare_flow_2, 17, 122.958, 126.738, 5.130, 6.750, "(124.8, 5.9)"
   spare_gap_0, 17, 57.996, 61.668, 2.700, 4.050, "(59.8, 3.4)"
   spare_gap_1, 17, 105.732, 110.052, 1.080, 2.160, "(107.9, 1.6)"
   spare_report_0, 17, 91.476, 95.634, 7.560, 9.180, "(93.6, 8.4)"
   spare_report_1, 17, 102.924, 106.866, 23.220, 24.840, "(104.9, 24.0)"
   spare_report_2, 17, 115.614, 119.178, 11.610, 13.500, "(117.4, 12.6)"
   spare_shadow_0, 17, 157.140, 161.298, 49.950, 51.570, "(159.2, 50.8)"
   spare_shadow_1, 17, 126.036, 130.248, 49.140, 50.220, "(128.1, 49.7)"
   spare_shadow_2, 17, 143.154, 147.420, 56.430, 58.590, "(145.3, 57.5)"
   spare_shadow_3, 17, 157.950, 161.622, 69.120, 70.470, "(159.8, 69.8)"
   spare_shadow_4, 17, 129.600, 133.380, 68.310, 70.470, "(131.5, 69.4)"
   spare_shadow_5, 17, 125.928, 129.978, 81.810, 83.700, "(128.0, 82.8)"
   spare_shadow_6, 17, 145.476, 149.904, 82.620, 83.970, "(147.7, 83.3)"
   spare_stack_0, 17, 23.004, 27.054, 58.320, 59.670, "(25.0, 59.0)"
   spare_stack_1, 17, 25.380, 29.700, 39.960, 41.040, "(27.5, 40.5)"
   spare_stack_2, 17, 29.916, 33.966, 77.760, 79.380, "(31.9, 78.6)"
   spare_stack_3, 17, 45.090, 49.302, 50.760, 52.110, "(47.2, 51.4)"
   spare_stack_4, 17, 63.612, 67.716, 52.920, 54.810, "(65.7, 53.9)"
   spare_stack_5, 17, 76.626, 80.784, 35.640, 37.260, "(78.7, 36.5)"
   spare_stack_6, 17, 60.426, 64.422, 78.300, 79.380, "(62.4, 78.8)"
   spare_stack_7, 17, 87.804, 92.016, 79.920, 81.810, "(89.9, 80.9)"
   spare_stack_8, 17, 100.548, 104.544, 69.660, 71.820, "(102.5, 70.7)"
   spare_stack_9, 17, 92.448, 96.282, 52.110, 53.460, "(94.4, 52.8)"
   spare_stack_10, 17, 93.366, 97.578, 36.990, 38.610, "(95.5, 37.8)"
   spare_stack_11, 17, 113.832, 117.666, 57.240, 59.130, "(115.7, 58.2)"
   spare_stack_12, 17, 112.698, 116.856, 79.110, 80.730, "(114.8, 79.9)"

.. csv-table:: Spare islands of int_sink, release 2.1 (um from the die's origin)
   :header: Island, Cells, x from (um), x to (um), y from (um), y to (um), Centre (um)

   spare_config_0, 17, 122.850, 128.466, 224.910, 226.530, "(125.7, 225.7)"
   spare_config_1, 17, 158.868, 163.566, 224.100, 225.720, "(161.2, 224.9)"
   spare_config_2, 17, 253.098, 257.094, 223.020, 224.640, "(255.1, 223.8)"
   spare_egress_0, 17, 3.186, 7.182, 21.060, 23.220, "(5.2, 22.1)"
   spare_egress_1, 17, 35.370, 39.204, 21.600, 23.220, "(37.3, 22.4)"
   spare_fifo_0, 17, 64.584, 67.662, 28.890, 30.510, "(66.1, 29.7)"
   spare_fifo_1, 17, 38.556, 42.606, 38.070, 39.690, "(40.6, 38.9)"
   spare_fifo_2, 17, 45.090, 49.086, 55.890, 57.780, "(47.1, 56.8)"
   spare_gap_0, 17, 197.100, 200.772, 113.400, 114.480, "(198.9, 113.9)"
   spare_gap_1, 17, 198.504, 202.824, 222.480, 224.370, "(200.7, 223.4)"
   spare_gap_2, 17, 10.422, 14.202, 58.860, 59.940, "(12.3, 59.4)"
   spare_gap_3, 17, 310.716, 314.928, 223.290, 224.910, "(312.8, 224.1)"
   spare_header_0, 17, 73.764, 77.976, 226.530, 228.150, "(75.9, 227.3)"
   spare_header_1, 17, 136.026, 141.210, 225.990, 227.880, "(138.6, 226.9)"
   spare_header_2, 17, 125.820, 129.492, 116.910, 117.720, "(127.7, 117.3)"
   spare_header_3, 17, 149.958, 153.576, 115.290, 117.450, "(151.8, 116.4)"
   spare_header_4, 17, 274.536, 278.640, 227.070, 228.960, "(276.6, 228.0)"
   spare_header_5, 17, 343.170, 347.166, 225.180, 227.340, "(345.2, 226.3)"
   spare_header_6, 17, 324.378, 328.644, 115.560, 116.910, "(326.5, 116.2)"
   spare_header_7, 17, 348.678, 352.944, 115.020, 116.370, "(350.8, 115.7)"
   spare_merge_0, 17, 66.636, 71.388, 16.200, 17.820, "(69.0, 17.0)"
   spare_merge_1, 17, 65.988, 70.362, 49.680, 51.300, "(68.2, 50.5)"
   spare_merge_2, 17, 50.868, 54.864, 52.920, 54.540, "(52.9, 53.7)"
   spare_merge_3, 17, 54.918, 59.184, 67.770, 69.390, "(57.1, 68.6)"
   spare_merge_4, 17, 66.366, 71.280, 73.440, 74.790, "(68.8, 74.1)"
   spare_merge_5, 17, 67.500, 71.982, 97.470, 99.360, "(69.7, 98.4)"
   spare_power_0, 17, 80.028, 83.916, 113.130, 114.210, "(82.0, 113.7)"
   spare_threshold_0, 17, 63.882, 67.878, 103.680, 105.570, "(65.9, 104.6)"

.. spare tables end

Release 2.0
-----------

Release 2.0 is a new layout of the top, of release 1.2's function and around release 1.1's
partition with all its views. Nothing changes at the ports: the port list, directions, pin shapes
and order, the outline and its notch, the partitions' placements, the bumps, the power intent, the
constraints and the port budgets are release 1.2's. The top's abstract (``int_sink.lef``) is byte
for byte release 1.2's, and the floorplan check compares the layout with the committed pin orders
and outline.

What changes for the integrator is the top's layout and what follows from it: its GDS, its
netlists (29,375 cells in place of 33,285, 3,669 of them hold cells in place of 7,794), its
parasitics and its timing views, and its clock arrivals at the ports. The port budgets count from
the mean clock arrival at the registers, so the integrator sees that arrival as the block's
insertion delay:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the registers (ps)
     - slow
     - typical
     - fast
   * - ``core_clk``, release 2.0
     - 369.3
     - 290.5
     - 249.7
   * - ``core_clk``, release 1.2
     - 335.1
     - 264.7
     - 228.3
   * - ``mgmt_clk``, release 2.0
     - 114.9
     - 88.8
     - 74.6
   * - ``mgmt_clk``, release 1.2
     - 106.9
     - 82.4
     - 69.1

The figures are the ``*_clocks.txt`` files of the hand-off, which ``make handoff`` writes from the
top's routed database, one corner a session. The core clock comes 21 to 34 ps later, since the pipe
clock's trunk now has a repeater at least every 40 um and the top's tree is balanced against it.
The 46 flops off the scan chains, ECO 1's two synchronizer flops among them, are listed in the
hand-off's ``scan_excluded.txt``; the chains and their order are read from the top's own
stitching, in ``scan_chains.txt``.

Sign-off on release 2.0's top (*make signoff 6*) gives +57.2 ps of setup (SS) and +4.1 ps of hold
(FF), against +40.1 ps and +11.5 ps in release 1.2; flat timing across both levels keeps +32.7 ps
and +1.6 ps. Every pair of registers across a partition pin lies inside the 28 ps of clock offset,
the worst at -26.0 ps at the slow corner and +24.4 ps at the fast corner, so 2.0 and 3.6 ps are
left, against 2.3 and 3.7 ps in release 1.2; release 2.0 aimed at 5 ps and missed it (*int_sink
release 2.0, clock tree 1*). A layout changed again must pass the clock-offset check again.

Release 1.2
-----------

Release 1.2 changes one behaviour of release 1.1 and nothing at the ports. The port list, directions, pin shapes and order, bumps, power intent, constraints, port budgets and scan chains are release 1.1's, and so is the partition with all its views. The top's abstract is byte for byte release 1.1's. Its timing views differ in their figures only, by the ECO's cells.

In release 1.1, a management reset could lose one report without counting it: a report that the merge wrote into the report FIFO at the very first core edge of the FIFO's write-side reset was emptied with the FIFO. ECO 1 takes either reset into the FIFO's write side through a two-stage synchronizer on ``core_clk`` and closes the FIFO to the merge one edge before the write side empties, so that the merge's counts never depend on a signal that changes asynchronously to ``core_clk``. The reset timing that a user sees at the FIFO changes as follows, counting ``core_clk`` edges from the first that sees the reset low, or high again, as edge 1:

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Release 1.1
     - Release 1.2
   * - The write side empties
     - at edge 1
     - at edge 4
   * - A report written at that edge
     - emptied with the FIFO and not counted
     - refused, and counted once in the next report of its pipe
   * - Reports written before that edge
     - none, the reset is seen at edge 1
     - edges 1 to 3: taken and emptied with the FIFO, not counted; one may instead be refused and counted where the write side has already seen the read side's cleared pointer
   * - Reports written later in the reset
     - refused and counted
     - refused and counted
   * - The write side accepts reports after the release
     - from edge 4
     - from edge 6
   * - With ``test_mode`` high
     - the reset pins reach the write side directly
     - the write side follows the reset pins three core edges late, since the new synchronizer has no bypass

The minimum reset length of 16 cycles of each clock still covers the longer chain (*Plan of the INT sink digest engine*, section "Resets"). The change is the patch ``eco/eco1_fifo_write_reset.patch`` on ``rtl/top/rpt_fifo.sv``, and the testbench's FIFO sweep now requires a report written at the emptying edge to be counted exactly once (*ECO 1 testbench*). In the layout, 40 cells were added and 37 removed on release 1.1's routed top, with every other cell in place, and the 80 nets whose connections changed were routed again (*ECO 1 layout*). The two new flops, ``u_rpt_fifo.u_write_reset_sync.stage1`` and ``stage2``, hang on a leaf of the ``core_clk`` tree in the hub and are kept off the scan chains like the other synchronizers. The list of flops off the chains in the release's flow (``flow/int_sink/scan_excluded.txt``) does not name them, since that flow builds release 1.1; a top rebuilt through the flow from the patched RTL would need them added.

Open items and what is not checked
----------------------------------

Release 2.3 is signed off at both levels on the working build (*ECO 3 of release 2.3*, section "Sign-off"), and its clean run (*make signoff 9*) gave SIGNOFF PASS for the partition; release 2.2 is signed off at both levels (*make signoff 8*), as release 2.1 was (*make signoff 7*). ``signoff/pending`` lists the clock-offset target of releases 2.0 to 2.3: on releases 2.1, 2.2 and 2.3 every pair lies inside the 28 ps bound, 6.3 ps inside at the slow corner and 3.7 ps inside at the fast corner (report pairs of ``u_pipe3``), where 5 ps is asked; ECO 2 and ECO 3 move no clock or register. In release 2.3 ``rpt_tvalid`` falls up to 0.61 ns after ``mgmt_rst_n``, and the testbench, which has no delays, does not simulate that window. A changed layout must pass the clock-offset check again, and a metal fix that clocks a spare flop from a leaf net must pass it too. The spare-cell check shows every register within the plan's distance of a free spare of each kind, which is single-cell coverage: a patch of ECO 1's size fits within the distance only where islands are dense, and the clamp gates and other logic without registers are not counted. ECO 2 used one of the partition's 36 islands (``flow_2``, five spares) and one inverter of the top's ``fifo_0``, and its farthest spare lies 24.6 um from the cell it serves, against the partition's 25 um. Sign-off's frozen check counts an open tie-high cell as added once a fix connects it, so a fix that needs a 1 takes it from a spare inverter on the island's tie-low net.

Both levels are signed off by the sign-off command. In the run of release 1.1 both whole sign-off runs and both ``--release`` runs gave SIGNOFF PASS, and every project check passed (*make signoff 4*). In the run of release 1.2 the whole sign-off runs of the partition, release 1.1's top and ECO 1's top, and the ``--release`` run of ECO 1's top, gave SIGNOFF PASS, and every project check passed on both tops (*make signoff 5*). ``signoff/pending`` lists no open item.

- The project's clock-offset check (``make check-skew``) holds every pair of a launching and a capturing element across a partition pin to 28 ps (*Plan of the INT sink digest engine*, section "Clock distribution"). On the layouts of releases 1.1 and 1.2 no pair is over, with the worst at +25.7 ps at the slow corner and -24.3 ps at the fast corner, so 2.3 ps and 3.7 ps are left (*make signoff 5*). Release 1.0 failed it on 4 header pairs of ``u_pipe3`` at the fast corner (-30.1 ps). The flow centres the gates on either side of the pins by a rule that does not compare a gate's window with the bound (*Design review of the INT sink digest engine*, C9 and C18), so a changed layout must pass the check again. Flat timing keeps at least +26.6 ps of setup (SS) and +9.3 ps of hold (FF) in every mode in release 1.1, and +26.6 ps and +9.7 ps in release 1.2. Sign-off's slack check gives +41.1 ps of setup (SS) and +11.5 ps of hold (FF) in release 1.1, and +40.1 ps and +11.5 ps in release 1.2.

Sign-off does not judge the UPF, which supply each cell is on, missing clamps, or behaviour and leakage with a domain off. The project's own checks cover part of that. Every one of the 576 partition outputs passes its own clamp gate in the always-on area, and flat timing in ``pipes_off`` finds all 576 outputs stopped at closed clamps (*make signoff 4*). A four-state simulation with the partitions' outputs unknown and clamped shows no top output unknown (*Own checks 1*). The kit states no antenna rules, so antennas are not checked at either level. DRC runs on windows drawn from the die, not on the whole layout (38 of the partition's 190 windows in *sink_pipe sign-off 1 to 4*, section "Run 3"). The memories are black boxes in DRC and LVS.

Release 1.1 has one weakness of the RTL, found by the reset sweeps of the testbench (*Reset sweeps of the testbench*, section "Findings and what was not run"). In a management reset, a report that the merge writes into the report FIFO at the very first core edge of the FIFO's write-side reset is emptied with the FIFO and is not counted, so the count of lost reports that *Interface of the INT sink digest engine*, section "Reports", requires comes out one short. ECO 1 fixes it in release 1.2 (section "Release 1.2"), and the stricter testbench, which requires that report to be counted exactly once, passed on the ECO's RTL and netlists in *make signoff 5*. Reports written at the first three edges of a reset in release 1.2 are emptied with the FIFO and not counted, as the interface states, and a variant of the ECO that emptied the write side one edge early would look the same at the pins (*ECO 1 testbench*).

The hand-off is checked for the agreement of the levels and, from release 2.2, for the pins of each level's netlist, abstract, timing views and pin order, which must agree in names, directions and widths (``make check-views``). The pin orders give names alone, so their directions and widths are not compared, and no check reads the GDS against the abstracts, compares pin shapes or timing figures between views, or times the views against the flat layout. The timing views cover the ``func`` mode only.
