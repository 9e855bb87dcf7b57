# Top settings

# Rows and taps
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set core_margin 1.08
set core_utilization 0.52

# Outline
# Channels between the halves and between the rows, and the least height of the south strip, which
# holds the issue flops. The channel between the rows holds only the lanes of the south row, the
# reset synchronizer and the wires that cross it, so 9 um (34 rows, 9.18 um) serves, and the south
# strip holds its flops at 21 rows. The die is then 373.9 x 213.6 um, 1.75:1.
set middle_channel 12.0
set row_channel 9.0
set south_strip 5.67

# Routing layers, M7 being the top's own top layer and M8 and M9 power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan, the top's own chains being 16 to 19 of the block's 20
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$}
set scan_twin_name {SDFHx\1_ASAP7_75t_\2}
set scan_chains 4
set scan_first_chain 16
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set reset_sync_pattern {u_reset_sync.*}

# Placement
# At 0.55 the placer packed the north strip's middle and left its ends empty, and detailed routing
# stopped with 4,276 violations there. At 0.45 it still left 2,007 violations in the north strip,
# where the write lanes sit, so the strip's cells are spread at 0.40.
set place_density 0.40
set max_fanout 24

# Planned trees of the dispatch broadcast (0 leaves them to placement and repair)
# A stage length of 55 um is about where the wire's delay behind a BUFx4 equals the cell's own.
set broadcast_plan 0
set broadcast_stage_um 55
set broadcast_fanout 24
set broadcast_cell BUFx4_ASAP7_75t_R
set broadcast_root_cell BUFx6f_ASAP7_75t_R
set broadcast_leaf_cell BUFx2_ASAP7_75t_R
set broadcast_op_width 80
set broadcast_word_width 72

# Clock tree, estimated on M5 where its trunk runs. The tree balances the top's flops to the tiles'
# clock pins plus their own insertion, which the tiles' views give as clock tree paths; 40 ps of
# the block's 100 ps leaves room for the tiles' own spread and for routing.
set clock_wire_layer M5
set clock_max_skew 40
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_halves {west {4 5 6 7} east {0 1 2 3}}
set clock_half_cell BUFx12f_ASAP7_75t_L
# Registers of the dispatch and completion inputs clocked ahead of the rest, in ps (0 for none)
set input_register_lead 0
set input_register_ports {disp_valid* disp_op* cpl_valid* cpl_tag*}
# Give the tree the small buffers too for the lead, which the tree builder asks for small steps
set input_register_small_cells 0

# Repair after the tree
set setup_margin 0
# Pad only the ends that miss hold, at 5 ps beyond the uncertainty. Padding every end that met it
# narrowly cost 5,622 cells in release 1.1 (record Top buffers), and flat timing of run T2 kept
# +4.6 ps of hold across the boundary at FF, since hold inside a level reads a little worse there.
set hold_unpadded 1
set hold_margin 5

# Buffers and repeaters of the clamped scan outputs at detailed placement (0 leaves them to the ECO stage)
set early_scan_out_buffers 0

# Repair of the ends that still miss setup or hold on the routed wires, in the ECO stage (0 for none)
set eco_timing_repair 0
set eco_setup_margin 0
set eco_hold_margin 0

# Recovery at global route (0 passes the global route on unchanged)
set recovery 1
# Buffers are removed and cells downsized only where the slack through them stays above these
# margins at both corners, with the scan enable free. From the
# global route to the final layout of run T2 (record Top buffers), the endpoints within 200 ps of
# setup lost up to 71.9 ps (the write masks of tile 4) and those within 50 ps of hold up to 23.9 ps
# (the issue outputs), so a path left at the margins still meets after routing.
set recover_setup_margin 75
set recover_hold_margin 25
# Only nets whose cells lie within this half perimeter are merged or driven by a smaller cell. With
# no bound, the global route passed 4,778 fewer cells, but 91 merged or weakened nets broke a slew or
# load limit on the routed wires, and the ECO's repeaters on them missed setup by 96.4 ps. Each of
# those nets spans 94.9 um or more.
set recover_reach 80
set recover_batch_size 2000
set recover_batches 30
set recover_rounds 12

# Routing
# Keep a quarter of M2 and M3 for pin access, but only a tenth of the upper layers, since the top's
# long wires run in the north strip. The global route of the chosen floorplan passes that share in
# thin spots of the strip, with no gcell edge short of its free tracks, which detailed routing
# settles, so it goes on with congestion.
set route_adjustment {M2-M3 0.25 M4-M7 0.10}
set route_allow_congestion 1
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Hardened tile
set tile_master sched_tile

# Parts of the top's logic, by instance name
# The completion register sits in the channel between the halves, not in the south strip beside
# its pins: it drives all eight tiles' completion pins, which face the inner channels, and the
# scoreboard in the north strip, so from the middle its fan-out wires are shortest. In the south
# strip it missed setup by 65 ps on the write ports and far buses after the tree. The copies of each
# half's buses that the other half's tiles read sit in that half's inner channel, beside their far pins,
# with a copy of the completion register for the half's own tiles.
#
# The write lanes of each tile are held in the north strip above the tile's column, so that the
# dispatch stage's wires to the die's ends end at the lanes' flops and each lane's late matches
# stay within its column.
set floorplan_groups {
    lane {^lane\\?\[[0-7]\\?\]\.u_lane\.}
    north {^u_(dispatch|scoreboard|steer|config|credits)\.}
    south {^u_issue_out\.}
    middle {^u_broadcast\.(copy|completion)_}
    far {^u_broadcast\.(far_copy|half_completion)_}
    reset {^u_reset_sync\.}
}
set clamp_master AND2x2_ASAP7_75t_R

# Resistance of the power-only layers, which the platform leaves at none
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
