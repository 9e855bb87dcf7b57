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
set tree_options [list -clk_nets $root_name -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40]

# Clock the registers of the dispatch and completion inputs ahead of the others
# Each input's least delay counts from the reference register's early clock and is captured at its
# own register's late clock. The derates set those about 50 ps apart at FF even at one register,
# with no credit for the tree that the two share, so the inputs need that much hold delay. Built
# ahead by input_register_lead, their registers need as much less. The lead is bounded by the
# 30 ps within which the port registers must lie from their mean.
if {$input_register_lead > 0} {
    set input_clock_pins {}
    foreach pin [get_fanout -from [get_ports $input_register_ports] -endpoints_only] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
        if {$clock_pin ne ""} {
            dict set input_clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    set_clock_latency -$input_register_lead [dict values $input_clock_pins]
    puts "flow: [dict size $input_clock_pins] input registers clocked $input_register_lead ps ahead"
    if {$input_register_small_cells} {
        set tree_options [lreplace $tree_options 5 5 [concat {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L} $clock_cells]]
    }
    build_clock_tree_with_pin_latency $clock_max_skew {*}$tree_options
} else {
    clock_tree_synthesis -max_skew $clock_max_skew {*}$tree_options
}
