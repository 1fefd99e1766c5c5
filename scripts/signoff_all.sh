#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh  Both levels to GDS, sign-off and own checks
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff_all
mkdir -p "$logs"
passed=0
failed=0

# Run one step, keep its log, and count it. A step that fails does not
# stop the later ones, so that every miss is known.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# Implementation
step flow_tile   make -s flow-tile THREADS="$threads"
step flow_top    make -s flow-top THREADS="$threads"

# Sign-off of each level
step signoff_tile  signoff run signoff/mpt_tile.toml -j "$threads" --out build/signoff/mpt_tile
step signoff_top   signoff run signoff/mpt_top.toml -j "$threads" --out build/signoff/mpt_top

# Own checks on the final layouts
step own_checks  make -s final-checks THREADS="$threads"

echo "signoff_all: $passed passed, $failed failed"
[ $failed -eq 0 ]
