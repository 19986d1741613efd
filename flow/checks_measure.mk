# Measurements that sign-off does not make

MEASURE_DIR := build/check_measure
MEASURE_ENGINE_ODB ?= build/bier_engine/6_final.odb
MEASURE_TOP_ODB ?= build/bier_fwd/6_final.odb
MEASURE_ENGINE_LEF ?= build/bier_engine/bier_engine.lef

# the planted faults start from the placed engine, and the top's from its final database
MEASURE_FAULT_ODB ?= build/bier_engine/4_place.odb
MEASURE_BAD := $(MEASURE_DIR)/bad

MEASURE = MEASURE_DIR=$(MEASURE_DIR) ENGINE_LEF=$(MEASURE_ENGINE_LEF) openroad -no_init -no_splash -exit -threads 2
MEASURE_ENGINE = MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_ENGINE_ODB) $(MEASURE)
MEASURE_TOP = MEASURE_LEVEL=bier_fwd MEASURE_ODB=$(MEASURE_TOP_ODB) $(MEASURE)
MEASURE_FAULTY = MEASURE_DIR=$(MEASURE_BAD) ENGINE_LEF=$(MEASURE_ENGINE_LEF) openroad -no_init -no_splash -exit -threads 2
MEASURE_BASE = MEASURE_DIR=$(MEASURE_BAD)/base ENGINE_LEF=$(MEASURE_ENGINE_LEF) openroad -no_init -no_splash -exit -threads 2

.PHONY: check-measure check-utilization check-slvt check-clock-ports check-ir-split check-ir-split-signoff
.PHONY: check-measure-faults check-utilization-fault check-slvt-fault check-clock-ports-fault check-ir-split-fault
.PHONY: check-ir-split-signoff-fault port-budgets port-budgets-fault

check-measure: check-utilization check-slvt check-clock-ports check-ir-split check-ir-split-signoff

# Each level is measured even when the other fails, and the target fails if either does.
check-utilization:
	status=0; \
	$(MEASURE_ENGINE) scripts/measure/utilization.tcl || status=1; \
	$(MEASURE_TOP) scripts/measure/utilization.tcl || status=1; \
	exit $$status

check-slvt:
	status=0; \
	$(MEASURE_ENGINE) scripts/measure/slvt.tcl || status=1; \
	$(MEASURE_TOP) scripts/measure/slvt.tcl || status=1; \
	exit $$status

check-clock-ports:
	status=0; \
	for corner in ss ff; do \
	  MEASURE_CORNER=$$corner $(MEASURE_ENGINE) scripts/measure/clock_ports.tcl || status=1; \
	  MEASURE_CORNER=$$corner $(MEASURE_TOP) scripts/measure/clock_ports.tcl || status=1; \
	done; \
	exit $$status

# The top's run adds the engine's figures, so the engine goes first.
check-ir-split:
	$(MEASURE_ENGINE) scripts/measure/ir_split.tcl
	$(MEASURE_TOP) scripts/measure/ir_split.tcl

# The same sum from sign-off's own ir analyses of both levels, at its corner and workload power
check-ir-split-signoff:
	MEASURE_DIR=$(MEASURE_DIR) tclsh scripts/measure/ir_split_signoff.tcl

# Each check passes on the base database and fails on a copy with a planted fault, with the
# message that names the fault. The base runs write to a folder of their own.
check-measure-faults: check-utilization-fault check-slvt-fault check-clock-ports-fault check-ir-split-fault \
  check-ir-split-signoff-fault

check-utilization-fault:
	mkdir -p $(MEASURE_BAD)
	MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_FAULT_ODB) $(MEASURE_BASE) scripts/measure/utilization.tcl
	MEASURE_FAULT=wide_core MEASURE_BAD=$(MEASURE_BAD)/wide_core.odb MEASURE_LEVEL=bier_engine \
	  MEASURE_ODB=$(MEASURE_FAULT_ODB) $(MEASURE_FAULTY) scripts/measure/plant_fault.tcl
	! MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_BAD)/wide_core.odb $(MEASURE_FAULTY) \
	  scripts/measure/utilization.tcl > $(MEASURE_BAD)/utilization.log 2>&1
	grep -q "^FAIL cells and macros take .* of the core, under 51%" $(MEASURE_BAD)/utilization.log
	! MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_BAD)/missing.odb $(MEASURE_FAULTY) \
	  scripts/measure/utilization.tcl > $(MEASURE_BAD)/utilization_missing.log 2>&1
	grep -q "^FAIL no database" $(MEASURE_BAD)/utilization_missing.log
	@echo "utilization check: caught the widened core and the missing database"

