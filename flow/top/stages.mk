# ==========================================================================
# stages.mk  Top settings for the OpenROAD stages
# ==========================================================================

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

export TILE_DESIGN           = mpt_tile
TILE_VIEWS                   = $(FLOW_BUILD)/tile/$(TILE_DESIGN)
export ADDITIONAL_LEFS      += $(TILE_VIEWS).lef

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# The SRAMs ship one typical view, used at both corners under the SDC's
# 10% derate.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)_slow.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)_fast.lib

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Sizes in um. Tiles sit TOP_CHANNEL apart, and the band between the rows
# clears the tallest SRAM by TOP_BAND_GAP on each side. The band's outer
# TOP_ROUTE_STRIP on each side has no rows, so that wires between the
# tiles' pin edges and the band's logic have tracks that no cell takes.
# Run 30 (TOP_BAND_GAP 8.64, no strip) routed its worst detours in the
# rows between the band's macros and the tile rows around
# u_tensor_store_0 to 2, and its ECO stages' new cells there nearly
# tripled them (runs/top_route.rst, section 20); the wider band keeps
# those rows and adds the strip.
export TOP_MARGIN            = 4.32
export TOP_CHANNEL           = 8.64
export TOP_BAND_GAP          = 12.96
export TOP_ROUTE_STRIP       = 4.32
export TOP_PIN_CHANNEL       = 8.64
export TOP_BACK_GAP          = 2.16
export MACRO_HALO            = 2.16
export MACRO_ORIENTATIONS    = R0 MY MX

# Power grid pitches in um (pdn_top.tcl): M6 and M7 straps over the whole
# core, M8 and M9 over the die, and the M5 straps over the SRAMs, which
# draw most of the band's current. Fed from the plan's bumps (a point on
# M9 every 50 um for each rail), run 25f's grid (M6 and M7 at 10.8, M8 and
# M9 at 21.6) dropped 6.16% on VDD; rebuilt on that layout at the pitches
# below, 2.31% on VDD and 2.47% on VSS (runs/top_route.rst, section 16).
export TOP_M6_PITCH          = 5.4
export TOP_M7_PITCH          = 5.4
export TOP_M8_PITCH          = 10.8
export TOP_M9_PITCH          = 10.8
export TOP_SRAM_M5_PITCH     = 2.7

export PIN_LAYERS_VERTICAL   = M5 M7
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_GROUPS            = left  {edge_* cfg_* scan_* rst_n} \
                               right {s_axis_* m_axis_*}
