{
  "top": "npu_top",
  "files": [
    "rtl/npu_pkg.sv",
    "rtl/npu_sync.sv",
    "rtl/npu_clock_gate.sv",
    "rtl/npu_clock_mux.sv",
    "rtl/npu_sram_sp.sv",
    "rtl/npu_sram_1r1w.sv",
    "rtl/npu_round_robin_arbiter.sv",
    "rtl/npu_flit_fifo.sv",
    "rtl/npu_credit_counter.sv",
    "rtl/npu_route_config.sv",
    "rtl/npu_router.sv",
    "rtl/npu_local_bus.sv",
    "rtl/npu_pe_weights.sv",
    "rtl/npu_pe.sv",
    "rtl/npu_buffer_read_queue.sv",
    "rtl/npu_buffer_act.sv",
    "rtl/npu_buffer_psum.sv",
    "rtl/npu_buffer_slice.sv",
    "rtl/npu_tile.sv",
    "rtl/npu_clock_root.sv",
    "rtl/npu_reset_ctrl.sv",
    "rtl/npu_axi_regs.sv",
    "rtl/npu_sequencer.sv",
    "rtl/npu_ingress.sv",
    "rtl/npu_egress.sv",
    "rtl/npu_pll.sv",
    "rtl/npu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pll_ref_clk", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "npu_tb",
    "files": ["tb/models/fakeram7_64x28.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv",
              "tb/models/npu_pll.sv", "tb/npu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=layers", "+test=stalls +seed=3", "+test=reset_core +seed=5",
                 "+test=reset_idle", "+test=pll_relock", "+test=reset_axi +seed=7", "+test=axi",
                 "+test=aclk_lock +seed=11", "+test=done_edge", "+test=reset_short", "+test=relock_write +seed=13"]
  },
  "spec": "doc/interface.rst",
  "model": "model/npu_model.py",
  "macros": ["fakeram7_64x28", "fakeram_256x64", "fakeregfile_128x64", "npu_pll", "npu_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": "bench_mac_util_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
