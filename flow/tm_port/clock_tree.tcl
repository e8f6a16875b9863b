# ----------------------------------------------------------------------------
# clock_tree.tcl : tm_port clock tree from the clk_core pin
# ----------------------------------------------------------------------------

# One tree of BUFx12 in the flip-flops' threshold voltage, balanced in levels,
# with the two SRAMs as ordinary sinks
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

set_propagated_clock [all_clocks]
