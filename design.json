{
  "top": "lmb",
  "files": [
    "rtl/lmb_crc_pkg.sv",
    "rtl/lmb_sync.sv",
    "rtl/lmb_reset_sync.sv",
    "rtl/lmb_clock_mux.sv",
    "rtl/lmb_clock_gate.sv",
    "rtl/lmb_sram_64x256.sv",
    "rtl/lmb_sram_256x128.sv",
    "rtl/lmb_rf_128x64.sv",
    "rtl/lmb_reset_bridge.sv",
    "rtl/lmb_link_rx.sv",
    "rtl/lmb_write_buffer.sv",
    "rtl/lmb_cmd_path.sv",
    "rtl/lmb_write_fifo.sv",
    "rtl/lmb_read_align.sv",
    "rtl/lmb_link_tx.sv",
    "rtl/lmb_regs.sv",
    "rtl/lmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dfi_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmb_tb",
    "files": [
      "tb/lmb_ref_pkg.sv",
      "tb/lmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=skew",
      "+test=link",
      "+test=reset_core",
      "+test=reset_dfi",
      "+test=reset_cfg",
      "+test=registers",
      "+test=slots",
      "+test=random",
      "+test=random +seed=2",
      "+test=stale_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lmb_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lmb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Protocol for a Simplified Processor-Memory Interface Using High-Speed Serial Link",
      "Embedded Test for a New Memory-Card Architecture"
    ]
  }
}
