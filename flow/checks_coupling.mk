# Coupling between the top's wires and an engine's

COUPLING_DIR := build/check_coupling
COUPLING_ODB ?= build/bier_engine/6_final.odb
COUPLING_REPORT ?= runs/coupling_allowance.txt
COUPLING_FAULT_ODB ?= build/bier_engine/5_cts.odb
COUPLING_BAD := $(COUPLING_DIR)/bad
COUPLING = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 2 scripts/coupling_allowance.tcl

.PHONY: check-coupling check-coupling-fault

# Extract the routed engine alone, with the top's wires over it, and those wires alone; then
# time the engine with each and write the allowance
check-coupling:
	@mkdir -p $(COUPLING_DIR)
	set -o pipefail; COUPLING_STEP=extract COUPLING_ODB=$(COUPLING_ODB) COUPLING_DIR=$(COUPLING_DIR) \
	  REPORT=$(COUPLING_REPORT) $(COUPLING) 2>&1 | tee $(COUPLING_DIR)/extract.log
	set -o pipefail; COUPLING_STEP=report COUPLING_ODB=$(COUPLING_ODB) COUPLING_DIR=$(COUPLING_DIR) \
	  REPORT=$(COUPLING_REPORT) $(COUPLING) 2>&1 | tee $(COUPLING_DIR)/report.log

# Each bad input must stop the run with the message that names it: the engine before global
# route (no corridors), a missing rules file, and a copy of check-coupling's outputs whose first
# merged SPEF has a resistor cut short. The last needs check-coupling's outputs.
check-coupling-fault:
	mkdir -p $(COUPLING_BAD)/spef
	! COUPLING_STEP=extract COUPLING_ODB=$(COUPLING_FAULT_ODB) COUPLING_DIR=$(COUPLING_BAD) \
	  REPORT=$(COUPLING_BAD)/no_corridors.txt $(COUPLING) > $(COUPLING_BAD)/no_corridors.log 2>&1
	grep -q "^FAIL no M6 blockages in $(COUPLING_FAULT_ODB)" $(COUPLING_BAD)/no_corridors.txt
	! COUPLING_STEP=extract COUPLING_ODB=$(COUPLING_ODB) COUPLING_RULES=$(COUPLING_BAD)/missing.rules \
	  COUPLING_DIR=$(COUPLING_BAD) REPORT=$(COUPLING_BAD)/no_rules.txt $(COUPLING) > $(COUPLING_BAD)/no_rules.log 2>&1
	grep -q "^FAIL no extraction rules $(COUPLING_BAD)/missing.rules" $(COUPLING_BAD)/no_rules.txt
	cp $(addprefix $(COUPLING_DIR)/,extract.txt lengths.txt dummies.txt base.spef merged_6.spef alone_2.spef \
	  alone_6.spef merged.odb) $(COUPLING_BAD)/spef
	awk '{ print } /^\*RES$$/ && !done { print "1 *1:1"; done = 1 }' $(COUPLING_DIR)/merged_2.spef \
	  > $(COUPLING_BAD)/spef/merged_2.spef
	! COUPLING_STEP=report COUPLING_ODB=$(COUPLING_ODB) COUPLING_DIR=$(COUPLING_BAD)/spef \
	  REPORT=$(COUPLING_BAD)/short_resistor.txt $(COUPLING) > $(COUPLING_BAD)/short_resistor.log 2>&1
	grep -q "^FAIL $(COUPLING_BAD)/spef/merged_2.spef line [0-9]*: unparsed line \"1 \*1:1\"" \
	  $(COUPLING_BAD)/short_resistor.txt
	@echo "coupling check: stopped on the engine without corridors, the missing rules file and the short resistor line"
