# Tile level

sched_tile_RTL = rtl/sched_pkg.sv rtl/sched_clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/sched_tile.sv
sched_tile_SDC = constraints/sched_tile_func.sdc

# At 950 MHz the repairs keep 20 ps of setup and buy period at a higher price of area, since the
# repair judged the first misses out of reach (record "950 MHz grade")
sched_tile_SET_950 := setup_margin=20 repair_effort=high repair_area_per_period=15

$(eval $(call flow_block,sched_tile))
