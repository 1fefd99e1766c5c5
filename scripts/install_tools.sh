#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# install_tools.sh  Install or confirm the tools the build needs
# ---------------------------------------------------------------------------
set -euo pipefail

# Debian packages, by the command each provides
declare -A packages=(
    [make]=make
    [python3]=python3
    [iverilog]=iverilog
    [rsync]=rsync
    [sha256sum]=coreutils
)

missing=()
for command in "${!packages[@]}"; do
    command -v "$command" > /dev/null || missing+=("${packages[$command]}")
done

if [ ${#missing[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Installed EDA tools, which no registry serves
for command in signoff yosys openroad verilator klayout; do
    if ! command -v "$command" > /dev/null; then
        echo "install_tools: $command is not installed" >&2
        exit 1
    fi
done
test -d "${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}/platforms/asap7"
