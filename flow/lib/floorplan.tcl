# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_verilog $::env(FLOW_INPUT)
link_design $::env(FLOW_DESIGN)
read_constraints

# Sum the cell area, counting each flop at the size of its scan twin
set database [ord::get_db]
set micron [$database getDbuPerMicron]
set square_micron [expr {double($micron) * $micron}]
set cell_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square_micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[regsub $scan_flop_pattern [$master getName] $scan_twin_name twin]} {
        set scan_master [$database findMaster $twin]
        set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $square_micron}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
puts [format "flow: cell area %.1f um2, %.1f um2 more with scan flops" $cell_area $scan_growth]

# Size a square core for the target utilization, side = sqrt(area / utilization), rounded up to whole rows
foreach library [$database getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]
set side [expr {sqrt(($cell_area + $scan_growth) / $core_utilization)}]
set rows [expr {int(ceil($side / $row_height))}]

# Keep a given core instead, so that a grade whose netlist differs keeps the floorplan of the default
if {$core_rows > 0} {
    puts [format "flow: core of %d rows kept, where the utilization asks for %d" $core_rows $rows]
    set rows $core_rows
}
set sites [expr {int(round($rows * $row_height / $site_width))}]
puts [format "flow: core %.3f um square, %d rows of %d sites" [expr {$rows * $row_height}] $rows $sites]
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $site_name
source [file join $platform openRoad make_tracks.tcl]
align_routing_tracks

# Place the pins and taps
block_step floorplan
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage
