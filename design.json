{
  "top": "sf_slice",
  "files": [
    "rtl/sf_bank.sv",
    "rtl/sf_bank_correct.sv",
    "rtl/sf_bank_ecc.sv",
    "rtl/sf_bank_encode.sv",
    "rtl/sf_bank_masks.sv",
    "rtl/sf_bank_merge.sv",
    "rtl/sf_bank_update.sv",
    "rtl/sf_biq.sv",
    "rtl/sf_cfg_port.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_conflict.sv",
    "rtl/sf_egress.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_regs.sv",
    "rtl/sf_secded_pres_dec.sv",
    "rtl/sf_secded_pres_enc.sv",
    "rtl/sf_secded_tag_dec.sv",
    "rtl/sf_secded_tag_enc.sv",
    "rtl/sf_sharer_count.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_victim_select.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_slice_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/sf_ref_model.sv",
      "tb/sf_bench_pkg.sv",
      "tb/sf_agents.sv",
      "tb/sf_network.sv",
      "tb/sf_scoreboard.sv",
      "tb/sf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=random_mix +seed=2",
      "+test=workload +seed=3",
      "+test=random_addr +seed=4",
      "+test=idle_latency +seed=5",
      "+test=same_set +seed=6",
      "+test=ecc +seed=8",
      "+test=way_disable +seed=9",
      "+test=biq_full +seed=7",
      "+test=regs +seed=10",
      "+test=resets +seed=11",
      "+test=reset_cfg_xfer +seed=12",
      "+test=ecc +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sf_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
