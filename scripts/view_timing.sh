#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# view_timing.sh  Top's Liberty views against flat timing
# ---------------------------------------------------------------------------

# Usage: scripts/view_timing.sh [--views DIR] [--corners LIST] [--out DIR]
#            [--liberty CORNER=FILE]... [--reference DIR] [--threads N]
set -uo pipefail
cd "$(dirname "$0")/.."

views=build/views
corners="slow typical fast"
out=build/view_timing
reference=
threads=3
declare -A liberty
usage="usage: $0 [--views DIR] [--corners LIST] [--out DIR] [--liberty CORNER=FILE]... [--reference DIR] [--threads N]"
while [ $# -gt 0 ]; do
    case $1 in
        --views)     views=$2; shift ;;
        --corners)   corners=$2; shift ;;
        --out)       out=$2; shift ;;
        --liberty)   liberty[${2%%=*}]=${2#*=}; shift ;;
        --reference) reference=$2; shift ;;
        --threads)   threads=$2; shift ;;
        *)           echo "$usage" >&2; exit 2 ;;
    esac
    shift
done

fail() {
    echo "$1"
    echo "VIEW_TIMING FAIL"
    exit 1
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# One port path from each interface: interface, port, clock, direction and
# the modes in which the flat netlists are timed. scan_in[0] enters a tile
# chain, scan_in[64] a top chain and scan_in[72] the cfg_clk chain.
items="edge       edge_data[0]    clk     input  func
edge       edge_ready      clk     output func
register   cfg_wdata[0]    cfg_clk input  func
register   cfg_ack         cfg_clk output func
register   cfg_rdata[0]    clk     output func
tensor_in  s_axis_tdata[0] clk     input  func
tensor_in  s_axis_tready   clk     output func
tensor_out m_axis_tready   clk     input  func
tensor_out m_axis_tdata[0] clk     output func
scan       scan_in[0]      clk     input  func,shift
scan       scan_in[64]     clk     input  func,shift
scan       scan_in[72]     cfg_clk input  func,shift
scan       scan_out[0]     clk     output func,shift"

# A view may differ from flat timing by 5% (the sign-off derate) or 10 ps,
# whichever is larger. The earliest clock-to-output is reported only: the
# view holds the latest output alone.
tolerance_pct=5
tolerance_ps=10

# ---------------------------------------------------------------------------
# Inputs and libraries
# ---------------------------------------------------------------------------

command -v sta > /dev/null || fail "sta is not on the PATH"
for corner in $corners; do
    [ -n "${liberty[$corner]:-}" ] || liberty[$corner]=$views/mpt_top_$corner.lib
done
files=("$views/mpt_top.v" "${liberty[@]}")
[ -z "$reference" ] && files+=("$views/mpt_tile.v" "$views/mpt_top.spef" "$views/mpt_tile.spef")
for file in "${files[@]}"; do
    [ -s "$file" ] || fail "missing or empty file: $file"
done

setting() {
    make -s --no-print-directory -f flow/stage.mk LEVEL=top MPT_ROOT="$PWD" FLOW_ROOT="$PWD/flow" \
        FLOW_BUILD="$PWD/build/flow" --eval "view-setting: ; @echo \$($1)" view-setting
}
declare -A cells
cells[slow]=$(setting WC_NLDM_LIB_FILES) || fail "cannot read the flow's settings"
cells[fast]=$(setting BC_NLDM_LIB_FILES)
cells[typical]=$(setting TC_NLDM_LIB_FILES)
macro_liberty=$(setting SRAM_LIBS)

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# A view session and, unless an earlier run's figures are given, a flat
# session at each corner.
mkdir -p "$out"
failed=0
for corner in $corners; do
    [ -n "${cells[$corner]:-}" ] || fail "unknown corner $corner (slow, typical or fast)"
    for session in view flat; do
        folder=$out/${session}_$corner
        if [ $session = flat ] && [ -n "$reference" ]; then
            [ -s "$reference/flat_$corner/figures.txt" ] || fail "no flat figures in $reference/flat_$corner"
            [ "$(realpath "$reference")" = "$(realpath "$out")" ] && continue
            rm -rf "$folder"
            mkdir -p "$folder"
            cp "$reference/flat_$corner/figures.txt" "$folder/"
            continue
        fi
        rm -rf "$folder"
        mkdir -p "$folder"
        if [ $session = view ]; then
            library=${liberty[$corner]}
        else
            library="${cells[$corner]} $macro_liberty"
        fi
        start=$SECONDS
        VIEW_SESSION=$session VIEW_DESIGN=mpt_top VIEW_TILE_DESIGN=mpt_tile VIEW_LIBERTY="$library" \
        VIEW_NETLIST=$views/mpt_top.v VIEW_TILE_NETLIST=$views/mpt_tile.v \
        VIEW_TOP_SPEF=$views/mpt_top.spef VIEW_TILE_SPEF=$views/mpt_tile.spef \
        VIEW_CLOCKS="clk 1000 cfg_clk 10000" VIEW_LOAD=10 VIEW_MODES="func 0 shift 1" \
        VIEW_ITEMS="$items" VIEW_REPORTS=$folder \
            sta -no_init -no_splash -threads "$threads" -exit scripts/view_timing.tcl > "$folder/sta.log" 2>&1
        status=$?
        echo "$session $corner: $((SECONDS - start)) s"
        if [ $status -ne 0 ] || ! grep -q '^SESSION PASS' "$folder/sta.log" || grep -q '^Error' "$folder/sta.log"; then
            echo "$session $corner: sta failed (log in $folder/sta.log)"
            grep -m 3 -E '^(Error|FAIL)' "$folder/sta.log"
            failed=$((failed + 1))
        fi
    done
done

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# The view has one figure for both modes, which is set against each mode's
# flat figure.
table=$out/table.txt
{
    printf '%-10s %-16s %-20s %-5s %-7s %8s %8s %8s  %s\n' Interface Port Check Mode Corner "View ps" "Flat ps" "Diff ps" Judged
    for corner in $corners; do
        while read -r interface port check clock mode value; do
            view=$(sed 's/[{}]//g' "$out/view_$corner/figures.txt" 2>/dev/null | awk -v p="$port" -v c="$check" '$2 == p && $3 == c {print $6; exit}')
            judged=yes
            [ "$check" = clock_to_output_min ] && judged=no
            if [[ ! $view =~ ^-?[0-9.]+$ ]] || [[ ! $value =~ ^-?[0-9.]+$ ]]; then
                printf '%-10s %-16s %-20s %-5s %-7s %8s %8s %8s  %s\n' "$interface" "$port" "$check" "$mode" "$corner" "${view:--}" "$value" - "MISSING"
                continue
            fi
            diff=$(awk -v a="$view" -v b="$value" 'BEGIN {printf "%.1f", a - b}')
            verdict=$(awk -v d="$diff" -v f="$value" -v p=$tolerance_pct -v t=$tolerance_ps -v j=$judged \
                'BEGIN {d = d < 0 ? -d : d; f = f < 0 ? -f : f; limit = f * p / 100 > t ? f * p / 100 : t;
                        print j == "no" ? "reported" : (d <= limit ? "pass" : "FAIL")}')
            printf '%-10s %-16s %-20s %-5s %-7s %8s %8s %8s  %s\n' "$interface" "$port" "$check" "$mode" "$corner" "$view" "$value" "$diff" "$verdict"
        done < <(sed 's/[{}]//g' "$out/flat_$corner/figures.txt" 2>/dev/null)
    done
} > "$table"
cat "$table"

rows=$(grep -c -E ' (pass|FAIL|MISSING|reported)$' "$table")
misses=$(grep -c -E ' (FAIL|MISSING)$' "$table")
echo "Limit: the view within ${tolerance_pct}% or ${tolerance_ps} ps of flat timing. Table in $table."
if [ "$rows" -eq 0 ] || [ "$misses" -ne 0 ] || [ $failed -ne 0 ]; then
    echo "VIEW_TIMING FAIL, $misses of $rows figures and $failed sessions"
    exit 1
fi
echo "VIEW_TIMING PASS"
