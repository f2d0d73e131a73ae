int_sink release 2.0, clock tree 1: trials of the new top
=========================================================

Each trial rebuilt the top of release 2.0 from the patched RTL on release 1.1's partition
(``make route-int_sink_r2`` in the working build, six threads) with the flow as changed for it.
The figures are the flow's own, from its final step (``final_summary.txt``), on the flow's
extraction: setup at the slow corner, hold at the fast corner, and the least margin of the
launching and the report gates to the clock-offset bound on the extracted wires of the last stage.
Hold cells are the kit's delay cells and every other cell that a hold repair inserted, as the
delay-cell check counts them (``checks/delay_cells.py``); cell area is counted as sign-off counts
``cell_area_um2``. Release 1.2 is given for comparison from *make signoff 5*.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the trial before
     - Hold cells
     - Cell area (um2)
     - Setup, hold (ps)
     - SLVT
     - Gates' margin, launching / report (ps)
   * - release 1.2
     - the release's flow
     - 7,794
     - 4,403.2
     - +41.3, +11.2
     - 13.2%
     - (not computed by the flow)
   * - t1
     - the gates centred on the bound in the clock tree stage with one corner loaded; one hold repair on the extracted wires
     - the step stopped: a delay buffer that the centring took out was still in the list of cells to unlock
     -
     -
     -
     -
   * - t2
     - centring in the stage's repair step with both corners; hold with ``HB4xp67`` only, plain buffers allowed
     - 2,900 delay cells and 2,398 buffers
     - not computed
     - +74.1, +9.1
     - 15.8%
     - 0.7 / 6.9
   * - t3
     - plain buffers kept out of the hold repair; a hold repair in the clock tree stage again, after the centring
     - 4,164
     - 4,424.3
     - +76.3, +11.7
     - 15.7%
     - 7.6 / 6.2
   * - t4
     - power recovered above 50 ps in the clock tree stage; that stage's hold repair from the top's mean alone
     - 4,231
     - 4,351.7
     - +41.4, +11.6
     - 15.3%
     - -1.9 / 7.7
   * - t5
     - no hold repair in the clock tree stage; SLVT kept out of the slew and load repair; recovery above 70 ps
     - 4,332
     - 4,381.8
     - -3.5, +5.8
     - 12.0%
     - -2.2 / 5.3
   * - t6
     - no power recovery; the hold repair pads no end that meets its margin
     - 3,042
     - 4,260.6
     - -97.4, +5.1
     - 16.0%
     - 4.8 / 7.0
   * - t7
     - power recovery again; a setup repair after the hold repair
     - 3,212
     - 4,267.5
     - -3.4, +5.1
     - 12.5%
     - -2.2 / 5.3
   * - t8
     - the hold repair leaves 45 ps of setup (the flow of *int_sink release 2.0, sign-off 1*)
     - 3,212
     - 4,267.5
     - +26.5, +5.1
     - 12.5%
     - -2.2 / 5.3
   * - t10
     - a partition's branch moved on the bound where its gates cannot mend their side; every setup repair keeps 45 ps
     - 3,510
     - 4,288.9
     - +36.1, +4.0
     - 13.1%
     - 3.3 / 8.1
   * - t11
     - a launching gate with late header registers takes delay for setup; power recovery in the last stage (taken back by the repair)
     - 3,510
     - 4,288.0
     - +36.1, +4.0
     - 13.1%
     - 3.3 / 8.1
   * - t12
     - the trunk's repeaters at most 40 um apart instead of 80
     - 3,366
     - 4,256.8
     - +63.2, +4.9
     - 14.1%
     - 7.3 / 8.0
   * - t13
     - no SLVT cell for any repair of data paths
     - 3,636
     - 4,352.8
     - -183.5, +4.3
     - 4.1%
     - 7.1 / 8.7
   * - t14
     - SLVT allowed again; SLVT data cells back to LVT in the last stage where 45 ps stay
     - 3,524
     - 4,291.0
     - -115.1, +5.2
     - 12.1%
     - 7.3 / 7.7
   * - t15
     - t12 with that swap (SLVT kept out of the slew and load repair again)
     - 3,366
     - 4,256.8
     - +36.8, +4.9
     - 3.6%
     - 7.3 / 8.0
   * - t16
     - the swap only where 60 ps stay
     - 3,366
     - 4,256.8
     - +49.2, +5.0
     - 3.9%
     - 7.3 / 8.0
   * - t17
     - the hold repair with ``HB1xp67`` to ``HB4xp67`` (RVT); the swap where 80 ps stay
     - 3,624
     - 4,202.2
     - +46.6, +3.8
     - 4.3%
     - 7.3 / 8.0
   * - t18
     - a last stage on the routed wires: the gates and partitions judged again, the hold left over repaired, routed again; recovery above 55 ps
     - 3,716
     - 4,203.1
     - +51.2, +4.9
     - 4.5%
     - 7.3 / 7.9
   * - t19
     - the gates and partitions aim at 12 ps inside the bound; no hold pass in the setup repairs of the clock tree and global route stages
     - 3,962
     - 4,221.6
     - +45.5, +3.9
     - 6.1%
     - 9.5 / 9.7
   * - t20
     - the partitions' branches also judged on the pairs of ungated registers; aim back at 7 ps; setup repairs keep 55 ps
     - 3,751
     - 4,182.9
     - +6.4, +5.2
     - 4.2%
     - 7.2 / 6.7
   * - t21
     - setup repairs keep 45 ps; the swap where 120 ps stay
     - 3,763
     - 4,170.7
     - -93.5, +5.1
     - 13.7%
     - 5.1 / 7.9
   * - t22
     - the partitions' branches on the gates alone again; setup repairs keep 45 ps; recovery above 55 ps; the swap where 80 ps stay; hold repair aims at 4 ps; gates made stronger where their registers' clock slew passes 75 ps at the slow corner
     - 3,583
     - 4,192.4
     - +50.5, +3.7
     - 4.5%
     - 7.0 / 7.9
   * - t23
     - the last round's hold repair aims at 7 ps; the partitions' branches judged on the ungated pairs too
     - 3,639
     - 4,246.8
     - +48.6, +7.0
     - 4.6%
     - 3.7 / 6.9

   * - t24
     - no moving of the partitions' branches on the bound
     - 3,609
     - 4,201.4
     - +48.9, +7.0
     - 4.2%
     - 7.1 / 7.8
   * - t25
     - the last two stages read the parasitics of OpenROAD's extractor from a DEF of the routed top
     - 3,765
     - 4,212.9
     - +59.0, +6.6
     - 4.1%
     - 7.7 / 7.4
   * - t26
     - the last round's hold repair aims at 4 ps
     - 3,686
     - 4,208.3
     - +59.0, +4.8
     - 4.1%
     - 7.7 / 7.4
   * - t27
     - both hold repairs aim at 3 ps; recovery above 50 ps
     - 3,607
     - 4,187.0
     - +50.8, +3.0
     - 4.4%
     - 8.3 / 5.6
   * - t28
     - both hold repairs aim at 4 ps again (the flow of release 2.0)
     - 3,669
     - 4,192.5
     - +50.3, +4.7
     - 4.4%
     - 8.3 / 5.3

