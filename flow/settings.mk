# Flow settings by stage

# design
DESIGN = sumbawa_dbe
TAPS = 2

# kit views, the same as the sign-off kit reads
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
WIRE_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULE_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Cells never used by synthesis or repair. and2_0 beside o21ai_0, a311oi_1 or a decap cell
# broke npc.2 in 22 places of the first routed layout.
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__and2_0

# Map registers only to flops whose scan twin has the same pins plus SCD and SCE, and keep
# delay cells for hold repair.
SYNTH_DONT_USE = sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* \
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp* \
    sky130_fd_sc_hd__clkdlybuf4* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*

# synthesis
SYNTH_ABC_DELAY_PS = 10000
SYNTH_LCU_MAP = +/choices/kogge-stone.v

# floorplan
CORE_UTILIZATION = 46
CORE_ASPECT = 2
# core of the RTL freeze (release 1.0), in um
CORE_SIZE = 2983.56 1490.56
DIE_MARGIN = 10
MACRO_CHANNEL = 60
MACRO_TOP_PITCH = 6.9
MACRO_TOP_OFFSET = 0.8
MACRO_TOP_TOLERANCE = 0.3
MACRO_TOP_SEARCH_ROWS = 40
SOUTH_STRIP_MIN = 350
# macro plan: row, column and role of each macro
MACRO_PLAN = north 1 bank0 middle 1 bank1 north 3 histogram_usb_re north 4 histogram_usb_im \
    north 5 buffer_usb middle 3 histogram_lsb_re middle 4 histogram_lsb_im middle 5 buffer_lsb
# columns kept free of macros for logic: column and width (um)
MACRO_SPARE_COLUMNS = 2 479.78
# gap between the macro rows, orientation of the middle row, and depth (um) of the soft
# blockage along the pin edges of every macro
MACRO_ROW_CHANNEL = 110
MIDDLE_ROW_ORIENT = MX
PIN_EDGE_BLOCKAGE = 15
ROW_HALO = 2
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14
SOUTH_PIN_LAYER = met2
WEST_PIN_LAYER = met3
PIN_PITCH = 9.2
SOUTH_GROUP_CENTRES = 0.20 0.50 0.84
WEST_PIN_START = 40
DONT_TOUCH_CELLS = *.u_gate.u_cell *.u_gate0.u_cell *.u_gate1.u_cell *.u_select.u_*

# power grid
PDN_RAIL_WIDTH = 0.48
PDN_MET4_WIDTH = 1.6
PDN_MET4_PITCH = 60
PDN_MET5_WIDTH = 3.2
PDN_MET5_PITCH = 60

# scan
SCAN_CHAINS = 8
SCAN_EXCLUDE = occ_samp occ_sub aclk_select
SCAN_DOMAINS = occ_samp aclk_select occ_sub
# flop order within a domain: serpentine (of SCAN_BAND wide columns) or tour (the shortest
# path found, searched on a grid of SCAN_BAND squares)
SCAN_ORDER = tour
SCAN_BAND = 20
SYNC_FIRST_STAGE = *.stage1_reg
LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
SCAN_OUT_BUFFER = sky130_fd_sc_hd__buf_2

# placement
# Target density of global placement. At 0.60 the cells of each group pack closer than at
# 0.50, which cut the wire of the route guides by 3% with no overflow.
PLACE_DENSITY = 0.60
# registers placed beside the macro pins that they drive (inputs), also beside those that
# they take (all), or left to the placer (none), and their distance (um) from the soft
# blockage along the pin edge
PIN_REGISTERS = all
PIN_REGISTER_OFFSET = 5
GPL_ROUTABILITY_DRIVEN = 0
PORT_BUFFER = sky130_fd_sc_hd__buf_4

# Place for wirelength only. The repairs inside timing-driven placement had not finished the
# first of their two rounds after 18 minutes at 46,000 nets, which no CI run can afford.
GPL_TIMING_DRIVEN = 0
# overflows at which timing-driven placement weights the nets again, and the share (%) of
# nets that it weights
GPL_TIMING_OVERFLOWS = 0.3
GPL_TIMING_NETS_PERCENT = 10

