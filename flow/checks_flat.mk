# Flat timing across both levels, from the two sign-off runs' netlists and parasitics

FLAT_DIR := build/check_flat
FLAT_ENGINE_OUT ?= build/signoff/bier_engine
FLAT_TOP_OUT ?= build/signoff/bier_fwd
FLAT_MODES := func shift mbist

.PHONY: check-flat-timing check-flat-timing-fault check-scan-en check-scan-en-fault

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

# scan_en's fan-out in the engine alone, from its sign-off run: every scan enable timed in the shift
# mode, setup at SS and hold at FF. The flat run's shift reports carry the same lines for the whole
# forwarder.
check-scan-en:
	@mkdir -p $(FLAT_DIR)/scan_en
	@set -e; for corner in SS FF; do \
	  echo "== scan_en in the engine, shift at $$corner"; \
	  LEVEL=bier_engine MODE=shift CORNER=$$corner ENGINE_OUT=$(FLAT_ENGINE_OUT) TOP_OUT=$(FLAT_TOP_OUT) \
	    REPORT=$(FLAT_DIR)/scan_en/engine_shift_$$corner.rpt sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/scan_en/engine_shift_$$corner.log 2>&1 || { tail -5 $(FLAT_DIR)/scan_en/engine_shift_$$corner.log; exit 1; }; \
	  grep '^scan_en' $(FLAT_DIR)/scan_en/engine_shift_$$corner.rpt; \
	done

# Each level's shift constraints with scan_en held by case analysis, as they stood before it was
# timed, must leave every scan enable untimed and fail, in the engine alone and flat
check-scan-en-fault:
	@mkdir -p $(FLAT_DIR)/fault
	@set -e; for level in bier_engine flat; do \
	  sdc=tests/cases/scan_en/$$([ $$level = flat ] && echo bier_fwd || echo bier_engine)_shift_held.sdc; \
	  echo "== scan_en, $$level, shift at SS with $$sdc"; \
	  if LEVEL=$$level MODE=shift CORNER=SS ENGINE_OUT=$(FLAT_ENGINE_OUT) TOP_OUT=$(FLAT_TOP_OUT) SDC=$$sdc \
	    REPORT=$(FLAT_DIR)/fault/$${level}_shift_held.rpt sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/fault/$${level}_shift_held.log 2>&1; then \
	    echo "scan_en check: passed on $$sdc"; exit 1; fi; \
	  grep "^scan_en: no timed path to any of" $(FLAT_DIR)/fault/$${level}_shift_held.rpt; \
	done
	@echo "scan_en check: failed on both levels' held constraints"
