# Erdre-STE top settings, by stage of the flow

set design ste_top

set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# synthesis
# The partitions are hardened apart and placed as blocks.
set black_boxes {ste_partition}
