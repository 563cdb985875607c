# pxr_chip_rev2 flow settings

REV2_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(REV2_DIR)/../config.mk

# The release's scripts find their neighbours in the design folder
export DESIGN_DIR = $(FLOW_DIR)

# Synthesis: the inferred clock gates' test enable on scan_en
export SYNTH_SCRIPT = $(REV2_DIR)/synth.tcl

# Floorplan: the release's netlist edits, with each bank gate's test enable on its own tie cell
export POST_FLOORPLAN_TCL = $(REV2_DIR)/floorplan_hook.tcl

# Placement: scan chains, then the bank gates and their tie cells beside their macros
export POST_GLOBAL_PLACE_TCL = $(REV2_DIR)/global_place_hook.tcl

# Clock distribution of clk: the release's tree from the pad buffers, balance and repair (flow/post_cts.tcl)
# CLOCK_PLAN=1 builds the planned trunk, branches and taps of flow/rev2/clock_plan.tcl instead. It was judged at the
# tree stage and global route only, and its detailed routing has not converged.
CLOCK_PLAN ?= 0
ifeq ($(CLOCK_PLAN),1)
export PRE_CTS_TCL = $(REV2_DIR)/clock_plan.tcl
export POST_CTS_TCL = $(REV2_DIR)/post_cts.tcl
export CLOCK_PLAN_CELL = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 1000
export CLOCK_TAP_LOADS = 320
export CLOCK_TAP_SPAN = 800
export CLOCK_GATE_SPAN = 400
export CLOCK_PAD_BUFFER_PORTS =
endif

# Stage reports: the stock metrics report adds minutes to each stage, and the stage timing and the own checks read
# the stages that matter
export SKIP_REPORT_METRICS = 1

# Routing stage and the tree stage's balance: clock nets from Metal3 up (flow/route_layers.tcl)
export MIN_CLOCK_ROUTING_LAYER = Metal3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
