# Tile with two cells fixed on one spot

read_db $::env(FLOW_INPUT)

# Move the second cell that is not a tap onto the first, and fix both there
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
    if {[llength $cells] == 2} {
        break
    }
}
lassign $cells first second
lassign [$first getLocation] x y
$second setLocation $x $y
$first setPlacementStatus FIRM
$second setPlacementStatus FIRM
puts "flow: fixed [$second getName] on [$first getName] at $x $y"

write_db $::env(FLOW_OUTPUT)
