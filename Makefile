# pxr_chip_rev2 build
# Releases 1.0 and 1.1 build from their own commits (c9bbcce and 37a0519) with make signoff there.

FLOW_HOME ?= /opt/orfs/flow
# Thread count: the flow repeats its result exactly only at a fixed count, and the revision's recorded runs used 11
NUM_CORES ?= 11
FLOW_VARIANT ?= rev2
DESIGN_CONFIG := $(abspath flow/rev2/config.mk)
MODE_SDC_DIR := flow/rev2
WORK_HOME := $(abspath build/flow)
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place place-repair layout check-constraints check-floorplan report-groups signoff-early ci-flow clean-flow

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

# Everything CI runs, in order of cost
ci: model-test function bist-fault ci-flow fourstate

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

# Closure on the routed database: repair in func, shift and capture, then route what changed and judge the result
# The result is the flow's fill stage of its own variant, which the flow's final report and GDS steps then take.
ECO_VARIANT ?= rev2_eco
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pxr_chip/$(ECO_VARIANT)
ECO_INPUT := $(RESULTS)/6_final.odb
# A repair session: mode, repair, corner, input and output database
# Hold is repaired to 0.12 ns, since the new buffers' nets are estimated and routing took up to 0.086 ns of a
# 0.05 ns margin on the fourth pass (capture at fast, -0.036 ns after routing). Setup is sized to a 0.10 ns margin,
# since the routed result read up to 44 ps below the session's own figure on the seventh pass's database.
ECO_SESSION = $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=eco_$(1)_$(2)_$(3) \
  ECO_MODE=$(1) ECO_REPAIR=$(2) ECO_CORNER=$(3) ECO_SDC=$(abspath $(MODE_SDC_DIR))/pxr_chip_$(1).sdc \
  ECO_SPEF=$(ECO_RESULTS)/input_%s.spef ECO_DRIVER_BUFFER=sg13g2_buf_8 ECO_HOLD_MARGIN=0.12 ECO_SETUP_ROUNDS=8 ECO_SETUP_MARGIN=0.10 \
  ECO_INPUT_ODB=$(4) ECO_OUTPUT_ODB=$(ECO_RESULTS)/$(5)
.PHONY: eco eco-repair eco-route
eco:
	$(MAKE) eco-repair
	$(MAKE) eco-route

