#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_modes.sh  Standard-cell power at idle, quarter rate and full load
# ---------------------------------------------------------------------------

# Usage: scripts/power_modes.sh [--stage NAME] [--tile-stage NAME] [--top-stage NAME]
#                               [--flow DIR] [--tile-flow DIR] [--top-flow DIR] [--out DIR]
#                               [--cases DIR] [--loads LIST] [--reference DIR] [--jobs N]
#                               [--scope PATH] [--reports]
set -uo pipefail
cd "$(dirname "$0")/.."

stage=6_final
tile_stage=
top_stage=
flow=build/flow
tile_flow=
top_flow=
out=build/power_modes
cases=tests/cases
loads="idle quarter full"
reference=
jobs=3
scope=power_modes_window/tb/dut
reports=
while [ $# -gt 0 ]; do
    case $1 in
        --stage)      stage=$2; shift ;;
        --tile-stage) tile_stage=$2; shift ;;
        --top-stage)  top_stage=$2; shift ;;
        --flow)       flow=$2; shift ;;
        --tile-flow)  tile_flow=$2; shift ;;
        --top-flow)   top_flow=$2; shift ;;
        --out)        out=$2; shift ;;
        --cases)      cases=$2; shift ;;
        --loads)      loads=$2; shift ;;
        --reference)  reference=$2; shift ;;
        --jobs)       jobs=$2; shift ;;
        --scope)      scope=$2; shift ;;
        --reports)    reports=1 ;;
        *)            echo "usage: $0 [--stage NAME] [--tile-stage NAME] [--top-stage NAME] [--flow DIR]" \
                           "[--tile-flow DIR] [--top-flow DIR] [--out DIR] [--cases DIR] [--loads LIST]" \
                           "[--reference DIR] [--jobs N] [--scope PATH] [--reports]" >&2
                      exit 2 ;;
    esac
    shift
done
tile_stage=${tile_stage:-$stage}
top_stage=${top_stage:-$stage}
tile_flow=${tile_flow:-$flow}
top_flow=${top_flow:-$flow}
[[ $jobs =~ ^[1-9][0-9]*$ ]] || { echo "--jobs takes a count, not '$jobs'" >&2; exit 2; }
if [ -n "$reference" ] && [ "$(realpath -m "$reference")" = "$(realpath -m "$out")" ]; then
    echo "the reference and the output folder must differ" >&2
    exit 2
fi

fail() {
    echo "$1"
    echo "POWER_MODES FAIL"
    exit 1
}

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

# Each load is a testbench run and the rule that opens its window: after a
# number of accepted edge records, or after a number of cycles without any
# port activity once the first pass has streamed. Windows stay inside the
# edge stream of the run (256 records at quarter rate, 1,024 at full load)
# and inside the 3,000 idle cycles of the idle run.
declare -A run=([idle]=idle [quarter]=quarter [full]=workload)
declare -A rule=(
    [idle]="+power_after_quiet=200 +power_cycles=2500"
    [quarter]="+power_after_edges=20 +power_cycles=4000"
    [full]="+power_after_edges=100 +power_cycles=4000"
)
for load in $loads; do
    [ -n "${run[$load]:-}" ] || fail "unknown load: $load"
done

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

library=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
liberty=()
for vt in RVT LVT SLVT; do
    liberty+=("$library"/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
              "$library"/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
              "$library"/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
              "$library"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
              "$library"/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz)
done
macros=("$library"/{fakeram7_256x256,fakeram7_64x256,fakeram_256x128,fakeregfile_128x64}.lib)

for file in "${liberty[@]}" "${macros[@]}" constraints/mpt_top.func.sdc tb/mpt_top_tb.sv \
        scripts/power_modes_window.sv ${reports:+scripts/power_reports.tcl} tb/models/{fakeram7_256x256,fakeram7_64x256,fakeram_256x128,fakeregfile_128x64}.v; do
    [ -f "$file" ] || fail "missing file: $file"
done
for load in $loads; do
    [ -f "$cases/${run[$load]}/program.hex" ] || fail "missing file: $cases/${run[$load]}/program.hex"
done
for command in verilator sta openroad python3; do
    command -v $command > /dev/null || fail "missing tool: $command"
done

mkdir -p "$out"
rm -rf "$out"/{netlists,obj,idle,quarter,full,*.log,*.txt,*.seconds}
start=$SECONDS

# A level's netlist is written from the stage's database, without the
# physical cells that have no Liberty view, or else taken as the stage's
# netlist (1_synth). A run against a reference takes the reference's
# netlists and simulator.
netlists=$out/netlists
[ -n "$reference" ] && netlists=$reference/netlists
mkdir -p "$netlists"
spef=()
for level in tile top; do
    level_stage=$tile_stage
    level_flow=$tile_flow
    [ $level = top ] && level_stage=$top_stage && level_flow=$top_flow
    netlist=$level_flow/$level/$level_stage.v
    database=$level_flow/$level/$level_stage.odb
    if [ -n "$reference" ]; then
        [ -f "$netlists/$level.v" ] || fail "missing file: $netlists/$level.v"
    elif [ -f "$database" ]; then
        if ! POWER_DATABASE=$database POWER_NETLIST=$netlists/$level.v \
                openroad -exit -no_init -no_splash -threads 1 scripts/power_modes_netlist.tcl \
                > "$out/netlist_$level.log" 2>&1 || grep -q '^\[ERROR' "$out/netlist_$level.log"; then
            grep -E '^\[ERROR|Error' "$out/netlist_$level.log"
            fail "OpenROAD did not write the $level netlist from $database"
        fi
    elif [ -f "$netlist" ]; then
        cp "$netlist" "$netlists/$level.v"
    else
        fail "missing file: $database (nor $netlist)"
    fi
    echo "Netlist $level: $level_flow/$level/$level_stage"

    # Parasitics are read when both levels have them, and the final stage must.
    [ -f "$level_flow/$level/$level_stage.spef" ] && spef+=("$level_flow/$level/$level_stage.spef")
    if [ "$level_stage" = 6_final ] && [ ! -f "$level_flow/$level/$level_stage.spef" ]; then
        fail "missing file: $level_flow/$level/$level_stage.spef"
    fi
