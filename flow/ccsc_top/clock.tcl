# ============================================================================
# clock.tcl
# Top clock trees: clk trunk along the band, aclk in the south-west
# ============================================================================

# Not yet run at the top. clk enters on the west edge level with the band;
# the tree runs along the band to the five partition clock pins and the
# top's own registers. aclk enters on the south edge and clocks the AXI
# manager alone.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
repair_clock_nets
