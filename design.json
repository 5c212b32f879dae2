{
  "generated": "by scripts/design_json.py; edit that script, not this file",
  "top": "nolina_rde",
  "files": [
    "rtl/rde_pkg.sv",
    "rtl/nolina_rde.sv",
    "rtl/rde_clock_gate.sv",
    "rtl/rde_crossbar.sv",
    "rtl/rde_exp_table.sv",
    "rtl/rde_exp_unit.sv",
    "rtl/rde_ingress.sv",
    "rtl/rde_regfile.sv",
    "rtl/rde_regs.sv",
    "rtl/rde_reset_sync.sv",
    "rtl/rde_ring_core.sv",
    "rtl/rde_ring_link.sv",
    "rtl/rde_ring_node.sv",
    "rtl/rde_slice.sv",
    "rtl/rde_slice_acc.sv",
    "rtl/rde_slice_counter.sv",
    "rtl/rde_slice_egress.sv",
    "rtl/rde_slice_fit.sv",
    "rtl/rde_slice_norm.sv",
    "rtl/rde_slice_queue.sv",
    "rtl/rde_slice_regs.sv",
    "rtl/rde_slice_round.sv",
    "rtl/rde_slice_state.sv",
    "rtl/rde_slot_manager.sv",
    "rtl/rde_sync.sv",
    "rtl/macro_models/fakeram7_64x256.sv",
    "rtl/macro_models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nolina_rde_tb",
    "files": [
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
  "spec": "doc/specification.rst",
  "model": [
    "model/rde_model_pkg.sv",
    "model/rde_model.sv"
  ],
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "rde_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nolina_rde/setup.tcl",
    "sdc": [
      "constraints/nolina_rde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
