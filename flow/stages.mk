# SCAN
export SCAN_CHAINS_CLK     = 16
export SCAN_CHAINS_REG_CLK = 1

# FLOORPLAN
export CORE_UTILIZATION    = 46
export CORE_ASPECT_RATIO   = 0.5
export CORE_WIDTH          = 320.976
export CORE_HEIGHT         = 160.380
export CORE_MARGIN         = 2.16
export MACRO_HALO          = 2.16
export PIN_CHANNEL         = 12
export LOGIC_GAP           = 4.5
export CORRIDOR_MIN_WIDTH  = 10
export CORRIDOR_SHARE      = 0.334
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# PLACEMENT
export PLACE_DENSITY       = 0.62
