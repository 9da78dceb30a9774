# ============================================================================
# clock.tcl
# Partition clock tree
# ============================================================================

# The clock enters at the middle of the port edge. The tree is built of
# LVT buffers on M4-M6, its wires priced at M5, and balances the registers
# with the tag and data SRAMs.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 30
set_propagated_clock [all_clocks]
repair_clock_nets
check_macro_clocks clk slow 30
