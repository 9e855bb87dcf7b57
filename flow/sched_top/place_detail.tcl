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

# Legalize, then improve wire length
detailed_placement
improve_placement
check_placement

save_stage
