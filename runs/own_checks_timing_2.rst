Flat timing with the clamps closed
==================================

The flat timing check (``make check-flat-timing``) times the top with its four instances of the
partition in one hierarchical session for each mode and corner. In ``pipes_off`` the top's
constraints hold the enable pin of all 576 clamp gates
(``g_clamp*.u_pipe_clamp.u_clamp.g_bit*.u_and/B``) at 0, so no path leaves a partition. The check
required a timed path out of the partitions in every mode, and it stopped in ``pipes_off`` with
``no timed path out through the partition pins (max)``, as the records *Own timing and layout
checks 1 and 2* and *int_sink routing 4* (section Flat timing) noted. That stop was a limit of the
check, not of the layout.

Change
------

The check now takes a list of modes in which every clamp must be closed (``FLAT_CLAMPED_MODES``,
``pipes_off`` for the top). In such a mode it judges the two parts separately:

- Every partition output is followed through the timing graph at the top, as the timer sees it
  under the mode's case analysis. It must stop only at input pins of top cells whose outputs are
  all constant because another of their inputs is held. A stop at a register, a port, a cell
  inside a partition or a gate that still passes data counts as an open clamp, and so does an
  output that drives nothing. The timer's own count of endpoints reached through the partition
  outputs must also be 0, for setup and for hold.
- Every other path must meet setup and hold, and paths into the partitions must still exist, as
  in the other modes.

The check fails where either part is not met. In ``func`` and ``shift`` it is unchanged and still
requires timed paths in both directions. A session that stops, or a missing ``RESULT`` line,
still fails the target. In a clamped mode the two columns for paths out of the partitions read
``closed`` where no path is timed, and the ``RESULT`` line ends with the count of outputs at
closed clamps.

The bad input is the small two-level design of ``tests/cases/hierarchy_small`` with a clamp on
each partition output (``clamped_top.v``, parasitics from ``clamped_parasitics.py``). With both
clamps held (``clamped_off.sdc``) it must pass in ``func`` and ``pipes_off``. With the clamp of
``u_part1`` left free (``clamped_one_free.sdc``) it must fail on that clamp.
``make check-flat-timing-bad`` runs both, after the slow partition wire that it already rejected.

Results on the routed top
-------------------------

The top's netlist and parasitics are the export of its second whole sign-off
(``build/signoff_top_full``), and the partition's come from ``build/signoff_pipe_full``. Every
session used two threads::

    make CHECKS_TIMING=build/h_flat TIMING_CHECK_THREADS=2 check-flat-timing \
        FLAT_DESIGN='FLAT_TOP=int_sink FLAT_INSTANCES="u_pipe0 u_pipe1 u_pipe2 u_pipe3" FLAT_CLOCK_PIN=clk FLAT_TOP_NETLIST=build/signoff_top_full/layout/final.v FLAT_TOP_LAYOUT=build/signoff_top_full/layout/final.def FLAT_TOP_SPEF=build/signoff_top_full/parasitics/%CORNER%.spef FLAT_PARTITION_NETLIST=build/signoff_pipe_full/layout/final.v FLAT_PARTITION_LAYOUT=build/signoff_pipe_full/layout/final.def FLAT_PARTITION_SPEF=build/signoff_pipe_full/parasitics/%CORNER%.spef'

::

    ps     mode       corner     setup  setup TNS      hold   hold TNS  in setup   in hold out setup  out hold
    RESULT func       fast       228.4        0.0      -0.5       -0.5     339.6      36.4     432.1      40.6
    RESULT func       slow       -24.2      -48.1      28.3        0.0      36.9      94.0     213.0      99.1
    RESULT pipes_off  fast       231.1        0.0       2.1        0.0     342.3      36.4    closed    closed  576/576 at closed clamps
    RESULT pipes_off  slow       -24.6      -50.9      34.3        0.0      36.4      94.0    closed    closed  576/576 at closed clamps
    RESULT shift      fast       799.6        0.0      -0.5       -0.5    7598.6      36.4    7691.1      40.7
    RESULT shift      slow       644.8        0.0      28.3        0.0    7295.9      94.0    7472.0      99.1
    FLAT TIMING FAIL

At both corners of ``pipes_off`` the report gives::

    clamps: 576 of 576 partition outputs stop at a closed clamp, 0 endpoints timed through them for setup and 0 for hold

The clamp part passes, with 144 closed clamps on each of ``u_pipe0`` to ``u_pipe3``. The check
still fails in ``pipes_off`` at the slow corner, and in ``func`` and ``shift``, on two header
port paths of the top.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Before: setup / hold (ps)
     - After: setup / hold (ps)
     - After: paths out of the partitions
   * - func, slow
     - -24.2 / +28.3
     - -24.2 / +28.3
     - setup +213.0, hold +99.1
   * - func, fast
     - +228.4 / -0.5
     - +228.4 / -0.5
     - setup +432.1, hold +40.6
   * - pipes_off, slow
     - stops, no timed path out
     - -24.6 / +34.3
     - 576 of 576 at closed clamps, none timed
   * - pipes_off, fast
     - stops, no timed path out
     - +231.1 / +2.1
     - 576 of 576 at closed clamps, none timed
   * - shift, slow
     - +644.8 / +28.3
     - +644.8 / +28.3
     - setup +7,472.0, hold +99.1
   * - shift, fast
     - +799.6 / -0.5
     - +799.6 / -0.5
     - setup +7,691.1, hold +40.7

