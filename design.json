{
  "top": "ldpc_decoder",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_shift_pkg.sv",
    "rtl/ldpc_sync.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_sram.sv",
    "rtl/ldpc_cyclic_shift.sv",
    "rtl/ldpc_update_lane.sv",
    "rtl/ldpc_init_stage.sv",
    "rtl/ldpc_lane_group.sv",
    "rtl/ldpc_visit_control.sv",
    "rtl/ldpc_slice.sv",
    "rtl/ldpc_apb_regs.sv",
    "rtl/ldpc_counters.sv",
    "rtl/ldpc_controller.sv",
    "rtl/ldpc_parity_store.sv",
    "rtl/ldpc_llr_stager.sv",
    "rtl/ldpc_output_packer.sv",
    "rtl/ldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_apb_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": ["tb/ldpc_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=mixed +seed=1", "+test=mixed +seed=2 +ready=30 +gap=50", "+test=startup", "+test=clean", "+test=stall +seed=3", "+test=core_reset +seed=4", "+test=apb_reset +seed=5", "+test=apb +seed=6", "+test=max_iter +seed=7", "+test=framing +seed=8", "+test=scan_mode +seed=9"]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": ["fakeram7_64x256", "ldpc_slice"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ldpc_decoder.sdc"]},
  "goal": {"figure": "payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
