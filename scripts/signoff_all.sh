#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh  Both levels to GDS, sign-off and own checks
# ---------------------------------------------------------------------------
# THREADS         threads of the flow and jobs of the top's sign-off (8)
# SIDE_JOBS       jobs of the work that runs beside it: the tile's sign-off
#                 beside the top's flow, the own checks beside the top's
#                 sign-off (3)
# Both sign-off runs write their figures to runs/signoff.csv (--record).
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
side=${SIDE_JOBS:-3}
logs=build/signoff_all
mkdir -p "$logs"
rm -f "$logs"/*.result

# Run one step, keep its log and its result. A step that fails does not
# stop the later ones, so that every miss is known.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)" | tee "$logs/$name.result"
    else
        {
            echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
            tail -n 15 "$logs/$name.log" | sed 's/^/      /'
        } | tee "$logs/$name.result"
    fi
}

# A sign-off run passes only with the verdict SIGNOFF PASS: signoff also
# ends with status 0 on SIGNOFF OPEN (open items under pending rows),
# which is not signed off.
signoff_run() {
    local log
    log=$(mktemp)
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
    rm -f "$log"
    if [ "$status" -ne 0 ]; then
        echo "signoff ended with status $status"
        return 1
    fi
    if [[ $verdict != "SIGNOFF PASS"* ]]; then
        echo "verdict: ${verdict:-none}; only SIGNOFF PASS is signed off"
        return 1
    fi
}

# The tile first: the top reads its views and its GDS.
step flow_tile  make -s flow-tile THREADS="$threads"

# The tile's sign-off beside the top's flow.
step signoff_tile  signoff_run signoff/mpt_tile.toml -j "$side" --record --out build/signoff/mpt_tile &
tile_signoff=$!
step flow_top  make -s flow-top THREADS="$threads"

# The top's check 'levels' reads the tile's own run, whose folder is empty
# until that run ends: the top's sign-off waits for it. Run 30 started
# both at once, with the flow up to date, and 'levels' failed for that.
wait "$tile_signoff"

# The own checks on the final layouts beside the top's sign-off.
step own_checks  make -s -k final-checks THREADS="$side" &
own_checks=$!
step signoff_top  signoff_run signoff/mpt_top.toml -j "$threads" --record --out build/signoff/mpt_top
wait "$own_checks"

# Every step must have left its result; a missing one counts as a failure.
passed=0
failed=0
for name in flow_tile signoff_tile flow_top own_checks signoff_top; do
    if grep -q '^PASS' "$logs/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [ -f "$logs/$name.result" ] || echo "FAIL  $name  (left no result)"
    fi
done
echo "signoff_all: $passed passed, $failed failed"
[ $failed -eq 0 ]
