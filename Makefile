# pxr_chip build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
WORK_HOME := $(abspath build/flow)
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place ci-flow check-floorplan signoff-early clean-flow

# SRAM timing views for the flow
# The kit's views give A_DOUT a max_capacitance of 6.4e-14, a figure in farads in a library in picofarads, which
# the resizer reads as no load at all. The copies take the 0.064 pF at which the tables end.
SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(WORK_HOME)/lib/$(SRAM)_$(corner).lib)

$(WORK_HOME)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Flow stages
synth: $(SRAM_LIBS)
	$(ORFS) synth

floorplan: $(SRAM_LIBS)
	$(ORFS) floorplan

place: $(SRAM_LIBS)
	$(ORFS) 3_3_place_gp

# Placed design against the floorplan and scan targets
check-floorplan: $(SRAM_LIBS)
	openroad -exit -no_splash -threads $(NUM_CORES) -log $(LOGS)/check_floorplan.log \
	  scripts/check_floorplan.tcl

# Constraints and taps of the placed design
signoff-early:
	signoff run signoff/pxr_chip.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-early

# Continuous integration: flow to global placement, early sign-off, floorplan check
ci-flow: place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/pxr_chip/$(FLOW_VARIANT)
