# Port clock tree

# Estimate clock wires on the trunk layer
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree from clk through the root gate. The tree builder counts the
# bank gate and the bank's clock buffer as levels of each SRAM branch, so the
# SRAM clock pins land in the window of the flops without a separate tree.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -max_skew 30
