Mutants 1
=========

The sign-off command's mutation check, with the testbench's twelve runs, at both levels:
``signoff run signoff/int_sink.toml --only mutants`` and ``signoff run signoff/sink_pipe.toml
--only design,bench,mutants``. The partition is tested where it stands, through the top's bench
as ``int_sink_tb.dut.u_pipe0`` to ``u_pipe3``.

First draw
----------

At the top the first run passed the bars with five survivors in control logic. At the partition
the first run caught 18 of 30, because the partition's design file gave the bench only the
workload run. With all twelve runs it caught enough to pass, and its pending row was removed.

The five survivors of the top's draw and their answers:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Answer
   * - 103
     - ``hdr_fanout``: a refused start beat no longer ends an open header
     - ``test=power``: every stream holds an admitted header with no end beat when the request
       rises, and a later refused start beat must let ``pwr_off_ack`` rise within 64 cycles.
       Caught.
   * - 105
     - ``rpt_out``: the overrun count loses its reset
     - ``test=power`` and ``test=core_reset``: overruns and malformed headers are left uncounted
       before a power cycle or a core reset, and the first report after must show zero counts.
       Caught.
   * - 106
     - ``cfg_decoder``: one bit of the age order between pending writes
     - ``test=config_power``: all four streams send at one packet every four cycles, and a write
       to a port one cycle after three others must be the one that holds. Caught.
   * - 97
     - ``flow_state``: bit 6 of the clear counter's next value inverted in every cycle
     - Survives. The counter then visits all 256 sets in another order in the same 256 cycles,
       and ``ready`` rises in the same cycle, so nothing differs at the ports. The form that
       inverts only the reset value is caught by the new table checks in ``test=power`` and
       ``test=core_reset``, which install a flow in every set before the reset.
   * - 109
     - ``cell_reset_sync``: the test-mode bypass of the FIFO read side's reset synchronizer stuck
       off
     - Survives. With ``test_mode`` high the read side would leave reset two ``mgmt_clk`` edges
       later. Within the specified minimum reset length the first report cannot reach the read
       side before that edge, so the ports do not differ. Only a reset shorter than the
       specification allows would show it.

Second draw
-----------

After the new tests the top's draw caught 30 of 30 mutants and 18 of 20 in control logic, with
97 and 109 above as the survivors. The partition's draw passed with two survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Reason
   * - 2
     - ``sink_pipe``: the credit input register loses its reset
     - The merge drives the credit low through every pipe reset, since it sends a credit only
       for a slot that it takes, so the register holds zero at the release either way.
   * - 22
     - ``rpt_out``: the overrun count no longer saturates
     - The count saturates at 65,535, which needs 65,536 overruns without a report between. No
       run of the bench is that long.

Both levels pass the mutation bars. The survivors above are listed, not removed, and the design
was not changed for any of them.
