{
  "top": "amethyst_vrf",
  "files": [
    "build/eco/src/rtl/vrf_pkg.sv",
    "build/eco/src/rtl/vrf_affine_encoder.sv",
    "build/eco/src/rtl/vrf_bank.sv",
    "build/eco/src/rtl/vrf_bank_arbiter.sv",
    "build/eco/src/rtl/vrf_clock_gate.sv",
    "build/eco/src/rtl/vrf_counters.sv",
    "build/eco/src/rtl/vrf_crossbar.sv",
    "build/eco/src/rtl/vrf_expander.sv",
    "build/eco/src/rtl/vrf_expander_pool.sv",
    "build/eco/src/rtl/vrf_main_ram.sv",
    "build/eco/src/rtl/vrf_read_front.sv",
    "build/eco/src/rtl/vrf_request_order.sv",
    "build/eco/src/rtl/vrf_reset_reg.sv",
    "build/eco/src/rtl/vrf_ring.sv",
    "build/eco/src/rtl/vrf_ring_segment.sv",
    "build/eco/src/rtl/vrf_side_ram.sv",
    "build/eco/src/rtl/vrf_sync.sv",
    "build/eco/src/rtl/vrf_tag_table.sv",
    "build/eco/src/rtl/vrf_write_buffer.sv",
    "build/eco/src/rtl/vrf_write_commit.sv",
    "build/eco/src/rtl/vrf_write_hazard.sv",
    "build/eco/src/rtl/vrf_write_path.sv",
    "build/eco/src/rtl/vrf_write_port.sv",
    "build/eco/src/rtl/vrf_write_urgency.sv",
    "build/eco/src/rtl/amethyst_vrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "amethyst_vrf_tb",
    "files": [
      "build/eco/src/tb/vrf_ref_model.sv",
      "build/eco/src/tb/amethyst_vrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=collide",
      "+test=starve",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=enables",
      "+test=cases",
      "+test=review",
      "+test=ring_cases"
    ]
  },
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/tb/vrf_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/amethyst_vrf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_operands_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
