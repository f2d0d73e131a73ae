{
  "top": "int_sink",
  "files": [
    "build/eco3/source/rtl/pkg/int_sink_pkg.sv",
    "build/eco3/source/rtl/common/cell_clock_gate.sv",
    "build/eco3/source/rtl/common/cell_sync.sv",
    "build/eco3/source/rtl/common/cell_reset_sync.sv",
    "build/eco3/source/rtl/common/cell_clamp.sv",
    "build/eco3/source/rtl/pipe/flow_ram.sv",
    "build/eco3/source/rtl/pipe/int_aligner.sv",
    "build/eco3/source/rtl/pipe/stack_extract.sv",
    "build/eco3/source/rtl/pipe/thr_shadow.sv",
    "build/eco3/source/rtl/pipe/path_digest.sv",
    "build/eco3/source/rtl/pipe/flow_state.sv",
    "build/eco3/source/rtl/pipe/rpt_out.sv",
    "build/eco3/source/rtl/pipe/sink_pipe.sv",
    "build/eco3/source/rtl/top/thr_ram.sv",
    "build/eco3/source/rtl/top/fifo_ram.sv",
    "build/eco3/source/rtl/top/hdr_fanout.sv",
    "build/eco3/source/rtl/top/cfg_decoder.sv",
    "build/eco3/source/rtl/top/thr_store.sv",
    "build/eco3/source/rtl/top/rpt_merge.sv",
    "build/eco3/source/rtl/top/rpt_fifo.sv",
    "build/eco3/source/rtl/top/rpt_egress.sv",
    "build/eco3/source/rtl/top/pwr_seq.sv",
    "build/eco3/source/rtl/top/pipe_clamp.sv",
    "build/eco3/source/rtl/top/int_sink.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mgmt_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "int_sink_tb",
    "files": [
      "build/eco3/source/model/int_sink_model.sv",
      "build/eco3/source/tb/int_sink_tb_pkg.sv",
      "build/eco3/source/tb/int_sink_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config_power",
      "+test=zero_hop",
      "+test=rate",
      "+test=power",
      "+test=flows",
      "+test=formats",
      "+test=fifo_full",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=both_resets",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/source/model/int_sink_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "sink_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/int_sink_eco3/eco3.mk",
    "sdc": [
      "flow/int_sink/int_sink.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps_per_pipe",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
