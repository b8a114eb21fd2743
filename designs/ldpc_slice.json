{
  "top": "ldpc_slice",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_sram.sv",
    "rtl/ldpc_cyclic_shift.sv",
    "rtl/ldpc_update_lane.sv",
    "rtl/ldpc_init_stage.sv",
    "rtl/ldpc_lane_group.sv",
    "rtl/ldpc_visit_control.sv",
    "rtl/ldpc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": [
      "rtl/ldpc_shift_pkg.sv",
      "rtl/ldpc_sync.sv",
      "rtl/ldpc_reset_sync.sv",
      "rtl/ldpc_apb_regs.sv",
      "rtl/ldpc_counters.sv",
      "rtl/ldpc_controller.sv",
      "rtl/ldpc_parity_store.sv",
      "rtl/ldpc_llr_stager.sv",
      "rtl/ldpc_output_packer.sv",
      "rtl/ldpc_decoder.sv",
      "tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "instance": "dut.u_slice1",
    "plusargs": ["+test=workload", "+test=mixed", "+test=startup", "+test=core_reset", "+test=apb_reset", "+test=apb", "+test=framing"]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ldpc_slice.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
