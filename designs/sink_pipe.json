{
  "top": "sink_pipe",
  "files": [
    "rtl/pkg/int_sink_pkg.sv",
    "rtl/common/cell_clock_gate.sv",
    "rtl/pipe/flow_ram.sv",
    "rtl/pipe/int_aligner.sv",
    "rtl/pipe/stack_extract.sv",
    "rtl/pipe/thr_shadow.sv",
    "rtl/pipe/path_digest.sv",
    "rtl/pipe/flow_state.sv",
    "rtl/pipe/rpt_out.sv",
    "rtl/pipe/sink_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "int_sink_tb",
    "files": [
      "rtl/common/cell_clamp.sv",
      "rtl/common/cell_reset_sync.sv",
      "rtl/common/cell_sync.sv",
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
      "rtl/top/int_sink.sv",
      "model/int_sink_model.sv",
      "tb/int_sink_tb_pkg.sv",
      "tb/int_sink_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_pipe0",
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
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sink_pipe/settings.tcl",
    "sdc": [
      "flow/sink_pipe/sink_pipe.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}