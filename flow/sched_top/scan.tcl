# Top scan flop swap

source [file join [file dirname [info script]] .. lib common.tcl]
read_stage

# Replace each flop by its scan twin on the same nets, keeping its floorplan region
# A new instance joins no group, so the twin is added to the group of the flop that it replaces.
set database [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub $scan_flop_pattern [$master getName] $scan_twin_name twin]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$database findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
        incr kept
    }
    incr swapped
}
puts "flow: $swapped flops swapped for scan flops, $kept of them kept in their regions"

# Join the new cells to the supplies
global_connect

save_stage
