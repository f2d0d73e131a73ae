{
  "top": "sink_pipe",
  "files": [
    "build/eco2/source/rtl/pkg/int_sink_pkg.sv",
    "build/eco2/source/rtl/common/cell_clock_gate.sv",
    "build/eco2/source/rtl/pipe/flow_ram.sv",
    "build/eco2/source/rtl/pipe/int_aligner.sv",
    "build/eco2/source/rtl/pipe/stack_extract.sv",
    "build/eco2/source/rtl/pipe/thr_shadow.sv",
    "build/eco2/source/rtl/pipe/path_digest.sv",
    "build/eco2/source/rtl/pipe/flow_state.sv",
    "build/eco2/source/rtl/pipe/rpt_out.sv",
    "build/eco2/source/rtl/pipe/sink_pipe.sv"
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
      "build/eco2/source/rtl/common/cell_clamp.sv",
      "build/eco2/source/rtl/common/cell_reset_sync.sv",
      "build/eco2/source/rtl/common/cell_sync.sv",
      "build/eco2/source/rtl/top/thr_ram.sv",
      "build/eco2/source/rtl/top/fifo_ram.sv",
      "build/eco2/source/rtl/top/hdr_fanout.sv",
      "build/eco2/source/rtl/top/cfg_decoder.sv",
      "build/eco2/source/rtl/top/thr_store.sv",
      "build/eco2/source/rtl/top/rpt_merge.sv",
      "build/eco2/source/rtl/top/rpt_fifo.sv",
      "build/eco2/source/rtl/top/rpt_egress.sv",
      "build/eco2/source/rtl/top/pwr_seq.sv",
      "build/eco2/source/rtl/top/pipe_clamp.sv",
      "build/eco2/source/rtl/top/int_sink.sv",
      "build/eco2/source/model/int_sink_model.sv",
      "build/eco2/source/tb/int_sink_tb_pkg.sv",
      "build/eco2/source/tb/int_sink_tb.sv"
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
    "config": "flow/sink_pipe_eco2/eco2.mk",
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
