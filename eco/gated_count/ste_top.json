{
  "top": "ste_top",
  "files": [
    "build/eco_gated_count/src/rtl/ste_pkg.sv",
    "build/eco_gated_count/src/rtl/ste_skid_buffer.sv",
    "build/eco_gated_count/src/rtl/ste_clock_gate.sv",
    "build/eco_gated_count/src/rtl/ste_reset_sync.sv",
    "build/eco_gated_count/src/rtl/ste_lane.sv",
    "build/eco_gated_count/src/rtl/ste_lane_array.sv",
    "build/eco_gated_count/src/rtl/ste_normalizer.sv",
    "build/eco_gated_count/src/rtl/ste_partition.sv",
    "build/eco_gated_count/src/rtl/ste_partition_control.sv",
    "build/eco_gated_count/src/rtl/ste_peak_finder.sv",
    "build/eco_gated_count/src/rtl/ste_point_cursor.sv",
    "build/eco_gated_count/src/rtl/ste_running_sum.sv",
    "build/eco_gated_count/src/rtl/ste_sample_window.sv",
    "build/eco_gated_count/src/rtl/ste_sram_kernel.sv",
    "build/eco_gated_count/src/rtl/ste_sram_map.sv",
    "build/eco_gated_count/src/rtl/ste_sram_search.sv",
    "build/eco_gated_count/src/rtl/ste_sram_sums.sv",
    "build/eco_gated_count/src/rtl/ste_tile_loader.sv",
    "build/eco_gated_count/src/rtl/ste_top.sv",
    "build/eco_gated_count/src/rtl/ste_packet_parser.sv",
    "build/eco_gated_count/src/rtl/ste_request_arbiter.sv",
    "build/eco_gated_count/src/rtl/ste_regularizer.sv",
    "build/eco_gated_count/src/rtl/ste_output_fifo.sv",
    "build/eco_gated_count/src/rtl/ste_track_store.sv",
    "build/eco_gated_count/src/rtl/ste_sram_track.sv",
    "build/eco_gated_count/src/rtl/ste_config.sv",
    "build/eco_gated_count/src/rtl/ste_iq_passthrough.sv"
  ],
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "build/eco_gated_count/src/doc/specification.rst",
  "model": "build/eco_gated_count/src/model/ste_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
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
      "build/eco_gated_count/src/model/ste_model_pkg.sv",
      "build/eco_gated_count/src/tb/ste_tb_pkg.sv",
      "build/eco_gated_count/src/tb/ste_tb.sv"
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
      "+test=gated"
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
