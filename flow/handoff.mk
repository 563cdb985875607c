# pxr_chip_rev2 GDS and hand-off views of the closure stage's database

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
