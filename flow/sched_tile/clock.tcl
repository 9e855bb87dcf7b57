# Tile clock tree

# Build one tree from the clock pin with a bounded skew, since the top balances its flops to the tile's mean insertion
build_clock_tree $clock_max_skew -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
