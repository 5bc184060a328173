{
  "top": "llc_bank",
  "files": [
    "rtl/llc_bank.v",
    "rtl/llc_bank_data.v",
    "rtl/llc_bank_fill.v",
    "rtl/llc_bank_inject.v",
    "rtl/llc_bank_miss.v",
    "rtl/llc_bank_queue.v",
    "rtl/llc_bank_response.v",
    "rtl/llc_bank_tag.v",
    "rtl/llc_bank_tag_way.v",
    "rtl/llc_clock_gate.v",
    "rtl/llc_secded_dec.v",
    "rtl/llc_secded_enc.v",
    "rtl/llc_sram_256x128.v",
    "rtl/llc_sram_256x32.v",
    "rtl/llc_sram_64x256.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llc_slice_tb",
    "files": [
      "rtl/llc_allocator.v",
      "rtl/llc_apb_regs.v",
      "rtl/llc_cdc_config.v",
      "rtl/llc_cdc_read.v",
      "rtl/llc_config_regs.v",
      "rtl/llc_error_log.v",
      "rtl/llc_estimator.v",
      "rtl/llc_fill_steer.v",
      "rtl/llc_ingress.v",
      "rtl/llc_miss_arbiter.v",
      "rtl/llc_miss_tracker.v",
      "rtl/llc_pair_merge.v",
      "rtl/llc_partition_ctrl.v",
      "rtl/llc_read_select.v",
      "rtl/llc_reset_sync.v",
      "rtl/llc_return_xbar.v",
      "rtl/llc_serial_multiplier.v",
      "rtl/llc_shadow_tags.v",
      "rtl/llc_slice.v",
      "rtl/llc_sync2.v",
      "tb/llc_ref_pkg.sv",
      "tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=victim_order +seed=2",
      "+test=pending_masks +seed=3",
      "+test=write_miss +seed=4",
      "+test=alloc_two +seed=5",
      "+test=alloc_sixteen +seed=6",
      "+test=ecc_tag +seed=7",
      "+test=ecc_data +seed=8",
      "+test=header_stop +seed=9",
      "+test=reset_domains +seed=10",
      "+test=reset_crossing +seed=11",
      "+test=random_start +seed=12"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "flow/llc_bank/config.mk",
    "sdc": [
      "constraints/llc_bank.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llc_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
