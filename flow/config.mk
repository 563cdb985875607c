# pxr_chip flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = pxr_chip
export DESIGN_NICKNAME = pxr_chip
export PLATFORM = ihp-sg13g2

# Sources
RTL_FILES ?= $(PROJECT_DIR)/rtl/pxr_pkg.sv $(filter-out %/pxr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/sdc/pxr_chip_func.sdc
export FUNC_SDC = $(FLOW_DIR)/sdc/pxr_chip_func.sdc

# Line buffer macro, with the timing views that the build copies
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners: map and size at slow, repair at all three
# The typical corner is loaded for its limits: the SRAM inputs allow 0.476 ns of slew there and 0.595 ns at slow.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow typ fast
export HOLD_SLACK_MARGIN = 0.12

# Design repair margins for the routed result
# The third pass's routed and extracted design read slews up to 30% above the placement estimate on long nets (the
# scan_en and test_mode trees reached 3.28 ns against 2.507 ns at slow, the SRAM A_DIN pins 0.82 ns against 0.595),
# and SRAM A_DOUT loads up to 29% above (82.5 fF against 64), so the repair aims that far inside each limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Wire parasitics for every estimate, matched to the extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7273
export CLOCK_GATE_MIN_REGISTERS = 8
export DONT_USE_CELLS = sg13g2_IOPad*

# Pad ring, in the pad table's order: west and east from bottom to top, north and south from left to right
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export IO_WEST_PINS = \
  u_pad_vdd_west_0 u_pad_vss_west_0 u_pad_iovss_west_0 u_pad_vdd_west_1 \
  u_pad_vid_b_0 u_pad_vid_b_1 u_pad_vid_b_2 u_pad_vid_b_3 \
  u_pad_vid_b_4 u_pad_vid_b_5 u_pad_vid_b_6 u_pad_vid_b_7 \
  u_pad_vid_g_0 u_pad_vid_g_1 u_pad_vid_g_2 u_pad_vid_g_3 u_pad_vid_g_4 u_pad_vid_g_5 \
  u_pad_vid_clk u_pad_vid_g_6 u_pad_vid_g_7 \
  u_pad_vid_r_0 u_pad_vid_r_1 u_pad_vid_r_2 u_pad_vid_r_3 \
  u_pad_vid_r_4 u_pad_vid_r_5 u_pad_vid_r_6 u_pad_vid_r_7 \
  u_pad_vid_hsync u_pad_vid_vsync u_pad_vid_de \
  u_pad_vss_west_1 u_pad_iovdd_west_0 u_pad_vdd_west_2 u_pad_vss_west_2
export IO_EAST_PINS = \
  u_pad_iovdd_east_0 u_pad_iovss_east_0 \
  u_pad_las_b_0 u_pad_las_b_1 u_pad_las_b_2 u_pad_las_b_3 u_pad_las_b_4 \
  u_pad_las_b_5 u_pad_las_b_6 u_pad_las_b_7 u_pad_las_b_8 u_pad_las_b_9 \
  u_pad_las_g_0 u_pad_las_g_1 u_pad_las_g_2 u_pad_las_g_3 u_pad_las_g_4 u_pad_las_g_5 \
  u_pad_las_clk u_pad_las_g_6 u_pad_las_g_7 u_pad_las_g_8 u_pad_las_g_9 \
  u_pad_las_r_0 u_pad_las_r_1 u_pad_las_r_2 u_pad_las_r_3 u_pad_las_r_4 \
  u_pad_las_r_5 u_pad_las_r_6 u_pad_las_r_7 u_pad_las_r_8 u_pad_las_r_9 \
  u_pad_las_valid u_pad_iovdd_east_1 u_pad_iovss_east_1
export IO_NORTH_PINS = \
  u_pad_vdd_north_0 u_pad_iovss_north_0 \
  u_pad_test_mode u_pad_rst_n u_pad_clk u_pad_mir_sync u_pad_scan_en \
  u_pad_iovdd_north_0 u_pad_vss_north_0
export IO_SOUTH_PINS = \
  u_pad_vdd_south_0 u_pad_iovss_south_0 \
  u_pad_spi_cs_n u_pad_spi_sck u_pad_spi_mosi u_pad_spi_miso \
  u_pad_iovdd_south_0 u_pad_vss_south_0
export IO_PAD_GAP = 5
export DONT_BUFFER_PORTS = 1

# Floorplan: the outline frozen with the RTL, core ring between pads and rows
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export DIE_WIDTH = 1827
export DIE_HEIGHT = 3705
export CORE_BOX = 355.2 355.32 1471.2 3349.08
export PAD_TO_CORE = 35
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/netlist_edits.tcl

# Macro column
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_column.tcl
export MACRO_PIN_HALO = 10
export MACRO_SIDE_HALO = 10
export MACRO_COLUMN_WEST = 200
export CHANNEL_ROWS = 13

# Rows, decap and spare reservations
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export DECAP_PERCENT = 4
export SPARE_REACH = 150
export SPARE_GROUP_WIDTH = 16

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/test_pin_nets.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SCAN_CHAINS = 24
export SCAN_BAND = 50
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/rebuffer_chains.tcl

# Clock trees: at most eight loads on each buffer, repair after the constraints are read again
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LASER_DELAY_CELLS = 2

# Registers farther than CLOCK_SINK_REACH from their tree buffer get a buffer of their own (flow/clock_far_sinks.tcl)
# At 400 um, a leaf buffer in the channel above bank 6 kept six registers two SRAMs away (306 um on average), whose
# clock pins read 185 ps of slew at typical against 150 ps.
export CLOCK_SINK_REACH = 250

# Clock gates whose output wire reaches farther than CLOCK_GATE_REACH get a tree buffer beside them to drive it
# (flow/clock_gate_drivers.tcl). The kit's only gate with a test enable, sg13g2_slgcp_1, drove bank 6's gated tree
# root 265 um away (232 fF, 1.47 ns of slew at slow), and clocked its 48 read registers 0.7 to 0.8 ns late.
export CLOCK_GATE_REACH = 60
export CLOCK_GATE_BUFFER = sg13g2_buf_8

# SRAM input nets whose macro pins span more than two banks get a buffer for each group of banks
# (flow/sram_input_buffers.tcl)
export SRAM_INPUT_REACH = 300
export SRAM_INPUT_BUFFER = sg13g2_buf_4
export SRAM_INPUT_REPEATER = sg13g2_buf_16

# Buffers from the clk pad to its tree's root (flow/pad_clock_buffers.tcl); the vid_clk and spi_sck pads drive
# about 0.5 mm to their multiplexers and pass their slew limit
export CLOCK_PAD_BUFFER_PORTS = clk
export CLOCK_PAD_BUFFER_CELL = sg13g2_buf_16
export CLOCK_PAD_BUFFER_SPACING = 700

# Clock balance: pad early branches of clk with buffers up to the 97th percentile of the sink latencies
export CLOCK_BALANCE = 1
export CLOCK_BALANCE_CELL = sg13g2_buf_4
export CLOCK_BALANCE_STEP = 0.128
export CLOCK_BALANCE_PERCENTILE = 97
export CLOCK_BALANCE_PASSES = 3
export CLOCK_BALANCE_ROUTING_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# Routing layers: signals on Metal1 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Antennas: diodes on every net within 30% of the limit after global routing, and no repair rounds after detailed
# routing; the closure stage's rounds take any net that still breaks the limit (flow/grt_antennas.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_antennas.tcl
export ANTENNA_RATIO_MARGIN = 30
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Closure stage: sizing for slew, load and setup, then hold repair by mode
# Every resized cell's nets are routed again. On the third pass's database that made func setup and the fast
# corner's slew worse (runs/closure_sizing_trial.rst); on the fourth pass's it took func setup at slow from -1.011
# to -0.879 ns and the slow corner's slew misses from 81 to 39 with no figure worse, where hold repair alone left
# one figure worse (runs/fourth_full_pass.rst). The stage's judge fails the run on any worse figure.
export ECO_SIZE_FOR_LIMITS = 1
export ECO_SIZE_FOR_SETUP = 1

# Fill cells only, since decap cells in the gaps break the kit's Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
