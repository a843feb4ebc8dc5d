{
  "top": "ste_partition",
  "files": [
    "rtl/ste_pkg.sv",
    "rtl/ste_skid_buffer.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste_reset_sync.sv",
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
    "rtl/ste_tile_loader.sv"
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
    }
  ],
  "bench": {
    "top": "ste_partition_tb",
    "files": [
      "model/ste_model_pkg.sv",
      "tb/ste_tb_pkg.sv",
      "tb/ste_sram_fault_pkg.sv",
      "tb/ste_mbist_tb_pkg.sv",
      "tb/ste_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+seed=1",
      "+seed=2",
      "+test=virus",
      "+test=patterns",
      "+test=grid",
      "+test=reset",
      "+test=errors",
      "+test=centers",
      "+test=mbist",
      "+test=mbist_faults"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/ste_partition.tcl",
    "sdc": [
      "constraints/ste_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  }
}
