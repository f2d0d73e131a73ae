int_sink clock tree 4: the launching clock gates
================================================

The layout of release 1.0 (commit fd757bc, *make signoff 3*) failed only the project's clock-offset
check: 4 header pairs of ``u_pipe3`` at -30.1 ps at the fast corner, against a bound of 28 ps.
This record reads that layout again, names the cause, and gives the trials that closed the check
(c13 to c18). Each trial rebuilt the top from the released partition on a copy of the
repository (``make gds-int_sink``), ran sign-off's ``slack`` and ``electrical`` checks on it, and
then the project's clock-offset check (``make check-skew``) on that export; from c16 on also flat
timing (``make check-flat-timing``). The base row is the release flow rebuilt at commit 34e52e6
in this session, which gave the release's figures to the tenth of a picosecond.

Reading the released layout
---------------------------

A script over the routed top listed every clock gate with a register whose output reaches a
partition's input through buffers and inverters. Of these 127 launching gates, the fan-out data
gates of the four streams and the threshold store's gates, 121 had a ``BUFx12f`` of the tree
builder below them, not one copy alone as *int_sink clock tree 3* supposed. Between the slow and
the fast corner the partitions' registers come earlier against the top's flops, and the header
pairs drift by some 17 ps between the corners, against a window of 56 ps:

.. list-table::
   :header-rows: 1

   * - Header pairs (ps), capture less launch
     - u_pipe0
     - u_pipe1
     - u_pipe2
     - u_pipe3
   * - slow corner, base
     - +0.2 to +20.1
     - +1.7 to +18.7
     - -9.0 to +14.3
     - -12.8 to +13.5
   * - fast corner, base
     - -14.9 to +3.0
     - -17.2 to +0.2
     - -24.2 to -2.8
     - -30.1 to -4.5

The header's capturing registers inside a partition spread over 14.5 ps at the slow corner
(149.9 to 164.4 ps from ``clk``, mean 156.2 ps, against 161.2 ps for all 9,798 registers), so a
gate judged against the partition's mean can be off by up to 8 ps at one bit.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock-offset pairs over 28 ps, slow / fast (worst)
     - Sign-off slack, setup / hold (ps)
     - Cells, delay cells
   * - base
     - release flow
     - 0 / 4 (-25.1 / -30.1)
     - +58.2 / +9.9
     - 30,314, 4,527
   * - c13
     - the buffers below the 122 launching gates that had them taken out, those gates sized to ``ICGx2`` SLVT
     - 79 / 0 (+35.1 / -26.2)
     - +95.0 / +10.6; ``clocks`` passed too
     - 30,886, 5,103
   * - c14
     - c13, and a delay buffer ahead of a launching gate while the mean offset of its registers from the partition's mean, at both corners, is centred more than half a buffer above zero
     - 30 / 0 (-41.9 / -26.4)
     - +99.8 / +8.0
     - 30,465, 4,866
   * - c15
     - c14, and both kinds of boundary gates centred again after the last balance of the pipe clock
     - 2 / 0 (+29.5 / -27.0)
     - +101.4 / +11.7
     - 30,975, 5,312
   * - c16
     - c15, with offsets taken register by register from the partition's registers behind each pin, which the partition's view step now writes
     - 0 / 0 (+26.5 / -23.7)
     - +63.4 / +4.7; flat timing hold -2.3 (FF)
     - 31,289, 5,623
   * - c17
     - c16, and 12 ps more hold kept at the registers behind the header inputs in the ECO repair
     - 0 / 0 (+26.2 / -24.0)
     - +63.0 / +8.1; flat timing passes, hold +6.7
     - 33,201, 7,534
   * - c18
     - c17, with every launching gate sized, every partition pin of a register judged, an inverter below a gate and a gate of both kinds stopping the flow
     - 0 / 0 (+25.7 / -24.3)
     - +41.1 / +11.5; flat timing passes, setup +26.6, hold +9.3
     - 33,282, 7,441

In c14 the last balance on the extracted wires put ``u_pipe0`` a whole buffer later after the
gates had been centred, which took its report gates' pins to -41.9 ps at the slow corner; c15
centres both kinds of gates once more after that balance. The two pairs left in c15 were bits of
``u_pipe0`` whose capturing registers lie 8 ps after the partition's mean, which c16 counts.

In c16 flat timing failed hold by 2.3 ps at the fast corner, from ``hdr3_data[478]`` into its
fan-out register, one whose gate had a delay buffer ahead of it. The fan-out registers also
capture the header inputs, whose minimum delay of 0 counts from the mean clock arrival; flat
timing takes that mean over both levels (227.5 ps at the fast corner), about 7 ps before the top's
own, and sign-off's extraction gave the path 6 ps less than the flow's (+4.7 against +10.4 ps).
c17 keeps 12 ps more hold at the 2,504 registers behind the header inputs during the ECO hold
repair, by a clock uncertainty on their clock pins for that repair alone, at a cost of about 1,900
delay cells.

Taking the buffer level out (c13) moved the header pairs by about +16 ps at the slow corner and
by +4 to +5 ps at the fast corner, so the registers then came too early at the slow corner, which
the delay buffers ahead of the gates take back gate by gate.

In c18 the worst setup path at SS runs from ``hdr2_data[352]`` through a chain of seven buffers
along the header bus into a fan-out register of the stream-2 data gate itself (``u_icg``, 23
registers): +41.1 ps, against +63.0 ps in c17. What moved it by 22 ps between c17 and c18 was not
traced.

A copy of the partition's per-pin file at the slow corner without the line of ``hdr_data[352]``
stopped a session over the c18 layout with "no clock arrival for the registers behind partition
pin hdr_data[352]", where the intact file let all 128 gates be read.

What the trials did not run
---------------------------

The trials ran no power, IR, DRC, LVS, scan shift or clamp check, and only c13 ran sign-off's
``clocks`` check. The flow change was reviewed against the requirements after trial c16, by a
reader with no part in it; the findings and what was done with each are C16 to C27 of the design
review. The whole sign-off of c18's flow is *make signoff 4*.