# clock tree: buffers of the leaf trees under the taps. The tree builder's own choice,
# clkbuf_16 throughout, drew 9.7 mW of the 15.1 mW clock power of release 1.0, and clkbuf_8
# with split leaves took 18% off the clock power estimate at global route.
CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_8

# clock tree: hold margin (ns) of the repair in each test mode. Twice the functional margin,
# because no later stage repairs hold in these modes.
HOLD_MARGIN = 0.1

# routing layers
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4

# global route: macro inputs driven from further than the reach (um) get a buffer at the pin
MACRO_INPUT_REACH = 100
MACRO_INPUT_BUFFER = sky130_fd_sc_hd__buf_2
# margin (%) on slew and capacitance limits in the repair at global route
ROUTE_DESIGN_MARGIN = 25
# longest run (um) of a net that is still over the slew target after that repair; 600 um of
# met1 at the slow corner's 1.66 ohm/um adds about 0.1 ns of slew
ROUTE_SPLIT_LENGTH = 600
# longest net (um) that the first repair at global route leaves unbuffered, as long as the
# split length above. Every one of the 59 routed nets of release 1.0 that carried ten or more
# antenna diodes was longer than 637 um, and the detailed route of f0d8b1f left a 1.4 mm net
# with 33 diodes over its ratio
ROUTE_MAX_WIRE_LENGTH = 600

# Setup and hold margins (ns) of the repairs at global route in functional mode. The
# clean-checkout run of 4d36e20 ended +0.106 ns setup and +0.045 ns hold on its extracted
# layout after -0.248 and +0.059 ns at global route, against goals of 0.2 and 0.05 ns.
ROUTE_SETUP_MARGIN = 0.1
ROUTE_HOLD_MARGIN = 0.1
# share (%) of the paths with slack on which the first repair at global route takes back
# power, and the setup slack (ns) that it leaves them
ROUTE_RECOVER_POWER = 100
ROUTE_RECOVER_MARGIN = 0.5

# detailed route: antenna repair rounds and router restarts while violations remain
ANTENNA_ROUNDS = 5
EXTRA_ROUTE_PASSES = 2

# final layout: most macro inputs buffered beside the pin, and most signal nets over 600 um
# with ten or more antenna diodes, that the own check allows
MAX_MACRO_INPUT_BUFFERS = 60
MAX_DIODE_NETS = 20
# final layout: longest Manhattan distance (um) from a macro read data pin to the register
# that takes the read
MAX_READ_REGISTER_DISTANCE = 150

# ECO on the routed database: margins (ns) on the extracted slack, the setup and hold goals
# of release 1.1 (0.2 and 0.05 ns) plus 0.05 and 0.02 ns. The flow's extraction of the routed
# layout of release 1.0 timed within 1 ps of sign-off. In the clean-checkout run of 4d36e20
# the repair stopped with RSZ-0074 because the stage had loaded no global routes into the
# router; it now loads routes made from the routed wires, and a repair that stops fails the
# stage.
ECO_SETUP_MARGIN = 0.25
ECO_HOLD_MARGIN = 0.07
# margin (%) on slew and capacitance limits, for the gap between own and sign-off extraction
ECO_DESIGN_MARGIN = 10
# distance (um) from where the repair put it within which a new or resized cell takes the
# place of fill, clear of the wires that the ECO keeps; the repair on the layout of 895d6f5 put a buffer over
# an SRAM, 54 um from the nearest such place
ECO_FILL_WINDOW = 100
# skew (ns) of each fast clock, on the extracted parasitics at the slow corner, above which
# the ECO takes delay cells of the balance stages out of the latest taps (flow/clock_trim.tcl);
# the target of the statement of work is 0.6 ns, and the margin covers the change of the
# touched nets' wires in the ECO route
CLOCK_TRIM_SKEW = 0.45
# router iterations of the ECO, after which a route with violations is rejected
ECO_ROUTE_ITERATIONS = 20
