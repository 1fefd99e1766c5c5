#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_reports.sh  Power reports at idle, quarter rate and full load
# ---------------------------------------------------------------------------

# Usage: scripts/power_reports.sh [--out DIR] [options of scripts/power_modes.sh]
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/power_reports
reference=
loads="idle quarter full"
options=()
while [ $# -gt 0 ]; do
    case $1 in
        --out)       out=$2; shift ;;
        --reports)   ;;
        --reference) reference=$2; options+=("$1" "$2"); shift ;;
        --loads)     loads=$2; options+=("$1" "$2"); shift ;;
        --stage|--tile-stage|--top-stage|--flow|--tile-flow|--top-flow|--cases|--jobs|--scope)
                     [ $# -ge 2 ] || { echo "$1 takes a value" >&2; exit 2; }
                     options+=("$1" "$2"); shift ;;
        *)           echo "usage: $0 [--out DIR] [options of scripts/power_modes.sh]" >&2
                     exit 2 ;;
    esac
    shift
done

# The power modes' simulation and sta sessions, with the breakdowns. Their
# verdict on the limits is theirs; the reports fail only when a part of
# them is missing or does not add up.
start=$SECONDS
mkdir -p "$out"
rm -f "$out"/summary.txt "$out"/power_{idle,quarter,full}.txt
bash scripts/power_modes.sh "${options[@]}" --out "$out" --reports
echo "Power modes: $((SECONDS - start)) s"

folders=()
for load in idle quarter full; do
    if [[ " $loads " == *" $load "* ]] || [ -z "$reference" ]; then
        folders+=("--load" "$load=$out/$load")
    else
        folders+=("--load" "$load=$reference/$load")
    fi
done
python3 scripts/power_reports.py --out "$out" --inputs "$out/inputs.txt" "${folders[@]}"
status=$?
echo "Runtime: $((SECONDS - start)) s"
exit $status
