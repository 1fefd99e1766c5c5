#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh  Tile unit test at the configured LANES
# ---------------------------------------------------------------------------

set -e
cd "$(dirname "$0")"

make --no-print-directory build
for ready in 0 1 2; do
    make --no-print-directory run READY=$ready
done
