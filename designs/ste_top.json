{
  "top": "ste_top",
  "files": [
    "rtl/ste_pkg.sv",
    "rtl/ste_skid_buffer.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste_reset_sync.sv",
    "rtl/ste_signal_sync.sv",
    "rtl/ste_lane.sv",
    "rtl/ste_lane_array.sv",
    "rtl/ste_mbist.sv",
    "rtl/ste_normalizer.sv",
    "rtl/ste_partition.sv",
    "rtl/ste_partition_control.sv",
    "rtl/ste_peak_finder.sv",
    "rtl/ste_point_cursor.sv",
    "rtl/ste_running_sum.sv",
    "rtl/ste_sample_window.sv",
    "rtl/ste_sram_kernel.sv",
    "rtl/ste_sram_map.sv",
    "rtl/ste_sram_search.sv",
    "rtl/ste_sram_sums.sv",
    "rtl/ste_tile_loader.sv",
    "rtl/ste_top.sv",
    "rtl/ste_packet_parser.sv",
    "rtl/ste_request_arbiter.sv",
    "rtl/ste_regularizer.sv",
    "rtl/ste_output_fifo.sv",
    "rtl/ste_track_store.sv",
    "rtl/ste_sram_track.sv",
    "rtl/ste_config.sv",
    "rtl/ste_iq_passthrough.sv"
  ],
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "model/ste_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "iq_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "more_resets": [
    {
      "port": "iq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ste_tb",
    "files": [
      "model/ste_model_pkg.sv",
      "tb/ste_tb_pkg.sv",
      "tb/ste_sram_fault_pkg.sv",
      "tb/ste_mbist_tb_pkg.sv",
      "tb/ste_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=reset_core",
      "+test=reset_iq",
      "+test=backpressure",
      "+test=errors",
      "+test=exact",
      "+test=grid",
      "+test=patterns",
      "+test=full",
      "+test=gated,unknown_writes",
      "+test=mbist,mbist_faults"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "ste_partition"
  ],
  "flow": {
    "config": "flow/ste_top.tcl",
    "sdc": [
      "constraints/ste_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_point_cycles",
    "claimed": null
  }
}
