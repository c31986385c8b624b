# Slice layout settings, read by the stage scripts and by the floorplan check

# floorplan
export CORE_UTILIZATION = 54
export SRAM_HALO = 1.08
export SRAM_CHANNEL = 12.0
export CORE_MARGIN = 0.54
export CLOCK_PIN_GAP = 1.0
export TAP_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# scan
export SCAN_MAX_LENGTH = 300

# placement
export PLACE_DENSITY = 0.62
