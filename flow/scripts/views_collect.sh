#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# views_collect.sh  Hand-off views of the top into one folder
# ---------------------------------------------------------------------------
# Usage: views_collect.sh SOURCE WORK OUT COMMIT
set -euo pipefail

source=$1
work=$2
out=$3
commit=$4

mkdir -p "$out"
rm -f "$out"/mpt_top* "$out"/mpt_tile* "$out"/README.rst

# $1 comment style (hash or block), $2 file, $3 description, $4 generator
# and its inputs, $5 source file
with_header() {
    local line="Written by $4 at commit $commit"
    {
        if [ "$1" = hash ]; then
            echo "# $(basename "$2")  $3"
            echo "# $line"
        else
            echo "/* $(basename "$2")  $3"
            echo "   $line */"
        fi
        cat "$5"
    } > "$2"
}

# ---------------------------------------------------------------------------
# Views with headers
# ---------------------------------------------------------------------------

declare -A corner_name=([slow]=SS [typical]=TT [fast]=FF)

with_header hash "$out/mpt_top.lef" "Abstract of the top level" \
    "flow/scripts/abstract.tcl (make views) from 6_final.odb" "$work/top/mpt_top.lef"
with_header hash "$out/mpt_tile.lef" "Abstract of the tile, as the top reads it" \
    "flow/scripts/abstract.tcl (make tile-views) from the tile's final database" "$source/tile/mpt_tile.lef"
for corner in slow typical fast; do
    with_header block "$out/mpt_top_$corner.lib" "Timing view of the top level at ${corner_name[$corner]}" \
        "flow/scripts/views.tcl (make views) from 6_final.odb and 6_final.spef" "$work/top/mpt_top_$corner.lib"
    with_header block "$out/mpt_tile_$corner.lib" "Timing view of the tile at ${corner_name[$corner]}, as the top reads it" \
        "flow/scripts/abstract.tcl (make tile-views) from the tile's final database" "$source/tile/mpt_tile_$corner.lib"
done
for mode in func shift; do
    with_header hash "$out/mpt_top.$mode.sdc" "Top constraints of mode $mode, as read on the layout" \
        "flow/scripts/views.tcl (make views) from constraints/mpt_top.$mode.sdc and 6_final.odb" "$work/top/mpt_top.$mode.sdc"
done

# ---------------------------------------------------------------------------
# Layout, netlists and parasitics
# ---------------------------------------------------------------------------

cp "$source/top/6_final.gds" "$out/mpt_top.gds"
cp "$source/top/6_final.v" "$out/mpt_top.v"
cp "$source/tile/6_final.v" "$out/mpt_tile.v"
cp "$source/top/6_final.spef" "$out/mpt_top.spef"
cp "$source/tile/6_final.spef" "$out/mpt_tile.spef"

{
    echo "# mpt_top.sha256  Checksums of the top's built views"
    echo "# Written by flow/scripts/views_collect.sh (make views) at commit $commit"
    (cd "$out" && sha256sum mpt_top.gds mpt_top.v mpt_tile.v mpt_top.spef mpt_tile.spef)
} > "$out/mpt_top.sha256"

# ---------------------------------------------------------------------------
# README
# ---------------------------------------------------------------------------

cat > "$out/README.rst" << EOF
.. ==========================================================================
.. README.rst  Hand-off views of the top level
.. ==========================================================================

=========================
Coppermine-MPT top views
=========================

This folder holds the views of \`\`mpt_top\`\` for chip integration. They
were written by \`\`make views\`\` at commit $commit from the final
databases of both levels (6_final.odb, .gds, .v and .spef of the top and
the tile). The tile's abstract and timing views are the ones that the top
was built with, from flow/scripts/abstract.tcl.

1 Files
=======

The files and what each holds are listed below.

=======================  ==========================================================
File                     Contents
=======================  ==========================================================
mpt_top.gds              layout of the top, with the eight tiles' layout merged
mpt_top.lef              abstract: outline, signal pins on their layers and
                         sides, supply pins VDD and VSS on the M9 straps,
                         obstructions over the outline on every layer in use
mpt_top_slow.lib         timing view at SS (0.63 V, 100 C)
mpt_top_typical.lib      timing view at TT (0.70 V, 0 C)
mpt_top_fast.lib         timing view at FF (0.77 V, 25 C)
mpt_top.func.sdc         constraints of the functional mode, as read on the layout
mpt_top.shift.sdc        constraints of scan shift, as read on the layout
mpt_top.v                netlist of the top, tiles as instances of mpt_tile
mpt_top.spef             parasitics of the top, ending at the tile pins
mpt_tile.lef             abstract of the tile (supply pins on M5)
mpt_tile_slow.lib        timing view of the tile at SS
mpt_tile_typical.lib     timing view of the tile at TT
mpt_tile_fast.lib        timing view of the tile at FF
mpt_tile.v               netlist of the tile
mpt_tile.spef            parasitics of the tile, for each of its eight instances
mpt_top.sha256           checksums of the layout, netlists and parasitics
=======================  ==========================================================

2 Corners and parasitics
========================

The kit's extraction rules (rcx_patterns.rules of the ASAP7 platform) hold
a single process corner, so extraction gives one set of parasitics. The
SPEF files serve SS, TT and FF alike, and the corners differ in their cell
libraries only. The SRAM macros have a typical view alone, which every
corner uses.

3 Timing views
==============

Each of the top's Liberty views was written in an OpenROAD session of its
own, on the final SPEF, with the functional SDC read without its driving
cells and loads and with scan_en left free, so that one view serves both
modes. A view holds
no port delay, port load, derate or clock uncertainty, and its clock port
is driven ideally. Setup and hold are scalar checks against the clock pin,
and a clock-to-output arc gives the latest output over a table of load.
The earliest output is not in the view. \`\`make views-timing\`\` sets
the views against flat timing of both netlists.

The SDC files keep the drivers, loads, derates and exceptions of each
mode. Port budgets count from the register nearest the mean clock arrival,
named by -reference_pin, which exists only in the netlist of this layout.
EOF

echo "views: $(ls "$out" | wc -l) files in $out"