check-slvt-fault:
	mkdir -p $(MEASURE_BAD)
	MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_FAULT_ODB) $(MEASURE_BASE) scripts/measure/slvt.tcl
	MEASURE_FAULT=slvt MEASURE_BAD=$(MEASURE_BAD)/slvt.odb MEASURE_LEVEL=bier_engine \
	  MEASURE_ODB=$(MEASURE_FAULT_ODB) $(MEASURE_FAULTY) scripts/measure/plant_fault.tcl
	! MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_BAD)/slvt.odb $(MEASURE_FAULTY) \
	  scripts/measure/slvt.tcl > $(MEASURE_BAD)/slvt.log 2>&1
	grep -q "^FAIL SLVT share .*, over 32%" $(MEASURE_BAD)/slvt.log
	@echo "SLVT check: caught two cells in five swapped for SLVT"

# The placed engine has no tree. At the top, a copy of the engine's view moves its clock tree
# path 150 ps later, which puts every engine out of balance with the top's port registers.
check-clock-ports-fault:
	mkdir -p $(MEASURE_BAD)
	! MEASURE_CORNER=ss MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_FAULT_ODB) $(MEASURE_FAULTY) \
	  scripts/measure/clock_ports.tcl > $(MEASURE_BAD)/clock_ports_engine.log 2>&1
	grep -q "^FAIL no clock tree" $(MEASURE_BAD)/clock_ports_engine.log
	MEASURE_CORNER=ss MEASURE_LEVEL=bier_fwd MEASURE_ODB=$(MEASURE_TOP_ODB) $(MEASURE_BASE) scripts/measure/clock_ports.tcl
	MEASURE_FAULT=late_view MEASURE_VIEW=$(dir $(MEASURE_ENGINE_LEF))bier_engine_ss.lib \
	  MEASURE_BAD=$(MEASURE_BAD)/views/bier_engine_ss.lib openroad -no_init -no_splash -exit scripts/measure/plant_fault.tcl
	! MEASURE_CORNER=ss ENGINE_VIEWS=$(MEASURE_BAD)/views MEASURE_LEVEL=bier_fwd MEASURE_ODB=$(MEASURE_TOP_ODB) \
	  $(MEASURE_FAULTY) scripts/measure/clock_ports.tcl > $(MEASURE_BAD)/clock_ports_top.log 2>&1
	grep -q "^FAIL u_engine_[0-7] is .* ps from the top's port registers" $(MEASURE_BAD)/clock_ports_top.log
	@echo "clock check: caught the engine without a tree and the engines 150 ps late at the top"

# The engine's figures from the planted copy then enter the top's sum too.
check-ir-split-fault:
	mkdir -p $(MEASURE_BAD)
	MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_FAULT_ODB) $(MEASURE_BASE) scripts/measure/ir_split.tcl
	MEASURE_FAULT=one_supply_pin MEASURE_BAD=$(MEASURE_BAD)/one_supply_pin.odb MEASURE_LEVEL=bier_engine \
	  MEASURE_ODB=$(MEASURE_FAULT_ODB) $(MEASURE_FAULTY) scripts/measure/plant_fault.tcl
	! MEASURE_LEVEL=bier_engine MEASURE_ODB=$(MEASURE_BAD)/one_supply_pin.odb $(MEASURE_FAULTY) \
	  scripts/measure/ir_split.tcl > $(MEASURE_BAD)/ir_split.log 2>&1
	grep -q "^FAIL VDD drop in the engine alone .* over" $(MEASURE_BAD)/ir_split.log
	! MEASURE_LEVEL=bier_fwd MEASURE_ODB=$(MEASURE_TOP_ODB) $(MEASURE_FAULTY) \
	  scripts/measure/ir_split.tcl > $(MEASURE_BAD)/ir_split_top.log 2>&1
	grep -q "^FAIL VDD drop over both levels" $(MEASURE_BAD)/ir_split_top.log
	@echo "IR split check: caught the engine fed from one pin a rail, alone and in the sum at the top"

