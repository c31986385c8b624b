# Top layout settings, read by the stage scripts

# floorplan
export TOP_ASPECT = 1.6
export TOP_CORE_MARGIN = 0.54
export TOP_SLICE_CHANNEL = 8.0
export TOP_CHANNEL_LIMIT = 12.0
export TOP_TAP_DISTANCE = 25

# rows kept off the slices' pin edges
export TOP_SLICE_HALO_Y = 1.08

# strip under the south row for the AXI slave and the south pins' buffers
export TOP_SOUTH_STRIP = 20.0

# Of the 62 horizontal tracks per um on M2, M4 and M6 we count about half as free for
# corridor wires, after cell pins, rails and the via stacks of the grid.
export TOP_CORRIDOR_TRACKS_PER_UM = 33

# Register groups that live at the ends of the corridor, by instance prefix. Their flop
# counts share out the width left over beside the slice rows.
export TOP_WEST_UNITS = u_symbol_input u_aligner
export TOP_EAST_UNITS = u_gearbox

# pins
export TOP_IO_H = M4 M6
export TOP_IO_V = M5 M7
export TOP_PIN_SPARE_PCT = 10
# Every signal pin stays where release 1.0 placed it (a table written by flow/top/pin_table.py
# from that release's placed DEF). Empty, the pin placer decides.
export TOP_PIN_TABLE = flow/top/pins.tsv

# routing layers
export TOP_MIN_ROUTING_LAYER = M2
export TOP_MAX_ROUTING_LAYER = M7
export TOP_MIN_CLK_ROUTING_LAYER = M4

# power grid and bumps
export TOP_STRAP_PITCH = 10.8
export TOP_M5_PITCH = 5.4
export TOP_M6_PITCH = 10.8
export TOP_MESH_WIDTH = 1.6
export TOP_MESH_PITCH = 10.0
export TOP_BUMP_PITCH = 30.0
export TOP_BUMP_SIZE = 10.0

# scan
export TOP_SCAN_MAX_LENGTH = 300
# The own chains' pins stay where release 1.0 placed them. Empty, they move under the chain
# ends as the stitch finds them.
export TOP_SCAN_PINS = flow/top/scan_pins.tsv

# placement
export TOP_PLACE_DENSITY = 0.6

# spare cells, placed with the global placement
# Each island lists its cells as kind and count, the clock its flops take (a port or a
# clock gate) and the units whose placed cells it sits among (! drops a pattern's cells).
# regs holds at least twice what the first metal-only change takes: two axi_aclk flops,
# about ten gates and two hold cells of each delay for the clk to axi_aclk path into the
# alarms.
export TOP_SPARE_ISLANDS = regs cfg core
export TOP_SPARE_CELLS_regs = tielo 1 tiehi 1 flop 12 inv 24 buf 8 nand2 12 nor2 12 and2 10 or2 10 \
                              ao22 12 aoi22 12 oai21 8 xor2 4 xnor2 4 hold2 8 hold3 8
export TOP_SPARE_CLOCK_regs = axi_aclk
export TOP_SPARE_UNITS_regs = u_registers.u_slave.* u_alarms.*
# The centre of those registers falls on slice 4, since the slave's port registers stand in
# the south strip and its read path and ALARM_MASK in the corridor; the nearest clear place
# was then the south strip, 130 um from the read decode. The island is moved north into the
# corridor beside the read path, and the clearance rule sets it just above slice 4's edge.
export TOP_SPARE_SHIFT_regs = 0 70
export TOP_SPARE_CELLS_cfg = tielo 1 tiehi 1 flop 20 inv 24 buf 12 nand2 16 nor2 16 and2 12 or2 12 \
                             ao22 12 aoi22 12 oai21 8 xor2 6 xnor2 6 hold2 4 hold3 4
export TOP_SPARE_CLOCK_cfg = clk
export TOP_SPARE_UNITS_cfg = u_registers.cfg_* u_registers.restart_seen* u_status.*
export TOP_SPARE_CELLS_core = tielo 1 tiehi 1 flop 20 inv 24 buf 12 nand2 16 nor2 16 and2 12 or2 12 \
                              ao22 12 aoi22 12 oai21 8 xor2 6 xnor2 6 hold2 4 hold3 4
export TOP_SPARE_CLOCK_core = u_core_gate
export TOP_SPARE_UNITS_core = u_aligner.* u_gearbox.* !u_gearbox.landing\\[* !u_gearbox.lane_data*

# units whose registers placement holds to the east strip, none: see the gearbox's place
export TOP_STRIP_UNITS =

# sites of padding on each side of a cell, from the clock tree on
export TOP_CELL_PADDING = 2

# clock tree, skew in ps
export TOP_CTS_WIRE_LAYER = M5
export TOP_CTS_BUFFER_SIZES = x4 x8 x12
export TOP_CTS_ROOT_SIZE = x16f
export TOP_CTS_CLUSTER_SIZE = 24
export TOP_CTS_CLUSTER_DIAMETER = 20
export TOP_CTS_MAX_SKEW = 25
export TOP_CTS_NDR = half

# delay chain at the axi_aclk port, to meet the core tree
export TOP_AXI_DELAY_SIZE = x4
export TOP_AXI_DELAY_LIMIT = 40

# core cycles for the setup of scan_en paths
export TOP_SCAN_ENABLE_CYCLES = 6

# timing repair behind the tree, margins in ps
export TOP_SETUP_MARGIN = 10
# Sign-off read the fast corner's hold 2 ps worse than the routed layout did, and at a
# margin of 5 one scan input missed by 1 ps.
export TOP_HOLD_MARGIN = 10
# The ECO after routing repairs hold on the extracted wires to this margin. At 12 the top's
# own hold is 1.4 ps better than at 8, for 100 cells. Flat timing still reads 3.2 ps on a
# scan input: its reference lies 6 ps before the top's own, and sign-off's extraction puts
# that register's clock 6 ps later than the flow's. 16 would cost 1,600 cells.
export TOP_ECO_HOLD_MARGIN = 12
# The ECO reads the clk inputs' earliest arrival this much earlier (ps), as flat timing
# does against its own reference (see flow/top/eco.tcl).
export TOP_ECO_PORT_HOLD_OFFSET = 6
export TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# M5 strap ends kept this far from the slices' pin edges
export TOP_PIN_EDGE_GAP = 1.0

# global route, capacity held back by layer
# At the stock 0.25 the corridor overflowed by hundreds of tracks, and at 0.1 single gcell
# edges still did along the slices' pin edges and under the straps over them. Away from
# there no layer is a fifth full, so nothing is held back, and the detailed router has
# routed these spots clean.
export TOP_ROUTING_ADJUSTMENTS = M2 0 M3 0 M4 0 M5 0 M6 0 M7 0
export TOP_CONGESTION_ITERATIONS = 100

# fill
export TOP_FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# detailed route threads
export TOP_ROUTE_THREADS = 8
