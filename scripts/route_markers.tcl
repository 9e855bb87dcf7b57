# Router markers against what lies under them

foreach lef $::env(MARKERS_LEFS) {
    read_lef $lef
}
read_def $::env(MARKERS_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set output $::env(MARKERS_OUTPUT)
file mkdir $output

# Write the power vias, one line a cut layer and place
set file [open [file join $output power_vias.csv] w]
puts $file "net,layer,x,y,width,height"
set vias 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layer [[$via getBottomLayer] getName]
            puts $file [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$net getName] $layer \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
            incr vias
        }
    }
}
close $file
puts "markers: $vias power vias written"

# Write every placed standard cell with its pin count
set file [open [file join $output cells.csv] w]
puts $file "name,master,x0,y0,x1,y1,pins,fixed"
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    set box [$inst getBBox]
    puts $file [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%d,%d" [$inst getName] [$master getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $pins \
        [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]]
    incr cells
}
close $file
puts "markers: $cells cells written"

# Write the tiles' outlines and the block's pins
set file [open [file join $output outlines.csv] w]
puts $file "kind,name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file [format "tile,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        puts $file [format "port,%s,%.3f,%.3f,%.3f,%.3f" [$port getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set die [$block getDieArea]
puts $file [format "die,die,%.3f,%.3f,%.3f,%.3f" 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $file
