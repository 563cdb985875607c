# pxr_chip_rev2 layout stage: settings and targets from synthesis to the routed database
# Its content, with the RTL and the flow's scripts, keys the stage's reuse (scripts/stage.sh).

FLOW_HOME ?= /opt/orfs/flow
# Thread count: the flow repeats its result exactly only at a fixed count, which also keys the reuse of a stage
NUM_CORES ?= 14
FLOW_VARIANT ?= rev2
DESIGN_CONFIG := $(abspath flow/rev2/config.mk)
MODE_SDC_DIR := flow/rev2
WORK_HOME := $(abspath build/flow)
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

# SRAM timing views for the flow
# The kit's views give A_DOUT a max_capacitance of 6.4e-14, a figure in farads in a library in picofarads, which
# the resizer reads as no load at all. The copies take the 0.064 pF at which the tables end.
SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(WORK_HOME)/lib/$(SRAM)_$(corner).lib)

$(WORK_HOME)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Flow stages, global placement last
synth: $(SRAM_LIBS)
	$(ORFS) synth

floorplan: $(SRAM_LIBS)
	$(ORFS) floorplan

place: $(SRAM_LIBS)
	$(ORFS) 3_3_place_gp

# Placement with slew, load and timing repair
place-repair: $(SRAM_LIBS)
	$(ORFS) 3_6_place_repair_timing

# Clock trees, hold repair by corner and mode, routing, fill cells and the merged GDS
layout: $(SRAM_LIBS)
	$(ORFS) cts
	$(MAKE) mode-hold
	$(ORFS) finish

# Hold at the fast corner alone in func mode, then in shift and capture, each in a session of its own
# Capture times scan_en within the tester's window, so its session first repairs the scan_en tree's slew and load.
# The result replaces the flow's copy of the tree stage, so that global routing starts from it.
MODE_HOLD_ODB := $(RESULTS)/4_2_capture_hold.odb
MODE_HOLD = $(ORFS) run RUN_SCRIPT=$(abspath flow/mode_hold.tcl)
.PHONY: mode-hold
mode-hold: $(MODE_HOLD_ODB)

$(MODE_HOLD_ODB): $(RESULTS)/4_1_cts.odb flow/mode_hold.tcl flow/rev2/mode_limits.tcl flow/corner_views.tcl \
  $(MODE_SDC_DIR)/pxr_chip_func.sdc $(MODE_SDC_DIR)/pxr_chip_shift.sdc $(MODE_SDC_DIR)/pxr_chip_capture.sdc
	rm -f $(RESULTS)/4_2_func_fast_hold.odb $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_2_capture_limits.odb $@
	$(MODE_HOLD) RUN_LOG_NAME_STEM=4_2_func_fast_hold MODE_SDC=$(abspath $(MODE_SDC_DIR)/pxr_chip_func.sdc) MODE_CORNER=fast \
	  MODE_INPUT_ODB=4_1_cts.odb MODE_OUTPUT_ODB=4_2_func_fast_hold.odb
	$(MODE_HOLD) RUN_LOG_NAME_STEM=4_2_shift_hold MODE_SDC=$(abspath $(MODE_SDC_DIR)/pxr_chip_shift.sdc) \
	  MODE_INPUT_ODB=4_2_func_fast_hold.odb MODE_OUTPUT_ODB=4_2_shift_hold.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/rev2/mode_limits.tcl) RUN_LOG_NAME_STEM=4_2_capture_limits \
	  MODE_SDC=$(abspath $(MODE_SDC_DIR)/pxr_chip_capture.sdc) MODE_CORNER=slow \
	  MODE_INPUT_ODB=4_2_shift_hold.odb MODE_OUTPUT_ODB=4_2_capture_limits.odb
	$(MODE_HOLD) RUN_LOG_NAME_STEM=4_2_capture_hold MODE_SDC=$(abspath $(MODE_SDC_DIR)/pxr_chip_capture.sdc) \
	  MODE_INPUT_ODB=4_2_capture_limits.odb MODE_OUTPUT_ODB=4_2_capture_hold.odb
	cp $@ $(RESULTS)/4_cts.odb
