#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of a placed level
# ---------------------------------------------------------------------------

# Usage: scripts/scan_shift.sh --level tile|top [--database ODB] [--report FILE]
#                              [--out DIR] [--seed N] [--fault]
set -uo pipefail
cd "$(dirname "$0")/.."

level=
database=
report=
out=
seed=1
fault=
while [ $# -gt 0 ]; do
    case $1 in
        --level)    level=$2; shift ;;
        --database) database=$2; shift ;;
        --report)   report=$2; shift ;;
        --out)      out=$2; shift ;;
        --seed)     seed=$2; shift ;;
        --fault)    fault=3 ;;
        *)          echo "usage: $0 --level tile|top [--database ODB] [--report FILE] [--out DIR] [--seed N] [--fault]" >&2
                    exit 2 ;;
    esac
    shift
done

fail() {
    echo "$1"
    echo "SCAN_SHIFT FAIL"
    exit 1
}

case $level in
    tile|top) ;;
    *) fail "no level given (tile or top)" ;;
esac
database=${database:-build/flow/$level/3_place.odb}
report=${report:-$(dirname "$database")/reports/scan_chains.txt}
out=${out:-build/scan_shift/$level}
[ -n "$fault" ] && out=$out/fault
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

for file in "$database" "$report" tests/cases/scan_shift/scan_shift_tb.v \
        "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
    [ -f "$file" ] || fail "missing file: $file"
done
rm -rf "$out"/{cells,*.v,*.vh,*.vvp,*.log,*.txt}
mkdir -p "$out"
start=$(date +%s)

# ---------------------------------------------------------------------------
# Netlist and chain map
# ---------------------------------------------------------------------------

if ! SCAN_DATABASE=$database SCAN_OUT=$out SCAN_FAULT=$fault SCAN_FLOW_SCRIPTS=flow/scripts \
        openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift.tcl > "$out/openroad.log" 2>&1; then
    grep -E '^(Chain |\[ERROR|Error)' "$out/openroad.log"
    fail "OpenROAD or the chain trace failed on $database (log in $out/openroad.log)"
fi
grep -E '^(Fault|Chains):' "$out/openroad.log"
if grep -q '^\[ERROR' "$out/openroad.log"; then
    grep '^\[ERROR' "$out/openroad.log"
    fail "OpenROAD reported errors"
fi

# Traced lengths against the flow's report. Chains that the report leaves
# out must run through macros alone.
if ! awk '
    FNR == NR { if ($1 == "chain") flow[$2] = $4; next }
    FNR == 1  { next }
    {
        traced[$1] = 1
        if ($1 in flow) {
            if ($3 != flow[$1]) { printf "chain %d: %d flops traced, %d in the report\n", $1, $3, flow[$1]; bad = 1 }
        } else if ($3 != 0) {
            printf "chain %d: %d flops traced, not in the report\n", $1, $3; bad = 1
        }
    }
    END {
        for (chain in flow)
            if (!(chain in traced)) { printf "chain %d: in the report, not traced\n", chain; bad = 1 }
        exit bad
    }' "$report" "$out/chains.txt"; then
    fail "chain lengths differ from $report"
fi

# Chain k of u_tile_t is chain 8t + k of the top.
if ! awk '
    FNR > 1 && $4 > 0 {
        split($6, part, /[_\/\[\]]/)
        if (part[1] != "u" || part[2] != "tile" || $1 != 8 * part[3] + part[6]) {
            printf "chain %d: runs through %s\n", $1, $6; bad = 1
        }
    }
    END { exit bad }' "$out/chains.txt"; then
    fail "chains wired to the wrong tile pins"
fi

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

# Every cell is simulated with the RVT model of its name.
sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$out/netlist.v" > "$out/netlist_rvt.v"

# The kit's flops switch with no delay, so a flop behind a clock gate can
# take the new value of the flop ahead of it, by event order alone. QN is
# given 50 ps to avoid that.
mkdir -p "$out/cells"
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' \
    "$cells"/asap7sc7p5t_SEQ_RVT_*.v > "$out/cells/seq_rvt.v"
if ! grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$out/cells/seq_rvt.v"; then
    fail "the flop models were not patched"
fi

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

if ! iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
        tests/cases/scan_shift/scan_shift_tb.v "$out/netlist_rvt.v" "$out/macros.v" \
        "$out/cells/seq_rvt.v" "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v \
        > "$out/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/build.log"
    fail "Icarus did not build the $level netlist"
fi

# The kit's models give one 'sorry' a conditional path, and nothing else
# is expected.
if grep -v 'sorry: ifnone' "$out/build.log"; then
    fail "Icarus warned on the $level netlist"
fi
built=$(date +%s)

vvp -n "$out/scan_shift.vvp" +seed="$seed" > "$out/run.log" 2>&1
grep -v -E '^(VCD|.*\$finish called|SCAN_SHIFT)' "$out/run.log"
echo "Runtime: $((built - start)) s to build, $(($(date +%s) - built)) s to simulate"
grep -q '^SCAN_SHIFT PASS' "$out/run.log" && grep -q '^chain ' "$out/run.log" && { echo "SCAN_SHIFT PASS"; exit 0; }
grep -q '^SCAN_SHIFT' "$out/run.log" || fail "the simulation ended without a result"
failing=$(awk '/^chain .*FAIL$/ { printf "%s%d", sep, $2; sep = ", " }' "$out/run.log")
fail "failing chains: ${failing:-none named}"
