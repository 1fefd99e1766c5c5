# ==========================================================================
# stages.mk  Tile settings that break the floorplan and scan plan
# ==========================================================================

# Against a placed tile these settings break the routing limit, the pin
# edge and layers, the utilization target and the chain length.
export TILE_UTILIZATION      = 75
export TILE_GROWTH_PCT       = 12
export TILE_ASPECT           = 1.5
export PIN_LAYERS_VERTICAL   = M3 M7
export PIN_LAYERS_HORIZONTAL = M4
export PIN_GROUPS            = left *
export SCAN_CHAINS           = clk 0 7
export SCAN_CHAIN_MAX        = 100
export MAX_ROUTING_LAYER     = M7
