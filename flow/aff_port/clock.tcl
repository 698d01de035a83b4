# Port clock tree

# Estimate clock wires on the trunk layer
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree from clk through the root gate. The tree builder counts the
# bank gate and the bank's clock buffer as levels of each SRAM branch, so the
# SRAM clock pins land in the window of the flops without a separate tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 30
