# Tile level

sched_tile_RTL = rtl/sched_pkg.sv rtl/sched_clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/sched_tile.sv
sched_tile_SDC = constraints/sched_tile_func.sdc

# The 950 MHz netlist is 7 um2 larger, which would add a row to each tile and take the top's die over
# its 80,000 um2, so the grade keeps the 850 MHz tile's 301 rows (52.0% at the floorplan)
sched_tile_SET_950 := core_rows=301

$(eval $(call flow_block,sched_tile))
