#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# flat_timing.sh  Flat timing and clock tree at every corner
# ---------------------------------------------------------------------------

# Usage: scripts/flat_timing.sh [--top-netlist V] [--tile-netlist V] [--top-spef F]
#            [--tile-spef F] [--mode NAME=SDC]... [--corners "slow fast typical"]
#            [--tiles N] [--out DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=build/flow/top/6_final.v
tile_netlist=build/flow/tile/6_final.v
top_spef=build/flow/top/6_final.spef
tile_spef=build/flow/tile/6_final.spef
modes=()
corners="slow fast typical"
tiles=8
out=build/flat_timing
usage="usage: $0 [--top-netlist V] [--tile-netlist V] [--top-spef F] [--tile-spef F] [--mode NAME=SDC]... [--corners LIST] [--tiles N] [--out DIR]"
while [ $# -gt 0 ]; do
    case $1 in
        --top-netlist)  top_netlist=$2; shift ;;
        --tile-netlist) tile_netlist=$2; shift ;;
        --top-spef)     top_spef=$2; shift ;;
        --tile-spef)    tile_spef=$2; shift ;;
        --mode)         modes+=("$2"); shift ;;
        --corners)      corners=$2; shift ;;
        --tiles)        tiles=$2; shift ;;
        --out)          out=$2; shift ;;
        *)              echo "$usage" >&2; exit 2 ;;
    esac
    shift
done
[ ${#modes[@]} -eq 0 ] && modes=(func=constraints/mpt_top.func.sdc shift=constraints/mpt_top.shift.sdc)

fail() {
    echo "$1"
    echo "FLAT_TIMING FAIL"
    exit 1
}

# ---------------------------------------------------------------------------
# Inputs and libraries
# ---------------------------------------------------------------------------

command -v sta > /dev/null || fail "sta is not on the PATH"
for file in "$top_netlist" "$tile_netlist" "$top_spef" "$tile_spef" "${modes[@]#*=}"; do
    [ -s "$file" ] || fail "missing or empty file: $file"
done

# The flow's own settings give the library lists, so that this check reads
# exactly what the flow reads, less the tile's Liberty view.
setting() {
    make -s --no-print-directory -f flow/stage.mk LEVEL="$1" MPT_ROOT="$PWD" FLOW_ROOT="$PWD/flow" \
        FLOW_BUILD="$PWD/build/flow" --eval "flat-setting: ; @echo \$($2)" flat-setting
}
declare -A liberty
liberty[slow]=$(setting top WC_NLDM_LIB_FILES) || fail "cannot read the flow's settings"
liberty[fast]=$(setting top BC_NLDM_LIB_FILES)
liberty[typical]=$(setting top TC_NLDM_LIB_FILES)
macro_liberty=$(setting top SRAM_LIBS)
macros=$(setting top SRAM_MACROS)
for corner in $corners; do
    [ -n "${liberty[$corner]:-}" ] || fail "unknown corner $corner (slow, fast or typical)"
    for file in ${liberty[$corner]} $macro_liberty; do
        [ -s "$file" ] || fail "missing Liberty file: $file"
    done
done
[ -n "$macros" ] || fail "the top's settings name no SRAM macros"

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# One sta session per mode and corner, each on four threads
mkdir -p "$out"
results=()
failed=0
for mode in "${modes[@]}"; do
    name=${mode%%=*}
    for corner in $corners; do
        session=$out/${name}_$corner
        rm -rf "$session"
        mkdir -p "$session"
        start=$SECONDS
        FLAT_DESIGN=mpt_top FLAT_TILE_DESIGN=mpt_tile FLAT_TILE_COUNT=$tiles FLAT_CLOCK=clk \
        FLAT_MODE=$name FLAT_CORNER=$corner FLAT_SDC=${mode#*=} \
        FLAT_LIBERTY="${liberty[$corner]}" FLAT_MACRO_LIBERTY="$macro_liberty" FLAT_MACROS="$macros" \
        FLAT_GATE_CELLS='ICG*' FLAT_INSERTION_PS=595 FLAT_SKEW_PS=100 \
        FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist \
        FLAT_TOP_SPEF=$top_spef FLAT_TILE_SPEF=$tile_spef FLAT_REPORTS=$session \
            sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$session/sta.log" 2>&1
        status=$?
        seconds=$((SECONDS - start))
        grep -E '^(FAIL|Clock |  behind|  direct|  [0-9]+ clock gates)' "$session/sta.log" | sed "s/^/$name $corner: /"

        # A session counts only if it ran to its result line and sta
        # reported no error.
        result=$(grep '^RESULT ' "$session/sta.log" | tail -n 1)
        if [ $status -ne 0 ] || [ -z "$result" ] || grep -q '^Error' "$session/sta.log" \
                || ! grep -q '^SESSION PASS' "$session/sta.log"; then
            failed=$((failed + 1))
            [ -z "$result" ] && echo "$name $corner: sta stopped with status $status before its result (log in $session/sta.log)" \
                && grep -m 3 '^Error' "$session/sta.log"
        fi
        results+=("${result:-RESULT $name $corner - - - - 0 - - - 0 - - 0 - 1} $seconds")
    done
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

echo
printf '%-6s %-8s %9s %10s %9s %10s %7s %9s %9s %7s %6s %13s %5s\n' \
    Mode Corner "Setup" "Setup TNS" "Hold" "Hold TNS" Sinks Earliest Insertion Skew Gates "Gate delay" Time
printf '%-6s %-8s %9s %10s %9s %10s %7s %9s %9s %7s %6s %13s %5s\n' \
    "" "" "WNS ps" "ps" "WNS ps" "ps" "" "ps" "ps" "ps" "" "ps" "s"
for result in "${results[@]}"; do
    read -r _ mode corner setup setup_tns hold hold_tns sinks earliest latest skew gates gate_least gate_most _ _ _ seconds <<< "$result"
    printf '%-6s %-8s %9s %10s %9s %10s %7s %9s %9s %7s %6s %13s %5s\n' \
        "$mode" "$corner" "$setup" "$setup_tns" "$hold" "$hold_tns" "$sinks" "$earliest" "$latest" "$skew" \
        "$gates" "$gate_least-$gate_most" "$seconds"
done
echo "Limits: slack at least 0, insertion at most 595 ps, skew at most 100 ps. Reports in $out."
if [ $failed -ne 0 ]; then
    echo "FLAT_TIMING FAIL, $failed of ${#results[@]} sessions failed"
    exit 1
fi
echo "FLAT_TIMING PASS"
