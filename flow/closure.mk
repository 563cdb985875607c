# pxr_chip_rev2 closure stage: repair on the routed database, routing of what changed, and the judgement
# Its content, with the closure scripts and the layout stage's key, keys the stage's reuse (scripts/stage.sh).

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
	  $(ECO_RESULTS)/sram_pins.txt $(ECO_RESULTS)/driver_pins.txt $(ECO_RESULTS)/setup_budget.txt
	$(call eco_judge,$(ECO_INPUT),input)
	$(call ECO_SESSION,func,limits,slow,$(ECO_INPUT),eco_func_limits.odb) ECO_SIGNATURES=$(ECO_RESULTS)/signatures.txt \
	  ECO_GUIDES=$(ECO_RESULTS)/guides.txt ECO_SETUP_GUARD_FILE=$(ECO_RESULTS)/setup_guard.txt ECO_SETUP_GUARD=1.0 \
	  ECO_SETUP_GUARD_NETS_FILE=$(ECO_RESULTS)/setup_guard_nets.txt \
	  ECO_SETUP_GUARD_PINS_FILE=$(ECO_RESULTS)/setup_guard_pins.txt ECO_HOLD_GUARD_SLACK=1.5 \
	  ECO_SETUP_BUDGET_FILE=$(ECO_RESULTS)/setup_budget.txt \
	  ECO_SRAM_PINS_FILE=$(ECO_RESULTS)/sram_pins.txt ECO_DRIVER_PINS_FILE=$(ECO_RESULTS)/driver_pins.txt \
	  ECO_ROUTE_VIOLATIONS=$(WORK_HOME)/reports/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)/5_route_drc.rpt
	$(call ECO_SESSION,capture,limits,slow,$(ECO_RESULTS)/eco_func_limits.odb,eco_capture_limits.odb)
	$(call ECO_SESSION,func,hold,fast,$(ECO_RESULTS)/eco_capture_limits.odb,eco_func.odb) \
	  ECO_SETUP_GUARD_FILE=$(ECO_RESULTS)/setup_guard.txt ECO_SETUP_GUARD_NETS_FILE=$(ECO_RESULTS)/setup_guard_nets.txt \
	  ECO_SETUP_GUARD_PINS_FILE=$(ECO_RESULTS)/setup_guard_pins.txt
	$(call ECO_SESSION,shift,hold,both,$(ECO_RESULTS)/eco_func.odb,eco_shift.odb) CORNERS="slow fast" ECO_CAPTURE_TOO=1 \
	  ECO_SETUP_BUDGET_FILE=$(ECO_RESULTS)/setup_budget.txt \
	  ECO_BUDGET_CELLS="sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1" \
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

ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
