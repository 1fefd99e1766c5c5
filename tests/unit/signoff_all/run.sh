#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh  scripts/signoff_all.sh against stub signoff and make commands
# ---------------------------------------------------------------------------
# The script must count the top's sign-off as passed only on SIGNOFF PASS
# (signoff ends with status 0 on SIGNOFF OPEN), and start it only once the
# tile's sign-off has ended. The stubs are in tests/cases/signoff_stub.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/units_script/signoff_all
stubs=$root/tests/cases/signoff_stub

run_case() {
    local verdict=$1
    local dir=$work/$verdict
    rm -rf "$dir"
    mkdir -p "$dir/repo/scripts" "$dir/state"
    cp "$root/scripts/signoff_all.sh" "$dir/repo/scripts/"
    (cd "$dir/repo" && PATH=$stubs:$PATH STUB_STATE=$dir/state STUB_TOP_VERDICT=$verdict \
        bash scripts/signoff_all.sh) > "$dir/output.txt" 2>&1
    local status=$?
    sed "s/^/  $verdict: /" "$dir/output.txt"
    return $status
}

failed=0
if run_case PASS && grep -q '^PASS  signoff_top' "$work/PASS/output.txt"; then
    echo "verdict PASS: the script passes, as it should"
else
    echo "verdict PASS: the script did not pass"
    failed=1
fi
if ! run_case OPEN && grep -q '^FAIL  signoff_top' "$work/OPEN/output.txt"; then
    echo "verdict OPEN: the script fails, as it should"
else
    echo "verdict OPEN: the script did not fail on the top's sign-off"
    failed=1
fi
if [ $failed -eq 0 ]; then
    echo PASS
else
    echo FAIL
    exit 1
fi
