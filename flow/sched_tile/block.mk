# Tile level

sched_tile_RTL = rtl/sched_pkg.sv rtl/sched_clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/sched_tile.sv
sched_tile_SDC = constraints/sched_tile_func.sdc

$(eval $(call flow_block,sched_tile))
