{
  "top": "oboe_vtx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/link_rx.sv",
    "rtl/sym_timer.sv",
    "rtl/cmul_lane.sv",
    "rtl/coef_update.sv",
    "rtl/precoder.sv",
    "rtl/coef_mem.sv",
    "rtl/fft_seq.sv",
    "rtl/fft_line.sv",
    "rtl/line_mem.sv",
    "rtl/twiddle_mem.sv",
    "rtl/out_stream.sv",
    "rtl/out_ddr.sv",
    "rtl/ring_if.sv",
    "rtl/regs.sv",
    "rtl/clk_rst.sv",
    "rtl/oboe_vtx_core.sv",
    "rtl/oboe_vtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.322,
      "target_ns": 11.322
    },
    {
      "port": "link_clk",
      "period_ns": 22.644,
      "target_ns": 22.644
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oboe_vtx_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multiband",
      "+test=coefset +capture_hold",
      "+test=strobe",
      "+test=burst_late",
      "+test=sync",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_chip +capture_hold",
      "+test=ring",
      "+test=shift",
      "+test=shift_power"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oboe_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
