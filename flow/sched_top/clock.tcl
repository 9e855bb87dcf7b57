# Top clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Find the core clock net, behind the scan clock mux
set root_net [[[$block findInst u_tile_0] findITerm clk] getNet]
set root_name [$root_net getName]
puts "flow: core clock net $root_name"

# Drive each half's four tiles from one buffer at the middle of their clock pins
# The tiles of a half then share their clock path down to this buffer, and only their own trees
# and the last wires differ, which the wakeup loop's 50 ps allows with clock derates. A tree that
# reached them by separate branches clocked tiles 5 and 7 about 130 ps before tiles 4 and 6.
set half_roots {}
dict for {half tiles} $clock_halves {
    set pins {}
    set x 0.0
    set y 0.0
    foreach tile $tiles {
        lassign [pin_center [[$block findInst u_tile_$tile] findITerm clk]] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $tiles]}]
        set y [expr {$y + $pin_y / [llength $tiles]}]
        lappend pins u_tile_$tile/clk
    }
    set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $clock_half_cell \
        -location [list $x $y] -buffer_name clock_$half -net_name clock_$half]
    lappend half_roots [get_name $buffer]
    puts [format "flow: %s half clock buffer %s at %.1f %.1f um for tiles %s" $half [get_name $buffer] $x $y $tiles]
}
detailed_placement
set_dont_touch [get_cells $half_roots]

# Build the tree of the top's own registers and the two half buffers
# The tree balances the half buffers by the tiles' insertion, which their views give. The kit's own
# choice of cells gave 10 levels and a mean of 617 ps at the top's registers, with the tiles' registers
# up to 60 ps later; strong buffers and clusters of 24 gave 478 ps, with the tiles' registers within
# the top's own spread.
clock_tree_synthesis -clk_nets $root_name -max_skew $clock_max_skew -root_buf $clock_root_cell \
    -buf_list $clock_cells -sink_clustering_size 24 -sink_clustering_max_diameter 40