Trials t9 (the partitions judged on the whole window of their gates, which moved nothing) and t1
stopped early. From t25 on, the last two stages' figures rest on OpenROAD's extraction; the
final step's own report, which this table gives, still uses the router's.

Sign-off's own checks on some of them
-------------------------------------

``signoff run --only slack,electrical`` (or the whole run for t8, *int_sink release 2.0,
sign-off 1*) on the trial's layout, then the project's clock-offset check on that export, and the
clock slew at the typical corner on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup SS, hold FF (ps)
     - Clock offset, slow / fast (ps), bound 28, target 23
     - Clock pin slew, typical (ps), limit 60
   * - t8
     - +12.9, -1.0 (a scan link)
     - not run
     - 65.6 (24 pins over)
   * - t16
     - +37.4, +2.4
     - +25.4 / -24.4, no pair over 28, 98 within 5 ps of it
     - 62.2 (24 pins over)
   * - t19
     - +15.4, -3.4
     - -58.1 / -26.2, 101 pairs over 28
     - not run
   * - t22
     - +60.0, -0.8 (a scan link)
     - -35.7 / -24.8, 25 pairs over 28
     - 51.8
   * - t23
     - +53.1, +3.6; flat timing failed hold by 3.7 ps on a header input
     - -26.2 / -29.9, 28 pairs over 28
     - 51.6
   * - t25
     - +57.8, +6.9; flat timing passed (hold +2.6)
     - +24.9 / -22.7, no pair over 28, 33 within 5 ps of it
     - 52.7
   * - t27
     - +58.1, +3.0; flat timing failed hold by 0.6 ps
     - -26.0 / +24.4, no pair over 28, 48 within 5 ps of it
     - 53.4
   * - t28
     - +57.2, +4.1; flat timing passed (hold +1.6)
     - -26.0 / +24.4, no pair over 28, 53 within 5 ps of it
     - not run

With the router's own extraction in the last stages, the flow's setup lay within 25 ps of sign-off's either way. With OpenROAD's extraction there (t25, t27), the top's mean clock arrival at the fast corner in the last stage (255.6 ps in t25) was that of the clock-offset check (255.4 ps), and the worst hold of the final step lay within 0.3 ps of sign-off's; the worst setup still differed by up to 7 ps. Sign-off's extraction puts a long
wire on one layer into one resistor of 1.3 kohm where the flow's puts it into 30 pieces, and
OpenSTA then reads that wire up to 30 ps slower (t19, one path of ``u_cfg_decoder``; the same
layout's path with the flow's parasitics read in OpenSTA gave the flow's figure).

Moving the partitions' branches on the bound (t10 on) put ungated pairs over the bound (t19,
t22); judging those pairs too (t23) pinned the partitions and left launching gates too late at the
fast corner. The drift of the partitions against the top between the corners, some 20 ps,
together with the spread of the capturing registers behind the pins, leaves the windows of a
partition's launching gates, its report gates and its ungated pairs too wide to lie 5 ps inside the
bound together.

Trial t28's flow is release 2.0's (commit 3ed1b7f). Against release 1.2 it has 3,669 hold cells
in place of 7,794, 4,192.5 um2 of cells in place of 4,403.2, 4.4% SLVT in place of 13.2%, and
sign-off's setup of +57.2 ps in place of +40.1 ps, with flat timing passing. It misses the
clock-offset target: every pair lies inside the 28 ps bound, but the worst lies 2.0 ps inside it
at the slow corner (a report gate of ``u_pipe2``) and 3.6 ps at the fast corner, where release
2.0 asks 5 ps. The attempts at that target were t12 to t16 (the trunk's spans and the launching
gates' rule), t10 and t19 to t23 (the partitions' branches on the bound, dropped) and t25 to t28
(the gates judged again on the routed wires as sign-off extracts them).
