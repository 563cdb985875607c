# pxr_chip_rev2 build
# Releases 1.0 and 1.1 build from their own commits (c9bbcce and 37a0519) with make signoff there.

include flow/layout.mk

.PHONY: synth floorplan place place-repair layout check-constraints check-floorplan report-groups signoff-early ci-flow clean-flow


# Placed design against its constraints, and against the floorplan and scan targets
check-constraints: $(SRAM_LIBS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_constraints.tcl) RUN_LOG_NAME_STEM=check_constraints

check-floorplan: $(SRAM_LIBS)
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# Worst setup path of each timing group, after global placement unless REPORT_ODB names another stage
REPORT_ODB ?= 3_3_place_gp.odb
report-groups: $(SRAM_LIBS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_groups.tcl) RUN_LOG_NAME_STEM=report_groups REPORT_ODB=$(REPORT_ODB)

# Laser output setup and hold, one corner a session, after the tree unless LASER_ODB names another stage
LASER_ODB ?= 4_1_cts.odb
.PHONY: laser-timing
laser-timing:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/laser_timing.tcl) RUN_LOG_NAME_STEM=laser_timing_$$corner \
	    LASER_CORNER=$$corner REPORT_ODB=$(LASER_ODB); \
	done

# Setup and hold of one stage in every mode, one corner a session, after global routing unless STAGE_ODB names another
STAGE_ODB ?= 5_1_grt.odb
.PHONY: stage-timing
stage-timing:
	for mode in func shift capture; do for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/stage_timing.tcl) RUN_LOG_NAME_STEM=stage_timing_$${mode}_$$corner \
	    STAGE_CORNER=$$corner STAGE_SDC=$(abspath $(MODE_SDC_DIR))/pxr_chip_$$mode.sdc REPORT_ODB=$(STAGE_ODB) || exit 1; \
	done; done
	grep -h '^stage timing:' $(WORK_HOME)/logs/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)/stage_timing_*.log

# Constraints and taps of the placed design, by the sign-off tool
signoff-early:
	signoff run signoff/pxr_chip_rev2.toml -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-early

# Continuous integration: the flow to global placement and its checks
ci-flow: place
	$(MAKE) check-constraints
	$(MAKE) signoff-early
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)

# Reference model self-test
PYTHON ?= python3

.PHONY: model-test vectors fourstate function ci

model-test:
	$(PYTHON) -m model.test_model

# Vector files from the reference model
vectors:
	$(PYTHON) -m model.gen_vectors

# Four-state reset check in Icarus, on the synthesized netlist with the kit's cell, pad and SRAM models
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FOURSTATE_NETLIST ?= $(RESULTS)/1_2_yosys.v

fourstate:
	test -f $(FOURSTATE_NETLIST) || $(MAKE) synth
	mkdir -p build/fourstate
	rm -f build/fourstate/sim.vvp
	iverilog -g2012 -DFUNCTIONAL -s pxr_fourstate_tb -o build/fourstate/sim.vvp \
	  $(FOURSTATE_NETLIST) tests/fourstate/pxr_fourstate_tb.sv $(FOURSTATE_MODELS) 2>&1 \
	  | grep -v 'sorry: ifnone' || true
	vvp -n build/fourstate/sim.vvp | tee build/fourstate/sim.log
	grep -q '^1 passed, 0 failed$$' build/fourstate/sim.log

# Sign-off checks that need only the sources
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/pxr_chip_rev2.toml -j $(NUM_CORES) --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci

# Memory BIST with a stuck bit in one bank's SRAM, on the RTL
.PHONY: bist-fault
bist-fault:
	JOBS=$(NUM_CORES) scripts/bist_fault.sh . build/bist_fault/rtl

# Stage reuse of make signoff, in a scratch build folder
.PHONY: stage-test
stage-test:
	tests/stage/test_stage.sh

# Everything CI runs, in order of cost
ci: model-test stage-test function bist-fault ci-flow fourstate

# Small picture of the final layout for the README
PICTURE_ODB ?= $(ECO_RESULTS)/6_final.odb
PICTURE_PNG ?= doc/figures/layout_rev2.png
picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=build/picture/layout.def openroad -exit -no_splash scripts/picture_def.tcl
	klayout -zz -rd src=build/picture/layout.def -rd out=$(PICTURE_PNG) -rd width=400 -rd height=820 \
	  -r scripts/layout_picture.py

