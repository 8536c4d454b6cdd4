{
  "top": "ultx",
  "files": [
    "rtl/ultx.v",
    "rtl/ultx_async_fifo.v",
    "rtl/ultx_clock_gate.v",
    "rtl/ultx_enc_interleaver.v",
    "rtl/ultx_enc_reed_muller.v",
    "rtl/ultx_enc_selector.v",
    "rtl/ultx_enc_subblock.v",
    "rtl/ultx_grid.v",
    "rtl/ultx_grid_lane.v",
    "rtl/ultx_grid_packer.v",
    "rtl/ultx_late_ack.v",
    "rtl/ultx_mapper.v",
    "rtl/ultx_mux.v",
    "rtl/ultx_mux_plan.v",
    "rtl/ultx_mux_select.v",
    "rtl/ultx_parser.v",
    "rtl/ultx_readout.v",
    "rtl/ultx_reset_sync.v",
    "rtl/ultx_sch_buffer.v",
    "rtl/ultx_scrambler.v",
    "rtl/ultx_sram_256x128.v",
    "rtl/ultx_sram_256x64.v",
    "rtl/ultx_sram_64x256.v",
    "rtl/ultx_stream_window.v",
    "rtl/ultx_sync2.v",
    "rtl/ultx_uci_encoder.v",
    "rtl/ultx_uci_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "out_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ultx_tb",
    "files": [
      "tb/ultx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layers_qm",
      "+test=uci",
      "+test=dmrs",
      "+test=late_ack",
      "+test=late_ack_contended",
      "+test=backpressure",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_out",
      "+test=reset_both",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vectors.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ultx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