# One node of the engine's own sign-off analysis, 25 mV lower in a copy, must break the sum.
check-ir-split-signoff-fault:
	mkdir -p $(MEASURE_BAD)
	MEASURE_DIR=$(MEASURE_BAD)/base tclsh scripts/measure/ir_split_signoff.tcl
	MEASURE_FAULT=low_node MEASURE_ENGINE_IR=build/signoff/bier_engine/ir MEASURE_BAD=$(MEASURE_BAD)/engine_ir \
	  openroad -no_init -no_splash -exit scripts/measure/plant_fault.tcl
	! MEASURE_ENGINE_IR=$(MEASURE_BAD)/engine_ir MEASURE_DIR=$(MEASURE_BAD) tclsh scripts/measure/ir_split_signoff.tcl \
	  > $(MEASURE_BAD)/ir_split_signoff.log 2>&1
	grep -q "^FAIL VDD drop over both levels" $(MEASURE_BAD)/ir_split_signoff.log
	@echo "IR split from sign-off: caught one engine node 25 mV low"

# The engine's port budgets read back from the placed top, with the engine views that it was placed with
PORT_BUDGETS_ODB ?= $(TOP_DIR)/4_place.odb
PORT_BUDGETS = TOP_BUILD=$(MEASURE_DIR)/port_budgets THREADS=2 ENGINE_LEF=$(TOP_ENGINE_LEF) \
  ENGINE_LIB_SS=$(TOP_ENGINE_LIB_SS) ENGINE_LIB_FF=$(TOP_ENGINE_LIB_FF) SDC_FUNC=$(TOP_SDC_FUNC) \
  openroad -no_init -no_splash -exit -threads 2

port-budgets:
	TOP_ODB=$(PORT_BUDGETS_ODB) REPORT=$(MEASURE_DIR)/port_budgets.txt $(PORT_BUDGETS) scripts/port_budgets.tcl

# A copy of the budget SDC that cuts the table data inputs' budget from 435 ps to 117 ps, which
# they meet on the base run and must then miss. The base run may fail on other groups. A
# missing database must fail before anything is read.
port-budgets-fault:
	mkdir -p $(MEASURE_BAD)/base
	rm -f $(MEASURE_BAD)/base/port_budgets.txt $(MEASURE_BAD)/port_budgets.txt $(MEASURE_BAD)/port_budgets_missing.txt
	TOP_ODB=$(PORT_BUDGETS_ODB) REPORT=$(MEASURE_BAD)/base/port_budgets.txt $(PORT_BUDGETS) scripts/port_budgets.tcl \
	  > $(MEASURE_BAD)/base/port_budgets.log 2>&1 || true
	grep -q "^tbl_in " $(MEASURE_BAD)/base/port_budgets.txt
	! grep -q "^FAIL tbl_in" $(MEASURE_BAD)/base/port_budgets.txt
	sed 's/^  {tbl_data\[\*\]}  *435 /  {tbl_data[*]}        117 /' constraints/bier_engine_ports.sdc > $(MEASURE_BAD)/bier_engine_ports.sdc
	! cmp -s constraints/bier_engine_ports.sdc $(MEASURE_BAD)/bier_engine_ports.sdc
	! PORT_BUDGET_SDC=$(MEASURE_BAD)/bier_engine_ports.sdc TOP_ODB=$(PORT_BUDGETS_ODB) \
	  REPORT=$(MEASURE_BAD)/port_budgets.txt $(PORT_BUDGETS) scripts/port_budgets.tcl > $(MEASURE_BAD)/port_budgets.log 2>&1
	grep -q "^FAIL tbl_in: .* over its budget of 117.0 ps" $(MEASURE_BAD)/port_budgets.txt
	grep -q "^PORT BUDGETS FAIL" $(MEASURE_BAD)/port_budgets.txt
	! TOP_ODB=$(MEASURE_BAD)/missing.odb REPORT=$(MEASURE_BAD)/port_budgets_missing.txt $(PORT_BUDGETS) \
	  scripts/port_budgets.tcl > $(MEASURE_BAD)/port_budgets_missing.log 2>&1
	grep -q "^FAIL no file $(MEASURE_BAD)/missing.odb" $(MEASURE_BAD)/port_budgets_missing.txt
	@echo "port budget check: caught the table data inputs over a budget cut to 117 ps and the missing database"
