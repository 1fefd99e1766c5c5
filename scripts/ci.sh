#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh  Continuous-integration steps and their summary
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes only with an open or partial verdict and no failure
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Model and cases
step model_selftest    python3 model/selftest.py
step cases_regenerate  make -s model-test

# Unit tests
step unit_tests        make -s unit-test
step reset_x           make -s reset-x

# Sources against sign-off
step signoff_top_bench   verdict "$logs/top_bench.txt"  signoff run signoff/mpt_top.toml -j 8 --only lock,design,bench --out build/signoff/ci_top_bench
step signoff_tile_bench  verdict "$logs/tile_bench.txt" signoff run signoff/mpt_tile.toml -j 8 --only lock,design,bench --out build/signoff/ci_tile_bench
step signoff_top_mutants verdict "$logs/top_mutants.txt" signoff run signoff/mpt_top.toml -j 8 --only mutants --out build/signoff/ci_top_mutants
step signoff_top_coverage  verdict "$logs/top_coverage.txt"  signoff run signoff/mpt_top.toml -j 8 --only coverage --out build/signoff/ci_top_coverage
step signoff_tile_coverage verdict "$logs/tile_coverage.txt" signoff run signoff/mpt_tile.toml -j 8 --only coverage --out build/signoff/ci_tile_coverage

# Tile flow through global placement, with the floorplan check on good and bad settings
step flow_tile_gplace  make -s flow-ci
step scan_shift_tile   bash scripts/scan_shift.sh --level tile --database build/flow/tile/3_gplace.odb
step scan_shift_fault  bash -c '! bash scripts/scan_shift.sh --level tile --database build/flow/tile/3_gplace.odb --fault'
step early_tile        verdict "$logs/early_tile.txt" signoff run signoff/mpt_tile.toml -j 8 --early build/flow/tile/3_gplace.odb --out build/signoff/ci_early_tile

# Top synthesis with the tile's views, then the top's constraints
step tile_views        make -s tile-abstract
step top_synth         make -s top-synth
step cell_shares       make -s check-cells
step early_top         verdict "$logs/early_top.txt"  signoff run signoff/mpt_top.toml -j 8 --early build/flow/top/1_synth.v --out build/signoff/ci_early_top

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
