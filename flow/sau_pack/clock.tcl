# Pack clock tree

# Estimate clock wires on M5, where the trunk runs, rather than on the kit's average layer
set_wire_rc -clock -layer M5

# Build the tree from the clk pin on the south edge, with clusters of flip-flops under leaf buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