done
case ${#spef[@]} in
    0) echo "Parasitics: none, pin loads only" ;;
    2) echo "Parasitics: ${spef[*]}" ;;
    *) fail "parasitics for one level only: ${spef[*]}" ;;
esac
{
    echo "tile $tile_flow/tile/$tile_stage"
    echo "top $top_flow/top/$top_stage"
    [ -n "$reference" ] && echo "reference $reference"
} > "$out/inputs.txt"

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

# Cells are modelled from their Liberty functions, with flops on
# non-blocking assignments. The kit's Verilog models drive their flops
# through timing-check signals that Verilator leaves undriven.
if [ -n "$reference" ]; then
    [ -x "$reference/obj/power_sim" ] || fail "missing file: $reference/obj/power_sim"
    simulator=$reference/obj/power_sim
    echo "Simulator: $simulator"
else
    if ! python3 scripts/power_modes.py models --out "$netlists/cells.v" \
            --netlist "$netlists/tile.v" --netlist "$netlists/top.v" \
            $(printf -- '--liberty %s ' "${liberty[@]}") > "$out/models.log" 2>&1; then
        cat "$out/models.log"
        fail "no cell models"
    fi

    # Names that begin with an underscore are traced too, since most cell
    # instances of a synthesized netlist have such names.
    if ! verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
            -Wno-MULTIDRIVEN --top-module power_modes_window --Mdir "$out/obj" -j "$jobs" -o power_sim \
            scripts/power_modes_window.sv tb/mpt_top_tb.sv "$netlists/top.v" "$netlists/tile.v" \
            tb/models/{fakeram7_256x256,fakeram7_64x256,fakeram_256x128,fakeregfile_128x64}.v \
            "$netlists/cells.v" > "$out/build.log" 2>&1; then
        grep -E '%Error' "$out/build.log" | head -20
        fail "Verilator did not build the netlists"
    fi
    simulator=$out/obj/power_sim
    echo $((SECONDS - start)) > "$out/build.seconds"
    echo "Simulator: built in $((SECONDS - start)) s"
fi

# ---------------------------------------------------------------------------
# Activity and power of each load
# ---------------------------------------------------------------------------

measure() {
    local load=$1
    local folder=$out/$load
    local begin=$SECONDS
    mkdir -p "$folder"
    timeout 1800 "$simulator" +cases="$cases" +test="${run[$load]}" ${rule[$load]} \
        +power_dump="$folder/activity.vcd" > "$folder/simulation.log" 2>&1
    echo $? > "$folder/simulation.status"
    echo $((SECONDS - begin)) > "$folder/simulation.seconds"
    grep -q '^POWER_WINDOW from_ns' "$folder/simulation.log" && [ -s "$folder/activity.vcd" ] || return

    begin=$SECONDS
    POWER_OUT=$folder POWER_LIBERTY="${liberty[*]} ${macros[*]}" \
        POWER_TILE_NETLIST=$netlists/tile.v POWER_TOP_NETLIST=$netlists/top.v \
        POWER_SDC=constraints/mpt_top.func.sdc POWER_SCOPE=$scope POWER_REPORTS=$reports \
        POWER_VCD=$folder/activity.vcd POWER_TOP_SPEF="${spef[1]:-}" POWER_TILE_SPEF="${spef[0]:-}" \
        timeout 3600 sta -no_splash -exit -threads 1 scripts/power_modes.tcl > "$folder/sta.log" 2>&1
    echo $? > "$folder/sta.status"
    echo $((SECONDS - begin)) > "$folder/sta.seconds"
    rm -f "$folder/activity.vcd"
}

# Loads run --jobs at a time, each simulation and sta session on one thread.
running=0
for load in $loads; do
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    measure "$load" &
    running=$((running + 1))
done
wait

# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------

folders=()
for load in idle quarter full; do
    if [[ " $loads " == *" $load "* ]]; then
        folders+=("--load" "$load=$out/$load")
    elif [ -n "$reference" ]; then
        folders+=("--load" "$load=$reference/$load")
    else
        fail "no result for the $load load"
    fi
done
python3 scripts/power_modes.py judge "${folders[@]}" --summary "$out/power_modes.txt"
status=$?
echo "Runtime: $((SECONDS - start)) s"
[ $status -eq 0 ] && { echo "POWER_MODES PASS"; exit 0; }
echo "POWER_MODES FAIL"
exit 1
