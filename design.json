{
  "top": "amethyst_vrf",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_affine_encoder.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_bank_arbiter.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_counters.sv",
    "rtl/vrf_crossbar.sv",
    "rtl/vrf_expander.sv",
    "rtl/vrf_expander_pool.sv",
    "rtl/vrf_main_ram.sv",
    "rtl/vrf_read_front.sv",
    "rtl/vrf_request_order.sv",
    "rtl/vrf_reset_reg.sv",
    "rtl/vrf_ring.sv",
    "rtl/vrf_ring_segment.sv",
    "rtl/vrf_side_ram.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_tag_table.sv",
    "rtl/vrf_write_buffer.sv",
    "rtl/vrf_write_commit.sv",
    "rtl/vrf_write_hazard.sv",
    "rtl/vrf_write_path.sv",
    "rtl/vrf_write_port.sv",
    "rtl/vrf_write_urgency.sv",
    "rtl/amethyst_vrf.sv"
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
      "tb/vrf_ref_model.sv",
      "tb/amethyst_vrf_tb.sv"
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
  "spec": "doc/spec.rst",
  "model": "tb/vrf_ref_model.sv",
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
