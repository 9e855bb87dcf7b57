# Tile with one supply pin left unconnected

read_db $::env(FLOW_INPUT)

# Disconnect the power pin of the first cell that is not a tap
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
            $iterm disconnect
            puts "flow: disconnected [$inst getName]/[[$iterm getMTerm] getName]"
            break
        }
    }
    break
}

write_db $::env(FLOW_OUTPUT)
