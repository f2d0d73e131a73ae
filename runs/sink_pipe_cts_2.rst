sink_pipe clock tree 2: SLVT clock buffers, sign-off 6
======================================================

The partition's tree of RVT buffers was 283 ps deep at the slow corner in its timing view, and the
top balanced its own registers behind it, some 660 ps from its clock pin (``int_sink_route_4.rst``).
To make the partition's tree shallower and of the same cells as the top's, the tree builder now
takes SLVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``, all ``_SL``). Nothing else
of the partition changed. The flow was rerun from the floorplan by ``make views-sink_pipe
gds-sink_pipe``, and the stages ahead of the tree wrote the same databases as before.

The tree builder's own estimate on the placed partition, for the same placement::

    RVT buffers   1,415 buffers, depth 6 to 7, insertion 315.0 to 331.9 ps, skew 16.9 ps
    SLVT buffers    984 buffers, depth 5 to 6, insertion 185.0 to 203.7 ps, skew 18.8 ps

The view step now also writes the mean insertion delay of the partition's registers from its clock
pin at each corner (``build/sink_pipe/views/sink_pipe_CORNER.insertion``), which the top's flow
balances against. The timing views give only the earliest and the latest register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 5 (RVT tree)
     - Sign-off 6 (SLVT tree)
   * - View insertion delay, slow: earliest to latest register (ps)
     - 242.2 to 283.1
     - 138.0 to 178.1
   * - View insertion delay, fast (ps)
     - 131.6 to 153.0
     - 88.2 to 117.8
   * - Mean register insertion, slow / typical / fast (ps)
     - not written
     - 161.2 / 123.7 / 103.6
   * - Setup slack, SS, func (ps)
     - +28.2
     - +73.8
   * - Hold slack, FF, func (ps)
     - +10.3
     - +11.2
   * - Cells placed
     - not recorded
     - 34,885
   * - Cell area, without memories (um2)
     - 6,434.1
     - 6,279.6
   * - Routed utilization
     - 51.65%
     - 50.79%
   * - SLVT share of cells
     - not recorded
     - 4.7%
   * - Power at the workload (mW)
     - 32.76
     - 32.73
   * - Static IR drop (limit 0.4%)
     - 0.179%
     - 0.234%

Sign-off 6 ran as ``signoff run signoff/sink_pipe.toml -j 3`` (30 minutes, beside other runs) and
passed every check except the record::

    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 6279.6, recorded as 6434.1 (within 129)
            fail setup_slack_ns: 0.073755, recorded as 0.028154 (within 0.0188)
    SIGNOFF FAIL sink_pipe (not signed off): 27 passed; failed: record

The figures moved by the change, so ``--only slack,size --record`` and ``--only placement --record``
renewed them in ``runs/signoff.csv`` (setup and hold slack, cell area). The wire length differs by
0.7% from its recorded value and was left.

The IR drop rose from 0.18% to 0.23%, within the partition's 0.4%, most likely from the leakage
and the faster edges of the SLVT tree; its map was not read.

Sign-off 7
----------

After the flow scripts were shared between the levels (the partition's stages wrote the same
databases) and the record was renewed, ``make signoff-sink_pipe`` ran the whole sign-off again on
the same layout (24 minutes at six threads)::

    SIGNOFF PASS sink_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
