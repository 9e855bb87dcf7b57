# Top scan chain stitching

source [file join [file dirname [info script]] .. lib common.tcl]
read_stage

# Collect the top's own scan flops with their places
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
puts "flow: $count scan flops in $scan_chains chains from chain $scan_first_chain"

# Split the flops into vertical strips of equal count, one strip a chain
set flops [lsort -integer -index 1 $flops]
set share [expr {int(ceil(double($count) / $scan_chains))}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_file [open $::env(FLOW_OUTPUT).chains w]
for {set strip 0} {$strip < $scan_chains} {incr strip} {
    set chain [expr {$scan_first_chain + $strip}]
    set members [lrange $flops [expr {$strip * $share}] [expr {($strip + 1) * $share - 1}]]

    # Order the strip as a snake over bands one row high, from north to south
    set bands {}
    foreach flop $members {
        dict lappend bands [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set order {}
    set forward 1
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }

    # Move the reset synchronizer's flops to the head of their chain, so that no chain ends on one
    set head {}
    set rest {}
    foreach flop $order {
        if {[string match $reset_sync_pattern [[lindex $flop 0] getName]]} {
            lappend head $flop
        } else {
            lappend rest $flop
        }
    }
    set order [concat $head $rest]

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
