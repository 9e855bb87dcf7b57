# Top detailed placement

source [file join [file dirname [info script]] .. lib common.tcl]
read_stage

# Drop the floorplan's regions, which have guided global placement
# Legalization keeps a region's cells inside it and every other cell outside all regions, so the
# repairs' buffers, which join no group, would be pushed out of the strips and channels.
set block [ord::get_db_block]
set groups [$block getGroups]
foreach group $groups {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "flow: [llength $groups] placement groups dropped after global placement"

# Buffer the clamped scan outputs to their pins ahead of the clock tree, where the settings ask for it
# Left bare until the ECO stage, their 400 um wires are the worst ends of the tree's setup repair, and
# at 950 MHz that repair was taken back whole on them.
if {$early_scan_out_buffers} {
    set port_buffer_scope {scan_out*}
    source [file join $block_dir port_buffers.tcl]
}

# Legalize, then improve wire length
detailed_placement
improve_placement
check_placement

save_stage