export CLOCK_PIN_LAYER       = M6
# Each tie cell's load gets a tie cell of its own (floorplan_top.tcl).
export TIE_SEPARATION        = 0

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains as {clock first_port_bit last_port_bit}. Bits 0 to 63 belong to
# the tiles and are wired in the RTL.
# The eight clk chains hold about 1,260 flops each, over the planned
# 1,000, because the ports give the top eight clk chains and the stream
# slices and tile gate enables add about 700 flops.
export SCAN_CHAINS           = clk 64 71 cfg_clk 72 72
export SCAN_CHAIN_MAX        = 1300

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PLACE_DENSITY         = 0.62
export PORT_BUFFER_CELL      = BUFx4_ASAP7_75t_L

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# As in the tile, in ps and um. The band is 555 um long, so the trunk
# buffers stand further apart.
export CTS_CLOCK_GATE        = ICGx5_ASAP7_75t_SL
# The tile gates drive one tile pin each in place of a BUFx16f: 17.3 ps
# at SS against 26.3 ps for the ICGx5.
export CTS_TILE_GATE         = ICGx8DC_ASAP7_75t_SL
export CTS_GATE_MAX_SINKS    = 20
export CTS_ROOT_BUFFER       = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS           = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Clusters of 16 within 30 um left -5.7 ns of TNS after repair, against
# -11.8 ns with 30 within 40 um.
export CTS_CLUSTER_SIZE      = 16
export CTS_CLUSTER_DIAMETER  = 30
export CTS_BUFFER_DISTANCE   = 120
# Clock gates drive their registers directly (clock_leaves.tcl, as in
# the tile): gates in groups of 10 within 30 um, a gate split in two where
# its registers see more than CTS_GATE_SLEW ps at SS on the placement
# estimate (55 ps until run 30, whose routed wires took such a gate's
# clone over the 60 ps clock-pin limit and drew a clock-pin buffer from
# the closing ECO, the latest clock sink of that run), and a BUFx2 in front
# of each leaf driver whose registers average more than CTS_PAD_MARGIN ps
# ahead of the latest.
# A gate copy's registers lie within CTS_GATE_MAX_SPAN um (half
# perimeter) of each other (split_wide_gates).
export CTS_GATE_MAX_SPAN     = 30
export CTS_GATE_CLUSTER_SIZE = 10
export CTS_GATE_DIAMETER     = 30
export CTS_GATE_SLEW         = 45
export CTS_PAD_BUFFER        = BUFx2_ASAP7_75t_SL
export CTS_PAD_MARGIN        = 24
# At the top the pads aim at the registers' 90th percentile, in up to
# three rounds; padded once against the latest register (run 24), 712 of
# 764 leaf drivers took a pad. The SRAMs' clock pins are then padded up
# to the registers' mean less CTS_PAD_MARGIN (pad_macro_clocks).
export CTS_PAD_ROUNDS        = 3
export CTS_PAD_REFERENCE     = 0.9
# The trunk runs from its entry to the band's centre, then one level for
# each entry of CTS_TOP_FANOUTS (2 4: two nodes, then eight taps spread
# along the band). The tile pins, in CTS_TOP_TILE_GROUPS groups along
# the band, leave it at level CTS_TOP_TILE_LEVEL (0 is the band's centre),
# on a branch of their own. Its feeds get a repeater
# for each CTS_TOP_TRUNK_SPAN (um). CTS_TOP_TRUNK_NDR (layer and um) would
# route them at twice the spacing, which gave no gain at global route and
# took its first route from 9 to 21 minutes (run 23d), so it is empty.
# The tiles hang in four groups, one a column, so that each group's net
# runs straight across the band to its two pins. With two groups, run 31
# routed the west half of the eastern group's net around column 2: tiles
# 2 and 6 were clocked 41 and 52 ps after tiles 3 and 7, from pin buffers
# as far from the group buffer.
export CTS_TOP_FANOUTS       = 2 4
export CTS_TOP_TILE_LEVEL    = 0
export CTS_TOP_TILE_GROUPS   = 4
export CTS_TOP_TRUNK_SPAN    = 140
export CTS_TOP_TRUNK_NDR     =
# After the tree, clock nets other than the trunk's whose wires take more
# than CTS_TOP_SPLIT_DELAY ps on the placement estimate are split
# (clock_split.tcl), with buffers at least CTS_TOP_SPLIT_SPAN um from
# their drivers.
export CTS_TOP_SPLIT_DELAY   = 25
export CTS_TOP_SPLIT_SPAN    = 60
export SETUP_SLACK_MARGIN    = 5
export HOLD_SLACK_MARGIN     = 10
export HOLD_CELLS            = HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The clock nets that drive no register (the trunk and the upper levels of
# the local trees) are routed on M6 and M7. On M4 to M7 the router took the
# trunk's long spans partly on M4 and M5 with many jogs, and its taps
# spread over 95 ps on run 25's route (runs/top_route.rst, section 14).
export MIN_CLOCK_ROUTING_LAYER = M6
export GROUTE_ADJUSTMENTS    = M2 0.2 M3 0.15 M4 0.1 M5 0.1 M6 0.1 M7 0.1
# The first global route of the band still had overflow after 24 rounds of
# a minute each, so each route stops after 30 rounds.
export GROUTE_ITERATIONS     = 30
export DROUTE_END_ITERATION  = 29

# --------------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------------

# The routed top lost up to 150 ps in single clock wires (run 16), so the
# ECO could split each clock net whose slowest sink comes more than
# ECO_CLOCK_WIRE_DELAY ps after its driver (clock_split.tcl), with buffers
# no closer than ECO_CLOCK_SPAN um to the driver. It is left unset: on
# run 25e the split put a buffer on the trunk whose routed feed took
# 167.4 ps at FF (55.9 ps before in the whole net), and hold went from
# -57.6 to -155.6 ps on the extracted ECO route.
# export ECO_CLOCK_WIRE_DELAY = 40
export ECO_CLOCK_SPAN        = 40
export ECO_CLOCK_BUFFER      = BUFx16f_ASAP7_75t_SL
# Buffer removal in the ECO's timing repair stopped the incremental route
# with GRT-0703 on run 16 (eco.tcl).
export ECO_SKIP_BUFFER_REMOVAL = 1
# The ECO reroutes the whole top from its guides (eco.tcl). Routing on
# from the routed top, run 30's ECO stopped four times on DRT-1231 and
# probe 31p's once, each at a register's SE or SI pin that the ECO had not
# touched, and each stop cost a run of the stage.
export ECO_ROUTE_FROM_GUIDES = 1
# Instances whose nets the closing ECO reroutes along with its own, since
# it routes on from the ECO's route: on run 25 the ECO's route stopped
# with DRT-1231 on these registers' SE pins (eco_route.tcl), and on run
# 25f the closing ECO's on the first. A name not in the database is
# reported and left out.
export ECO_CLEAR_INSTS       = {u_geometry.g_basis\[1\].g_entry\[2\].basis\[15\]$$_DFF_P_} \
                               {u_feeder_column_1.g_slot\[2\].g_part\[2\].north_b\[11\]$$_DFF_P_}
# The closing ECO, as at the tile (eco_close.tcl).
export CLOSE_SLEW_LIMIT      = 320
export CLOSE_SLEW_MARGIN     = 5
export CLOSE_SETUP_MARGIN    = 10
export CLOSE_HOLD_MARGIN     = 5
# Register clock pins over CLOSE_CLOCK_SLEW ps at the worst loaded corner
# get a buffer beside them (clock_pins.tcl): run 25r missed the clock-pin
# slew limit (60 ps at typical) on 13 pins, up to 145.0 ps, where clock
# gates' clones drive registers spread over 50 um. At 55 ps on run 25's
# extracted route this took 21 buffers for 43 pins.
export CLOSE_CLOCK_SLEW      = 55
export CLOSE_CLOCK_BUFFER    = BUFx4f_ASAP7_75t_SL
# Cells with pins within CLOSE_MARKER_RADIUS um of a router marker are
# moved (eco_close.tcl) when it is above 0. At 0.3 um on the tile, two
# cells moved about 10 um out of the crowded pin edge, and the route went
# from 1,211 violations to 521 after four iterations (run 17a, stopped).
export CLOSE_MARKER_RADIUS   = 0
# eco_swap.tcl after the closing ECO: threshold swaps on the paths under
# SWAP_SETUP_MARGIN ps of the extracted 5_close.
export SWAP_SETUP_MARGIN     = 10

# --------------------------------------------------------------------------
# Fill and GDS
# --------------------------------------------------------------------------

export TOP_FILL_CELLS        = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                               FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                               FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# The kit's SRAMs are abstracts with no layout, so their cells stay empty
# in the GDS.
export ADDITIONAL_GDS        = $(FLOW_BUILD)/tile/6_final.gds
export GDS_ALLOW_EMPTY       = fake.*
