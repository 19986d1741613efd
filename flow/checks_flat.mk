# Flat timing across both levels, from the two sign-off runs' netlists and parasitics

FLAT_DIR := build/check_flat
FLAT_ENGINE_OUT ?= build/signoff/bier_engine
FLAT_TOP_OUT ?= build/signoff/bier_fwd
FLAT_MODES := func shift mbist

.PHONY: check-flat-timing check-flat-timing-fault

# Setup at SS and hold at FF in every mode, one corner a session; a miss fails the target
check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@set -e; for mode in $(FLAT_MODES); do for corner in SS FF; do \
	  echo "== flat timing, $$mode at $$corner"; \
	  MODE=$$mode CORNER=$$corner ENGINE_OUT=$(FLAT_ENGINE_OUT) TOP_OUT=$(FLAT_TOP_OUT) \
	    REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/flat_summary.py $(FLAT_DIR)/*.rpt

# The same run with the top's sign-off folder missing must stop, not pass
check-flat-timing-fault:
	@mkdir -p $(FLAT_DIR)/fault
	! MODE=func CORNER=SS ENGINE_OUT=$(FLAT_ENGINE_OUT) TOP_OUT=$(FLAT_DIR)/fault/missing \
	  REPORT=$(FLAT_DIR)/fault/func_SS.rpt sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/fault/func_SS.log 2>&1
	grep -q "flat: missing" $(FLAT_DIR)/fault/func_SS.log
	@echo "flat timing: stopped on the missing netlist"
