# Top layout picture

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

# Draw the tiles and the pins without any metal, which the straps of M7 to M9 would cover, and
# shade the placement density, since single cells are too small to see at this scale
set options [list -display_option {Misc/Regions false} -display_option [list "Heat Maps/Placement Density" true]]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -resolution $::env(FLOW_RESOLUTION) {*}$options $::env(FLOW_OUTPUT)
