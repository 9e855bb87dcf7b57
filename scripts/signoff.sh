#!/bin/sh
# Sign-off from a clean checkout

cores=${SIGNOFF_CORES:-6}
grade=${SIGNOFF_NAME:-}
logs=${SIGNOFF_LOG_DIR:-build/logs}
mkdir -p "$logs"
failed=0
start=$(date +%s)

minutes() {
    echo $(( ($(date +%s) - start) / 60 ))
}

# Build the tile to GDS and its views
echo "signoff: make sched_tile-gds sched_tile-abstract"
make sched_tile-gds sched_tile-abstract || { echo "signoff: failed: the tile's layout"; failed=$((failed + 1)); }

# Run the tile's sign-off beside the top's layout, which needs only the tile's views
echo "signoff: the tile's sign-off run beside the top's layout"
signoff run signoff/sched_tile$grade.toml -j "$cores" --record > "$logs/signoff_sched_tile$grade.log" 2>&1 &
tile_run=$!
make sched_top-gds sched_top-abstract || { echo "signoff: failed: the top's layout"; failed=$((failed + 1)); }
echo "signoff: the top's layout done after $(minutes) min"
wait $tile_run || { echo "signoff: failed: the tile's sign-off run"; failed=$((failed + 1)); }
tail -1 "$logs/signoff_sched_tile$grade.log"
echo "signoff: the tile's sign-off run done after $(minutes) min"

# Run the top's sign-off, then the project's own checks
echo "signoff: signoff run signoff/sched_top$grade.toml -j $cores --record"
signoff run signoff/sched_top$grade.toml -j "$cores" --record > "$logs/signoff_sched_top$grade.log" 2>&1 \
    || { echo "signoff: failed: the top's sign-off run"; failed=$((failed + 1)); }
tail -1 "$logs/signoff_sched_top$grade.log"
echo "signoff: done after $(minutes) min"
for check in $SIGNOFF_CHECKS; do
    echo "signoff: make $check"
    make "$check" || { echo "signoff: failed: make $check"; failed=$((failed + 1)); }
    echo "signoff: done after $(minutes) min"
done

echo "signoff: $failed steps failed in $(minutes) min"
test $failed -eq 0
