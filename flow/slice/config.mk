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

# clock tree, skew in ps
export CTS_WIRE_LAYER = M5
export CTS_BUFFER_SIZES = x4 x8 x12
export CTS_ROOT_SIZE = x12
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export CTS_MAX_SKEW = 25

# timing repair behind the tree, margins in ps
export SETUP_MARGIN = 10
export HOLD_MARGIN = 5
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# global route
export ROUTING_ADJUSTMENT = 0.25

# fill
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
