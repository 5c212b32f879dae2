{
  "generated": "by scripts/design_json.py --revision final; edit that script, not this file",
  "top": "nolina_rde",
  "files": [
    "build/final/src/rtl/rde_pkg.sv",
    "build/final/src/rtl/nolina_rde.sv",
    "build/final/src/rtl/rde_clock_gate.sv",
    "build/final/src/rtl/rde_crossbar.sv",
    "build/final/src/rtl/rde_exp_table.sv",
    "build/final/src/rtl/rde_exp_unit.sv",
    "build/final/src/rtl/rde_ingress.sv",
    "build/final/src/rtl/rde_regfile.sv",
    "build/final/src/rtl/rde_regs.sv",
    "build/final/src/rtl/rde_reset_sync.sv",
    "build/final/src/rtl/rde_ring_core.sv",
    "build/final/src/rtl/rde_ring_link.sv",
    "build/final/src/rtl/rde_ring_node.sv",
    "build/final/src/rtl/rde_slice.sv",
    "build/final/src/rtl/rde_slice_acc.sv",
    "build/final/src/rtl/rde_slice_counter.sv",
    "build/final/src/rtl/rde_slice_egress.sv",
    "build/final/src/rtl/rde_slice_fit.sv",
    "build/final/src/rtl/rde_slice_hash.sv",
    "build/final/src/rtl/rde_slice_norm.sv",
    "build/final/src/rtl/rde_slice_queue.sv",
    "build/final/src/rtl/rde_slice_regs.sv",
    "build/final/src/rtl/rde_slice_round.sv",
    "build/final/src/rtl/rde_slice_state.sv",
    "build/final/src/rtl/rde_slot_manager.sv",
    "build/final/src/rtl/rde_sync.sv",
    "build/final/src/rtl/macro_models/fakeram7_64x256.sv",
    "build/final/src/rtl/macro_models/fakeregfile_128x64.sv"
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
      "build/final/src/model/rde_model_pkg.sv",
      "build/final/src/model/rde_model.sv",
      "build/final/src/tb/rde_ring_host.sv",
      "build/final/src/tb/nolina_rde_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/final/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=c1,c64",
      "+test=dr_rows,dr_window",
      "+test=dr_norm",
      "+test=core_reset,ring_reset",
      "+test=contrib_refused,resets_min,errors",
      "+test=resets_min +seed=2",
      "+test=round_shift,round_limits,round_saturation",
      "+test=round_writes",
      "+test=round_resets",
      "+test=workload,latency +round=stochastic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "build/final/src/model/rde_model_pkg.sv",
    "build/final/src/model/rde_model.sv"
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
