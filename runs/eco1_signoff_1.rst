int_sink_eco1 sign-off 1
========================

The whole sign-off run of ECO 1's top, with ``--record``, on the build of commit 233c4da, where
release 1.1's levels are the layouts of *make signoff 4* and the ECO was made by
``make route-eco1`` and ``make gds-eco1``: ``signoff run signoff/int_sink_eco1.toml -j 6 --record
--out build/signoff_eco1_full``. It wrote the ``int_sink_eco1`` rows of ``runs/signoff.csv``,
took 52 minutes beside other work, and ended::

    SIGNOFF PASS int_sink_eco1: 31 passed; not applicable: antenna, rebuilt, record

Lines of the report that are the ECO's own:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 37 changes
            note: clock_tree: frozen.except allows 2 changes
    goals: eco_changed_cells 77 (at most 332), eco_rerouted_nets 117 (at most 117)
    faults: eco1_release_write_side caught by bench:run/test=mgmt_reset: BENCH FAIL: 5 errors
    faults: eco1_one_sync_stage caught by bench:run/test=mgmt_reset: BENCH FAIL: 2 errors

The mutation draw on the patched RTL took two mutants from the ECO's lines, both caught: the
second synchronizer stage stuck at 1, and bit 6 of the write pointer's value under the new
``if (!write_open)`` stuck at 1. Its two survivors are those of release 1.1's draw, 97 and 109 of
*Mutants 1*, numbered 98 and 110 here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (*make signoff 4*)
     - ECO 1
   * - setup slack, func SS (ps)
     - +41.1
     - +40.1
   * - hold slack, FF (ps)
     - +11.5
     - +11.5
   * - IR drop VDD / VDD_SW / VSS
     - 1.41% / 1.15% / 1.62%
     - 1.41% / 1.15% / 1.62%
   * - power at the workload (mW)
     - 167.25
     - 167.25
   * - placed cells, cell area (um2)
     - 33,282, 4,402.7
     - 33,285, 4,403.2
   * - timed endpoints
     - 38,876
     - 38,882

The worst setup path is the release's, from the header input ``hdr2_data[352]`` to its fan-out
register, with 1.0 ps less slack here (*make signoff 5* gives the same figures and was read for
this). The constraints count the header inputs' 420 ps from the clock arrival of the register
nearest the top's mean arrival. The two new registers move that mean by a few femtoseconds, enough
for another register to become the reference, whose arrival is 1.1 ps later
(``g_stream[1].u_hdr_fanout.pipe_data[416]`` in place of ``u_rpt_merge.lost_overrun[24]``). Every
header input path loses that much: the input's external delay reads 797.3 ps in release 1.1 and
798.4 ps here, while the path and the capture are unchanged. The ECO's own cells are not on it.
