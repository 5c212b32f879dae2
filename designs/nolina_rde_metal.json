{
  "generated": "by scripts/design_json.py --revision metal; edit that script, not this file",
  "top": "nolina_rde",
  "files": [
    "build/metal/src/rtl/rde_pkg.sv",
    "build/metal/src/rtl/nolina_rde.sv",
    "build/metal/src/rtl/rde_clock_gate.sv",
    "build/metal/src/rtl/rde_crossbar.sv",
    "build/metal/src/rtl/rde_exp_table.sv",
    "build/metal/src/rtl/rde_exp_unit.sv",
    "build/metal/src/rtl/rde_ingress.sv",
    "build/metal/src/rtl/rde_regfile.sv",
    "build/metal/src/rtl/rde_regs.sv",
    "build/metal/src/rtl/rde_reset_sync.sv",
    "build/metal/src/rtl/rde_ring_core.sv",
    "build/metal/src/rtl/rde_ring_link.sv",
    "build/metal/src/rtl/rde_ring_node.sv",
    "build/metal/src/rtl/rde_slice.sv",
    "build/metal/src/rtl/rde_slice_acc.sv",
    "build/metal/src/rtl/rde_slice_counter.sv",
    "build/metal/src/rtl/rde_slice_egress.sv",
    "build/metal/src/rtl/rde_slice_fit.sv",
    "build/metal/src/rtl/rde_slice_norm.sv",
    "build/metal/src/rtl/rde_slice_queue.sv",
    "build/metal/src/rtl/rde_slice_regs.sv",
    "build/metal/src/rtl/rde_slice_round.sv",
    "build/metal/src/rtl/rde_slice_state.sv",
    "build/metal/src/rtl/rde_slot_manager.sv",
    "build/metal/src/rtl/rde_sync.sv",
    "build/metal/src/rtl/macro_models/fakeram7_64x256.sv",
    "build/metal/src/rtl/macro_models/fakeregfile_128x64.sv"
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
      "build/metal/src/model/rde_model_pkg.sv",
      "build/metal/src/model/rde_model.sv",
      "build/metal/src/tb/rde_ring_host.sv",
      "build/metal/src/tb/nolina_rde_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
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
      "+test=contrib_refused,errors",
      "+test=resets_min +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "build/metal/src/model/rde_model_pkg.sv",
    "build/metal/src/model/rde_model.sv"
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
