# Netlist of a stitched layout

read_db $::env(SCAN_DB)

# Leave out the cells without signal pins (taps, fill, decaps)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "scan: [llength $physical] cell types without signal pins left out"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