# Picture of the clk trunk, root, branches and taps over the floorplan, after the tree unless CLOCK_PICTURE_ODB names another stage
CLOCK_PICTURE_ODB ?= $(RESULTS)/4_1_cts.odb
CLOCK_PICTURE_PNG ?= doc/figures/clock_plan.png
.PHONY: clock-picture
clock-picture:
	mkdir -p build/picture
	PICTURE_ODB=$(CLOCK_PICTURE_ODB) PICTURE_SEGMENTS=build/picture/clock_plan.txt PICTURE_TAPS=1 \
	  openroad -exit -no_splash scripts/clock_picture.tcl
	klayout -zz -rd src=build/picture/clock_plan.txt -rd out=$(CLOCK_PICTURE_PNG) -rd width=400 -rd height=820 \
	  -r scripts/clock_picture.py

include flow/closure.mk

include flow/handoff.mk


# Full sign-off from the sources: the revision's layout, GDS and hand-off views, the sign-off command and the
# project's own checks on its final database
# Each verdict is kept, so that a miss in the sign-off command does not stop the own checks, and the target fails at the end.
SIGNOFF_DIR := build/signoff/pxr_chip_rev2
OWN_DIR := build/own
.PHONY: signoff own-checks
# A stage whose inputs' content equals that of an earlier run in this build folder is reused (scripts/stage.sh).
STAGE = NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) scripts/stage.sh
signoff:
	$(STAGE) layout $(MAKE) layout
	$(STAGE) closure $(MAKE) eco
	$(STAGE) final-gds $(MAKE) final-gds
	$(STAGE) handoff $(MAKE) handoff
	signoff run signoff/pxr_chip_rev2.toml -j $(NUM_CORES) --record --out $(SIGNOFF_DIR); echo $$? > build/signoff.rc
	$(MAKE) own-checks; echo $$? > build/own.rc
	grep -H . build/signoff.rc build/own.rc
	test "$$(cat build/signoff.rc build/own.rc | sort -u)" = 0

# Own checks on the closure stage's database, with the SRAM check in shift and the capture test against synthesis
own-checks:
	OWN_VARIANT=$(ECO_VARIANT) OWN_FLOORPLAN=$(RESULTS)/2_floorplan.odb OWN_SRAM_IDLE=1 \
	  OWN_CAPTURE_REFERENCE=$(RESULTS)/1_2_yosys.v scripts/own_checks.sh $(OWN_DIR) $(SIGNOFF_DIR)

# scan_en timed from its pad on release 1.1's layout, at the clock edge and within the tester's window
# RELEASE_1_1 is a checkout of commit 37a0519 in which make signoff has run.
RELEASE_1_1 ?= build/release_1_1
.PHONY: scan-en-case
scan-en-case:
	scripts/scan_en_case.sh $(RELEASE_1_1) build/scan_en_case $(NUM_CORES)

# Integration documents and the hand-off check
PINOUT_ODB ?= $(ECO_RESULTS)/6_final.odb
PINOUT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
PINOUT_SPEC ?= doc/spec.rst
PINOUT_RUN ?=
.PHONY: pinout spare-table check-handoff
pinout: $(SRAM_LIBS)
	ODB=$(PINOUT_ODB) RUN="$(PINOUT_RUN)" SPEC=$(PINOUT_SPEC) INTERFACE=doc/interface.rst SDC=$(MODE_SDC_DIR)/pxr_chip_func.sdc \
	  LIBS="$(PINOUT_LIBS)" OUT=doc/pinout.rst openroad -no_splash -threads 1 -exit scripts/pinout.tcl

SPARE_USED ?=
spare-table:
	ODB=$(PINOUT_ODB) RUN="$(PINOUT_RUN)" USED=$(SPARE_USED) OUT=$(OWN_DIR)/spares TABLE=doc/spare_cells_table.rst \
	  openroad -no_splash -threads 1 -exit scripts/check_spares.tcl

check-handoff: $(SRAM_LIBS)
	FLOW_HOME=$(FLOW_HOME) SRAM_LIB_DIR=$(WORK_HOME)/lib scripts/check_handoff.sh $(HANDOFF) build/check_handoff