# Judge a database in every mode at both corners
# Each corner is extracted once, and its three modes are then timed side by side, one thread each.
define eco_judge
	@for corner in slow fast; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_extract_$(2)_$$corner \
	    ECO_INPUT_ODB=$(1) ECO_CORNER=$$corner ECO_SPEF=$(ECO_RESULTS)/$(2)_$$corner.spef >/dev/null || exit 1; \
	  test -s $(ECO_RESULTS)/$(2)_$$corner.spef || exit 1; \
	  pids=; \
	  for mode in func shift capture; do \
	    echo "eco judge: timing $(2) in $$mode at $$corner"; \
	    $(ECO_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(abspath flow/eco_judge.tcl) RUN_LOG_NAME_STEM=eco_judge_$(2)_$${mode}_$$corner \
	      ECO_INPUT_ODB=$(1) ECO_CORNER=$$corner ECO_MODE=$$mode ECO_SDC=$(abspath $(MODE_SDC_DIR))/pxr_chip_$$mode.sdc \
	      ECO_SPEF=$(ECO_RESULTS)/$(2)_$$corner.spef ECO_FIGURES=$(ECO_RESULTS)/$(2)_$${mode}_$$corner.figures >/dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	done
endef

# Judge the input, size for setup at slow, then repair hold
# A second limits session in capture sizes the scan_en tree, which func leaves out as a constant. On the revision's
# first pass an antenna diode from routing put one of its buffers at 306.6 fF against 300 fF in capture at slow.
# Shift comes last, at both corners, since the router's guides load in no later session once hold buffers are added.
eco-repair:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/*.odb $(ECO_RESULTS)/*.spef $(ECO_RESULTS)/*.figures $(ECO_RESULTS)/eco_judgement.rpt \
	  $(ECO_RESULTS)/setup_guard.txt $(ECO_RESULTS)/setup_guard_nets.txt $(ECO_RESULTS)/setup_guard_pins.txt \
	  $(ECO_RESULTS)/sram_pins.txt $(ECO_RESULTS)/driver_pins.txt
	$(call eco_judge,$(ECO_INPUT),input)
	$(call ECO_SESSION,func,limits,slow,$(ECO_INPUT),eco_func_limits.odb) ECO_SIGNATURES=$(ECO_RESULTS)/signatures.txt \
	  ECO_GUIDES=$(ECO_RESULTS)/guides.txt ECO_SETUP_GUARD_FILE=$(ECO_RESULTS)/setup_guard.txt ECO_SETUP_GUARD=1.0 \
	  ECO_SETUP_GUARD_NETS_FILE=$(ECO_RESULTS)/setup_guard_nets.txt \
	  ECO_SETUP_GUARD_PINS_FILE=$(ECO_RESULTS)/setup_guard_pins.txt ECO_HOLD_GUARD_SLACK=1.5 \
	  ECO_SRAM_PINS_FILE=$(ECO_RESULTS)/sram_pins.txt ECO_DRIVER_PINS_FILE=$(ECO_RESULTS)/driver_pins.txt \
	  ECO_ROUTE_VIOLATIONS=$(WORK_HOME)/reports/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)/5_route_drc.rpt
	$(call ECO_SESSION,capture,limits,slow,$(ECO_RESULTS)/eco_func_limits.odb,eco_capture_limits.odb)
	$(call ECO_SESSION,func,hold,fast,$(ECO_RESULTS)/eco_capture_limits.odb,eco_func.odb) \
	  ECO_SETUP_GUARD_FILE=$(ECO_RESULTS)/setup_guard.txt ECO_SETUP_GUARD_NETS_FILE=$(ECO_RESULTS)/setup_guard_nets.txt \
	  ECO_SETUP_GUARD_PINS_FILE=$(ECO_RESULTS)/setup_guard_pins.txt
	$(call ECO_SESSION,shift,hold,both,$(ECO_RESULTS)/eco_func.odb,eco_shift.odb) CORNERS="slow fast" ECO_CAPTURE_TOO=1 \
	  ECO_SETUP_GUARD_NETS_FILE=$(ECO_RESULTS)/setup_guard_nets.txt ECO_SETUP_GUARD_PINS_FILE=$(ECO_RESULTS)/setup_guard_pins.txt \
	  ECO_SRAM_PINS_FILE=$(ECO_RESULTS)/sram_pins.txt ECO_DRIVER_PINS_FILE=$(ECO_RESULTS)/driver_pins.txt

# Route, then judge the result against the input in every mode and corner
# A result worse in any figure is rejected: the routed input then goes on unchanged as this variant's fill stage,
# so that the stage never hands on a mode or corner worse than it found. The judgement report says which was taken.
# A judge that can't read its figures stops the flow.
eco-route:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/result_*.figures $(ECO_RESULTS)/eco_judgement.rpt
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route ECO_SIGNATURES=$(ECO_RESULTS)/signatures.txt \
	  ECO_GUIDES=$(ECO_RESULTS)/guides.txt \
	  ECO_ROUTE_ITERATIONS=10 ECO_ROUTE_ROUNDS=4 ECO_ANTENNA_ROUNDS=5 \
	  ECO_INPUT_ODB=$(ECO_RESULTS)/eco_shift.odb ECO_OUTPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(call eco_judge,$(ECO_RESULTS)/6_1_fill.odb,result)
	tclsh flow/eco_compare.tcl $(ECO_RESULTS) input result $(ECO_RESULTS)/eco_judgement.rpt; rc=$$?; \
	if [ $$rc = 0 ]; then \
	  echo "eco: result taken" | tee -a $(ECO_RESULTS)/eco_judgement.rpt; \
	elif [ $$rc = 1 ]; then \
	  cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill_rejected.odb; \
	  cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/; \
	  echo "eco: result rejected, the routed input goes on unchanged" | tee -a $(ECO_RESULTS)/eco_judgement.rpt; \
	else \
	  exit 1; \
	fi
	$(ECO_ORFS) do-6_report do-gds

# Sealed and filled GDS for sign-off and hand-off
FINAL_GDS := build/final/pxr_chip_rev2.gds
.PHONY: final-gds
final-gds:
	mkdir -p build/final
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r scripts/finish_gds.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(FINAL_GDS) \
	  -rd threads=$(NUM_CORES)

# Hand-off views: GDS, netlist, SPEF, constraints, and an abstract with one timing view per corner
HANDOFF := build/handoff
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
# Each corner's Liberty comes from a session that loads that corner's views alone. Each corner's SPEF is extracted
# as the sign-off timing extracts it: the kit's rules, the technology LEF's cut resistances, capacitance scaled.
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_LOGS := build/handoff_logs
HANDOFF_SDC := $(MODE_SDC_DIR)
.PHONY: handoff
handoff: $(SRAM_LIBS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(FINAL_GDS) $(HANDOFF)/pxr_chip.gds
	NETLIST_ODB=$(ECO_RESULTS)/6_final.odb NETLIST_OUT=$(HANDOFF)/pxr_chip.v \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist.log
	cp $(HANDOFF_SDC)/pxr_chip_func.sdc $(HANDOFF_SDC)/pxr_chip_shift.sdc $(HANDOFF_SDC)/pxr_chip_capture.sdc $(HANDOFF)/
	for corner in slow typ fast; do \
	  rm -f $(ECO_RESULTS)/pxr_chip_$$corner.lib; \
	  $(ECO_ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(ECO_RESULTS)/pxr_chip_$$corner.lib $(HANDOFF)/ || exit 1; \
	  SPEF_ODB=$(ECO_RESULTS)/6_final.odb SPEF_CORNER=$$corner SPEF_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	    SPEF_TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef SPEF_OUT=$(HANDOFF)/pxr_chip_$$corner.spef \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$$corner.log || exit 1; \
	  test -s $(HANDOFF)/pxr_chip_$$corner.spef || exit 1; \
	done
	cp $(ECO_RESULTS)/pxr_chip.lef $(HANDOFF)/

# Full sign-off from the sources: the revision's layout, GDS and hand-off views, the sign-off command and the
# project's own checks on its final database
# Each verdict is kept, so that a miss in the sign-off command does not stop the own checks, and the target fails at the end.
SIGNOFF_DIR := build/signoff/pxr_chip_rev2
OWN_DIR := build/own
.PHONY: signoff own-checks
signoff:
	$(MAKE) layout
	$(MAKE) eco
	$(MAKE) final-gds
	$(MAKE) handoff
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
