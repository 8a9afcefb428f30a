# Bank clock tree

# Estimate clock wires on M5, where the trunk runs, rather than on the kit's average layer
set_wire_rc -clock -layer M5

# Take the register files off the clock while the tree is built
# The builder would give them a tree of their own and clock them well ahead of the flip-flops.
set register_file_clocks [detach_macro_clocks]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Clock each register file from a buffer beside the nearest leaf of the flip-flops' tree
attach_macro_clocks $register_file_clocks

# Split the clock nets whose flip-flops spread over more than 30 um, or sit alone on a trunk net
# At 50 um, a leaf of 16 skid flip-flops spread over 8 by 27 um stayed whole in run bank-21, and its far clock pin
# read 68.1 ps at TT against the limit of 60.
split_long_leaves 30 BUFx8_ASAP7_75t_L
