# Top clock tree

# Build one tree from the clock mux with the kit's own choice of cells
# A list of buffers alone, as in the tile, gave a tree of 18 levels and 580 ps of mean insertion on
# the top's spread; the kit's choice gave 13 levels and 410 ps, with the tiles' insertion matched.
clock_tree_synthesis -max_skew $clock_max_skew
