{
  "top": "rde_slice",
  "files": [
    "rtl/rde_pkg.sv",
    "rtl/rde_regfile.sv",
    "rtl/rde_slice.sv",
    "rtl/rde_slice_acc.sv",
    "rtl/rde_slice_counter.sv",
    "rtl/rde_slice_egress.sv",
    "rtl/rde_slice_fit.sv",
    "rtl/rde_slice_norm.sv",
    "rtl/rde_slice_queue.sv",
    "rtl/rde_slice_regs.sv",
    "rtl/rde_slice_round.sv",
    "rtl/rde_slice_state.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nolina_rde_tb",
    "files": [
      "rtl/nolina_rde.sv",
      "rtl/rde_clock_gate.sv",
      "rtl/rde_crossbar.sv",
      "rtl/rde_exp_table.sv",
      "rtl/rde_exp_unit.sv",
      "rtl/rde_ingress.sv",
      "rtl/rde_regs.sv",
      "rtl/rde_reset_sync.sv",
      "rtl/rde_ring_core.sv",
      "rtl/rde_ring_link.sv",
      "rtl/rde_ring_node.sv",
      "rtl/rde_slot_manager.sv",
      "rtl/rde_sync.sv",
      "model/rde_model_pkg.sv",
      "model/rde_model.sv",
      "tb/rde_ring_host.sv",
      "tb/nolina_rde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=c1",
      "+test=c64",
      "+test=dr_rows",
      "+test=dr_norm",
      "+test=dr_window",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_min",
      "+test=errors",
      "+test=resets_min +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rde_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rde_slice/setup.tcl",
    "sdc": [
      "constraints/rde_slice_func.sdc"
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