"Before" is the previous script run by hand on the same inputs. Its ``func`` and ``shift`` lines
match the new ones in every column.

Failing paths
-------------

The setup miss at the slow corner is the port path that the top's sign-off fails by 7.2 ps
(record *int_sink sign-off 2*, section Verdict), ``hdr2_data[17]`` into
``g_stream[2].u_hdr_fanout.pipe_data[17]`` through four hold cells. The input delay counts from
the mean clock arrival at the registers. Sign-off, at the top alone, takes the reference pin
``u_thr_store.access_addr[0]`` at 709.3 ps. The flat mean also covers the partitions' registers,
and its reference pin ``u_pipe2/hdr_data_q[499]`` is reached at 726.3 ps, so every header input
changes 17.0 ps later and the path misses by 24.2 ps::

    Startpoint: hdr2_data[17] (input port clocked by core_clk)
    Endpoint: g_stream[2].u_hdr_fanout.pipe_data[17]$_DFF_P_
     726.3  726.3   clock network delay (propagated)
     420.0 1146.3 v input external delay
     127.8 1481.8 v hold23882/Y (HB4xp67_ASAP7_75t_R)
            1561.7   data arrival time
            1537.5   data required time
             -24.2   slack (VIOLATED)

The hold miss at the fast corner, -0.5 ps in ``func`` and ``shift``, is ``hdr2_data[178]`` into
``g_stream[2].u_hdr_fanout.pipe_data[178]``, for the same reason in the other direction. In
``pipes_off`` the helper picks another reference pin (``u_thr_store.thr_wr_data[17]``, 2.6 ps
later), and the same path keeps +2.1 ps. Both misses are in the top's port paths. The paths across
the boundary keep at least 36.4 ps of setup and 36.4 ps of hold.

Bad input
---------

.. list-table::
   :header-rows: 1

   * - Run of ``make check-flat-timing-bad``
     - Result
   * - ``partition_slow_wire.spef``, ``func``
     - ``RESULT func slow -467.3 ...``, FLAT TIMING FAIL, as before
   * - clamped small design, ``clamped_off.sdc`` as ``pipes_off``, with ``func``
     - ``closed closed 2/2 at closed clamps`` at both corners, FLAT TIMING PASS
   * - clamped small design, ``clamped_one_free.sdc`` as ``pipes_off``
     - ``1/2 at closed clamps`` at both corners, FLAT TIMING FAIL

The failing session prints::

    FLAT TIMING FAIL: in pipes_off at slow, 1 of 2 partition outputs do not stop at a closed clamp, such as u_part1/data_out timed on to capture1/D; endpoints timed through them: 1 setup, 1 hold

The target accepts that failure only where each corner's log names that output. Two changed copies
of the script were run against the target: one that never fails on an open clamp, and one that
never treats a mode as clamped. The target failed on both.

A probe on the routed top used a copy of the ``pipes_off`` constraints, kept outside the
repository, that leaves the 144 clamps of ``u_pipe3`` free. At the slow corner it gave
``432/576 at closed clamps`` and failed with 144 outputs open, such as
``u_pipe3/idle timed on to u_pwr_seq.idle_q[3]$_DFF_P_/D``, and 145 endpoints timed through them.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
   * - ``check-flat-timing``, six sessions at two threads
     - 67 to 70 s (previous script 63 s), 11 to 12 s a session, peak 1.4 GB
   * - ``check-flat-timing-bad``, eight sessions
     - 5.0 s
   * - probe with the clamps of ``u_pipe3`` free, one session
     - 12.8 s

Not run or not judged
---------------------

- The default target does not run on these exports at present. The top's
  ``build/int_sink/6_final.def`` was written again after its sign-off, with the same lines as the
  export's ``final.def`` in another order (its blockages). During this work the partition's
  ``build/sink_pipe/6_final.def`` was replaced by a new layout. The staleness guard stops both
  levels with ``final.v is older than ... 6_final.def``, as it must. The runs above therefore
  pointed the guard at each export's own DEF. The check gave the same figures both times that it
  ran. The first run, with the partition's DEF still equal to its export, was made with
  ``FLAT_PARTITION_LAYOUT=build/sink_pipe/6_final.def``.
- The clamp test counts any held input that makes a gate's outputs constant. It does not ask that
  the value come from case analysis (a tie cell would also count), and it does not check where the
  clamp is placed or its output value. The clamp structure is the subject of
  ``make check-clamps``.
- Flat timing ran at the slow and fast corners only, in the router's timer. The new traversal gave
  the same stops in OpenROAD on the small design, but the whole script was not run there, since
  OpenROAD's parasitics reader refuses the comment line of the small design's SPEF files.
- The check still fails on the routed top, in every mode at one corner or the other, on the two
  header port paths above.
