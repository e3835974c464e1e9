{
  "top": "mutare_dfe",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sample_buffer.sv",
    "rtl/decision_fifo.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/bist_port.sv",
    "rtl/tap_lane.sv",
    "rtl/tap_array.sv",
    "rtl/context_store.sv",
    "rtl/turn_control.sv",
    "rtl/sincos_table.sv",
    "rtl/derotator.sv",
    "rtl/phase_loop.sv",
    "rtl/slicer.sv",
    "rtl/error_unit.sv",
    "rtl/mse_monitor.sv",
    "rtl/mutare_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "eq_clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "eq_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_mutare_dfe",
    "files": ["tb/tb_mutare_dfe.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=capacity", "+test=r2_slow", "+test=r2_silent", "+test=r4", "+test=r5_eq", "+test=r5_ahb", "+test=r6", "+test=backpressure", "+test=overflow", "+test=modulations", "+test=mode"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mutare_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_msym_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Equalizer Design in a DVB-C Receiver, Electronic Engineering Application, 2008, sections 1 to 3"]}
}
