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

# spare cells, placed with the global placement
# Each island lists its cells as kind and count, the clock its flops take (a port or a
# clock gate) and the units whose placed cells it sits among.
export SPARE_ISLANDS = parse status
export SPARE_CELLS_parse = tielo 1 tiehi 1 flop 20 inv 24 buf 12 nand2 16 nor2 16 and2 12 or2 12 \
                           ao22 12 aoi22 12 oai21 8 xor2 6 xnor2 6 hold2 4 hold3 4
export SPARE_CLOCK_parse = u_root_gate
export SPARE_UNITS_parse = u_datapath.u_carry.*
# The carry's centre lies among the carry-to-compactor paths that set the slice's clock, and
# an island there cost them 4 to 10 ps after repair. 22 um east it stands among logic with
# slack, and the farthest carry flop is 63 um away instead of 76.
export SPARE_SHIFT_parse = 22 0
export SPARE_CELLS_status = tielo 1 tiehi 1 flop 20 inv 24 buf 12 nand2 16 nor2 16 and2 12 or2 12 \
                            ao22 12 aoi22 12 oai21 8 xor2 6 xnor2 6 hold2 4 hold3 4
export SPARE_CLOCK_status = u_root_gate
export SPARE_UNITS_status = u_status.*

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
