{
  "top": "int_sink",
  "files": [
    "rtl/pkg/int_sink_pkg.sv",
    "rtl/common/cell_clock_gate.sv",
    "rtl/common/cell_sync.sv",
    "rtl/common/cell_reset_sync.sv",
    "rtl/common/cell_clamp.sv",
    "rtl/pipe/flow_ram.sv",
    "rtl/pipe/int_aligner.sv",
    "rtl/pipe/stack_extract.sv",
    "rtl/pipe/thr_shadow.sv",
    "rtl/pipe/path_digest.sv",
    "rtl/pipe/flow_state.sv",
    "rtl/pipe/rpt_out.sv",
    "rtl/pipe/sink_pipe.sv",
    "rtl/top/thr_ram.sv",
    "rtl/top/fifo_ram.sv",
    "rtl/top/hdr_fanout.sv",
    "rtl/top/cfg_decoder.sv",
    "rtl/top/thr_store.sv",
    "rtl/top/rpt_merge.sv",
    "rtl/top/rpt_fifo.sv",
    "rtl/top/rpt_egress.sv",
    "rtl/top/pwr_seq.sv",
    "rtl/top/pipe_clamp.sv",
    "rtl/top/int_sink.sv"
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
      "model/int_sink_model.sv",
      "tb/int_sink_tb_pkg.sv",
      "tb/int_sink_tb.sv"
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
  "model": "model/int_sink_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "sink_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/int_sink/int_sink.mk",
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