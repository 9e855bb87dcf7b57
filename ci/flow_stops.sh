#!/usr/bin/env bash
# Planted faults that must stop the tile's flow

set -u
cases=tests/cases
build=build/sched_tile
out=build/ci/stops
rm -rf "$out"
mkdir -p "$out"
missed=0

# Run one stage on a bad input; it must log the given words, and exit non-zero unless the rule stops on them
expect_stop() {
    local name=$1 stage=$2 input=$3 sdc=$4 words=$5 by=${6:-stage}
    local log=$out/$name.log
    FLOW_INPUT=$input FLOW_OUTPUT=$out/$name FLOW_SDC=$sdc $PNR flow/lib/$stage.tcl > "$log" 2>&1
    local status=$?
    if grep -aqE "$words" "$log" && { [ $status -ne 0 ] || [ "$by" = rule ]; }; then
        echo "flow stops: $name caught by $stage (exit $status): $(grep -aE "$words" "$log" | head -1)"
    else
        echo "flow stops: $name missed by $stage (exit $status), see $log"
        missed=1
    fi
}

# Write the bad constraints from the tile's own, beside the table of grades that they read
cp constraints/clock_grades.tcl $out/
sed -f $cases/flow_unconstrained_bad.sed "$FLOW_SDC" > $out/unconstrained.sdc
sed -f $cases/flow_nomatch_bad.sed "$FLOW_SDC" > $out/nomatch.sdc

# Copy the stage inputs, because the placement writes its list of unconstrained endpoints beside its input
cp $build/stitch.odb $out/stitch.odb

# Write the bad layouts from the tile's stages
FLOW_INPUT=$build/stitch.odb FLOW_OUTPUT=$out/supply_input.odb $PNR $cases/flow_supply_bad.tcl > $out/supply_input.log 2>&1
grep -a '^flow:' $out/supply_input.log
FLOW_INPUT=$build/resize.odb FLOW_OUTPUT=$out/overlap_input.odb $PNR $cases/flow_overlap_bad.tcl > $out/overlap_input.log 2>&1
grep -a '^flow:' $out/overlap_input.log

# An unconstrained output stops the timing-driven placement
expect_stop unconstrained place_global $out/stitch.odb $out/unconstrained.sdc 'unconstrained endpoints'

# A constraint on a missing port logs the warning on which every stage's rule stops
expect_stop nomatch place_global $out/stitch.odb $out/nomatch.sdc '^\[WARNING STA-[0-9]+\] .*not found' rule

# An unconnected supply pin stops the timing-driven placement
expect_stop supply place_global $out/supply_input.odb "$FLOW_SDC" 'supply pins are not connected'

# Two fixed cells on one spot stop detailed placement
expect_stop overlap place_detail $out/overlap_input.odb "$FLOW_SDC" 'checks failed'

exit $missed
