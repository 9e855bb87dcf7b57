# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
read_stage

# Collect the scan flops with their places
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
puts "flow: $count scan flops in $scan_chains chains"

# Split the flops into vertical strips of equal count, one strip a chain
set flops [lsort -integer -index 1 $flops]
set share [expr {int(ceil(double($count) / $scan_chains))}]
set chain_file [open $::env(FLOW_OUTPUT).chains w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]

    # Order the strip as a snake over bands one row high, from north to south
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set bands {}
    foreach flop $strip {
        dict lappend bands [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set order {}
    set forward 1
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
        set members [lsort -integer -index 1 [dict get $bands $band]]
        if {!$forward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set forward [expr {!$forward}]
    }

    # Connect the chain from its scan input port through every flop to its output port
    set previous [[$block findBTerm "$scan_input\[$chain\]"] getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $previous
        }
        puts $chain_file "$chain [$inst getName]"
    }

    # Take the tie cell off the scan output and drive the port from the last flop
    set port [$block findBTerm "$scan_output\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [$tied getITerms]
        if {[llength $loads] == 1 && [[lindex $loads 0] isOutputSignal]} {
            odb::dbInst_destroy [[lindex $loads 0] getInst]
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous
    puts "flow: chain $chain has [llength $order] flops"
}
close $chain_file

save_stage
