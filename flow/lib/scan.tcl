# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
read_stage

# Replace each flop by its scan twin on the same nets, since the twin has more pins and swapMaster refuses it
set database [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub $scan_flop_pattern [$master getName] $scan_twin_name twin]} {
        continue
    }
    set name [$inst getName]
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
    incr swapped
}
puts "flow: $swapped flops swapped for scan flops"

# Join the new cells to the supplies
global_connect

save_stage
