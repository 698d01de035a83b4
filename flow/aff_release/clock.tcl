# Release clock tree

# Estimate clock wires on the trunk layer
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree from the clock pin at the north-edge centre
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -max_skew 30
