# Timing and area after placement

source [file join [file dirname [info script]] common.tcl]
read_stage
estimate_parasitics -placement

# Gaps in the constraints
check_setup -verbose
check_design

# Slack
puts "flow: setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts "flow: hold wns [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -min]] ps"

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1

# Paths of the block's own interest
block_step report

# Limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Area
set square_micron [expr {double([[ord::get_db] getDbuPerMicron]) ** 2}]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $square_micron}]
set cell_area 0.0
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square_micron}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "flow: core %.1f um2, cells %.1f um2 (%.1f%%), taps %.1f um2" \
    $core_area $cell_area [expr {100 * $cell_area / $core_area}] $tap_area]
