#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_retry.sh  Run an ECO stage again on DRT-1231
# ---------------------------------------------------------------------------
# Usage: eco_retry.sh LOG TRIES [--clear FILE] MAKE_ARGS...
#
# The ECO and the closing ECO (eco.tcl, eco_close.tcl) stop when the
# router finds no access point for a pin that the ECO's moves left behind
# (DRT-1231), and name the pin's instance (eco_route.tcl): rerouting from
# that half-finished round did not converge, while a clean run of the
# stage with the instance's nets cleared with the ECO's own does
# (ECO_CLEAR_INSTS in the level's stages.mk). This runs the stage with
# MAKE_ARGS (stage.mk's variables, LOG among them) and, while it stops
# that way naming an instance not yet cleared, runs it again from its
# input with that instance added to ECO_CLEAR_INSTS, at most TRIES more
# times. Any other failure, or a repeated instance, fails at once. Each
# stopped run's log is kept beside LOG as LOG.stopN.
#
# With --clear FILE, the names in FILE (one in braces a line, '#' starts a
# comment) are cleared from the first run on, as if ECO_CLEAR_INSTS held
# them: the registers that earlier runs of the stage stopped on.
set -uo pipefail

log=$1
tries=$2
shift 2
stage_mk="$(cd "$(dirname "$0")/.." && pwd)/stage.mk"
listed=
if [ "${1:-}" = --clear ]; then
    listed=$2
    shift 2
fi

# The level's own list, as the stage would read it from the environment.
clear=$(make -s --no-print-directory -f "$stage_mk" \
    --eval 'eco-clear-insts: ; @printf "%s\n" "$$ECO_CLEAR_INSTS"' \
    eco-clear-insts "$@") || {
    echo "eco_retry: could not read ECO_CLEAR_INSTS" >&2
    exit 1
}

if [ -n "$listed" ]; then
    if [ ! -f "$listed" ]; then
        echo "eco_retry: $listed is missing" >&2
        exit 1
    fi
    clear="$clear $(sed -e 's/#.*//' "$listed" | tr '\n' ' ')"
fi

for ((stop = 0; ; stop++)); do
    # make expands a command-line value: '$' is written '$$'.
    if make -s --no-print-directory -f "$stage_mk" run "$@" \
        "ECO_CLEAR_INSTS=${clear//\$/\$\$}" > /dev/null; then
        exit 0
    fi
    name=$(sed -n 's/^DRT-1231 on .*: add {\(.*\)} to ECO_CLEAR_INSTS and run the stage again$/\1/p' "$log" | tail -n 1)
    if [ -z "$name" ]; then
        echo "eco_retry: $log stopped without a DRT-1231 instance" >&2
        exit 1
    fi
    case " $clear " in
    *" {$name} "*)
        echo "eco_retry: $name was already cleared" >&2
        exit 1
        ;;
    esac
    if [ "$stop" -ge "$tries" ]; then
        echo "eco_retry: stopped $((stop + 1)) times, last on $name" >&2
        exit 1
    fi
    cp "$log" "$log.stop$((stop + 1))"
    echo "eco_retry: DRT-1231 on $name, run again with it cleared" >&2
    clear="$clear {$name}"
done
