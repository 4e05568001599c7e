{
  "top": "kfd_top",
  "files": [
    "rtl/kfd_pkg.sv",
    "rtl/kfd_arbiter.sv",
    "rtl/kfd_cfg_bus.sv",
    "rtl/kfd_cfg_reg.sv",
    "rtl/kfd_cfg_rx.sv",
    "rtl/kfd_clock_gate.sv",
    "rtl/kfd_counter.sv",
    "rtl/kfd_dealer.sv",
    "rtl/kfd_det_port.sv",
    "rtl/kfd_det_tx.sv",
    "rtl/kfd_fetch.sv",
    "rtl/kfd_fifo.sv",
    "rtl/kfd_hit_rx.sv",
    "rtl/kfd_hit_tx.sv",
    "rtl/kfd_job.sv",
    "rtl/kfd_lane.sv",
    "rtl/kfd_late_lane.sv",
    "rtl/kfd_late_probe_addr.sv",
    "rtl/kfd_leaf_accumulate.sv",
    "rtl/kfd_leaf_path.sv",
    "rtl/kfd_link_rx.sv",
    "rtl/kfd_margin_sign.sv",
    "rtl/kfd_mean_divider.sv",
    "rtl/kfd_merge.sv",
    "rtl/kfd_node_select.sv",
    "rtl/kfd_onehot_mux.sv",
    "rtl/kfd_pixel_compare.sv",
    "rtl/kfd_pixel_select.sv",
    "rtl/kfd_prefix_add.sv",
    "rtl/kfd_probe_addr.sv",
    "rtl/kfd_probe_select.sv",
    "rtl/kfd_refine.sv",
    "rtl/kfd_regs.sv",
    "rtl/kfd_reset_seen.sv",
    "rtl/kfd_reset_sync.sv",
    "rtl/kfd_score_step.sv",
    "rtl/kfd_screen.sv",
    "rtl/kfd_slot_store.sv",
    "rtl/kfd_sram_256x128.sv",
    "rtl/kfd_sram_256x64.sv",
    "rtl/kfd_sram_64x256.sv",
    "rtl/kfd_stage_end.sv",
    "rtl/kfd_stage_lookup.sv",
    "rtl/kfd_staging.sv",
    "rtl/kfd_surv_rx.sv",
    "rtl/kfd_surv_tx.sv",
    "rtl/kfd_tile_tx.sv",
    "rtl/kfd_top.sv",
    "rtl/kfd_window_buf.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "lite_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kfd_tb",
    "files": [
      "tb/kfd_axi_memory.sv",
      "tb/kfd_lite_master.sv",
      "tb/kfd_det_sink.sv",
      "tb/kfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=faces",
      "+test=allpass",
      "+test=evict",
      "+test=late_end",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=both_reset",
      "+test=model_load",
      "+test=backpressure",
      "+test=gate_reset",
      "+test=noc_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kfd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "kfd_screen",
    "kfd_refine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kfd_top/setup.tcl",
    "sdc": [
      "constraints/kfd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low"
    },
    {
      "port": "noc_rst_n",
      "active": "low"
    }
  ]
}
