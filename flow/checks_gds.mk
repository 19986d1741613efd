# Engine placement in the top's merged GDS

GDS_CHECK_DIR ?= build/check_gds
GDS_CHECK_GDS ?= $(or $(TOP_DIR),build/bier_fwd)/6_final.gds
GDS_CHECK_DEF ?= $(or $(TOP_DIR),build/bier_fwd)/6_final.def
GDS_CHECK_LEF ?= $(or $(TOP_ENGINE_LEF),build/bier_engine/bier_engine.lef)
GDS_CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CHECK = $(GDS_CHECK_PYTHON) scripts/check_gds_placement.py --def $(GDS_CHECK_DEF) --lef $(GDS_CHECK_LEF)

.PHONY: check-gds-placement check-gds-placement-fault

# Each engine reference against the DEF: transform, boundary, every pin shape and label
check-gds-placement:
	$(GDS_CHECK) --gds $(GDS_CHECK_GDS)

# A copy with engine 4 moved up by 36 nm, and one with its mirror dropped, must both fail
check-gds-placement-fault:
	@mkdir -p $(GDS_CHECK_DIR)
	@set -e; for fault in shift mirror; do \
	  $(GDS_CHECK) --gds $(GDS_CHECK_GDS) --plant $$fault --plant-out $(GDS_CHECK_DIR)/$$fault.gds; \
	  if $(GDS_CHECK) --gds $(GDS_CHECK_DIR)/$$fault.gds > $(GDS_CHECK_DIR)/$$fault.log 2>&1; then \
	    echo "gds placement: the planted $$fault passed"; exit 1; \
	  fi; \
	  grep -q "^GDS PLACEMENT FAIL: 1 of" $(GDS_CHECK_DIR)/$$fault.log; \
	  grep "^u_engine_4 \|^    " $(GDS_CHECK_DIR)/$$fault.log; \
	  echo "gds placement: caught the planted $$fault"; \
	done

# N-well taps in a merged GDS

WELLS_DIR ?= build/check_wells
WELLS_GDS ?= build/bier_fwd/6_final.gds
WELLS_TOP ?= bier_fwd
WELLS_ENGINE_GDS ?= build/bier_engine/6_final.gds
WELLS_PYTHON ?= $(or $(PYTHON_EXE),python3)
WELLS_CHECK = $(WELLS_PYTHON) scripts/check_wells.py
WELLS_PLANT = $(WELLS_PYTHON) scripts/plant_wells_fault.py

.PHONY: check-wells check-wells-fault

# Every merged n-well piece, engines included, must overlap the n-tap of a tap cell
check-wells:
	@mkdir -p $(WELLS_DIR)
	@set -o pipefail; $(WELLS_CHECK) --gds $(WELLS_GDS) --top $(WELLS_TOP) | tee $(WELLS_DIR)/wells.txt

# Each planted fault must fail with its own message, and the engine's own GDS must pass. The engine
# cell is shared, so the copy without its taps must leave every one of the eight engines untapped.
check-wells-fault:
	@mkdir -p $(WELLS_DIR)
	@set -e; dir=$(WELLS_DIR); top=$(WELLS_TOP); engine=$(WELLS_ENGINE_GDS); \
	for fault in extra-well engine-taps no-engines; do \
	  $(WELLS_PLANT) --gds $(WELLS_GDS) --top $$top --fault $$fault --out $$dir/$$fault.gds; \
	done; \
	for fault in no-taps no-nwell; do \
	  $(WELLS_PLANT) --gds $$engine --top bier_engine --fault $$fault --out $$dir/engine-$$fault.gds; \
	done; \
	expect() { \
	  name=$$1; status=$$2; pattern=$$3; shift 3; log=$$dir/$$name.txt; rc=0; \
	  $(WELLS_CHECK) "$$@" > $$log 2>&1 || rc=$$?; \
	  if [ $$rc -ne $$status ] || ! grep -q "$$pattern" $$log; then \
	    echo "wells: $$name gave exit $$rc without the line '$$pattern' (see $$log)"; exit 1; \
	  fi; \
	  echo "wells: $$name exit $$rc: $$(grep -m1 "$$pattern" $$log)"; \
	}; \
	expect extra-well 1 "^WELLS FAIL: 1 of" --gds $$dir/extra-well.gds --top $$top; \
	grep "^ *untapped .* in $$top$$" $$dir/extra-well.txt; \
	expect engine-taps 1 "^WELLS FAIL: " --gds $$dir/engine-taps.gds --top $$top; \
	awk -v top=$$top '/^bier_engine at / { rows++; if ($$(NF-3) == 0 && $$NF > 0 && $$NF == $$(NF-2)) bare++ } \
	  $$1 == top && $$2 == "own" { left = $$NF } \
	  END { printf "wells: engine-taps left %d of %d engines untapped, %s own cells %s untapped\n", \
	          bare, rows, top, left; exit !(rows > 0 && bare == rows && left == 0) }' $$dir/engine-taps.txt; \
	expect no-engines 2 "^wells: ERROR $$top places no bier_engine" --gds $$dir/no-engines.gds --top $$top; \
	expect missing-gds 2 "^wells: ERROR missing file" --gds $$dir/no-such.gds --top $$top; \
	expect missing-top 2 "^wells: ERROR .* has no cell $$top" --gds $$engine --top $$top; \
	expect engine-no-taps 2 "^wells: ERROR bier_engine places no cell matching" \
	  --gds $$dir/engine-no-taps.gds --top bier_engine; \
	expect engine-no-nwell 2 "^wells: ERROR bier_engine holds no n-well shapes" \
	  --gds $$dir/engine-no-nwell.gds --top bier_engine; \
	expect engine 0 "^WELLS PASS: " --gds $$engine --top bier_engine

# Gaps under the smallest spacing on M1 to M3, at edges of any length

GAPS_DIR ?= build/check_gaps
GAPS_GDS ?= build/bier_fwd/6_final.gds
GAPS_TOP ?= bier_fwd
GAPS_ENGINE_GDS ?= build/bier_engine/6_final.gds
GAPS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GAPS_CHECK = $(GAPS_PYTHON) scripts/check_metal_gaps.py

.PHONY: check-metal-gaps check-metal-gaps-engine check-metal-gaps-fault

# The flow's deck leaves out every M1 to M3 spacing marker that touches an edge of 36 nm or less;
# this check measures the whole merged GDS, engines included, at edges of any length
check-metal-gaps:
	@mkdir -p $(GAPS_DIR)
	@set -o pipefail; $(GAPS_CHECK) --gds $(GAPS_GDS) --top $(GAPS_TOP) --markers $(GAPS_DIR)/$(GAPS_TOP).gaps.txt \
	  | tee $(GAPS_DIR)/$(GAPS_TOP).txt

check-metal-gaps-engine:
	@mkdir -p $(GAPS_DIR)
	@set -o pipefail; $(GAPS_CHECK) --gds $(GAPS_ENGINE_GDS) --top bier_engine \
	  --markers $(GAPS_DIR)/bier_engine.gaps.txt | tee $(GAPS_DIR)/bier_engine.txt

# Each planted layout of tests/cases/metal_gaps must give its own count of gaps and its exit
# status, and a missing file must stop the check
check-metal-gaps-fault:
	@mkdir -p $(GAPS_DIR)/cases
	@set -e -o pipefail; $(GAPS_PYTHON) scripts/plant_metal_gaps.py --out $(GAPS_DIR)/cases > $(GAPS_DIR)/cases/list.txt; \
	test -s $(GAPS_DIR)/cases/list.txt; \
	while read name gaps path layers; do \
	  rc=0; $(GAPS_CHECK) --gds $$path --top $$name --layers $$layers > $(GAPS_DIR)/cases/$$name.log 2>&1 || rc=$$?; \
	  if [ $$gaps -eq 0 ]; then want=0; line="^METAL GAPS PASS: "; \
	  else want=1; line="^METAL GAPS FAIL: $$gaps gaps under"; fi; \
	  if [ $$rc -ne $$want ] || ! grep -q "$$line" $(GAPS_DIR)/cases/$$name.log; then \
	    echo "gaps: case $$name gave exit $$rc, not $$want with '$$line' (see $(GAPS_DIR)/cases/$$name.log)"; exit 1; \
	  fi; \
	  echo "gaps: case $$name exit $$rc: $$(tail -1 $(GAPS_DIR)/cases/$$name.log)"; \
	done < $(GAPS_DIR)/cases/list.txt; \
	rc=0; $(GAPS_CHECK) --gds $(GAPS_DIR)/cases/no-such.gds --top none > $(GAPS_DIR)/cases/missing.log 2>&1 || rc=$$?; \
	if [ $$rc -ne 2 ] || ! grep -q "^gaps: ERROR missing file" $(GAPS_DIR)/cases/missing.log; then \
	  echo "gaps: a missing GDS gave exit $$rc"; exit 1; fi; \
	echo "gaps: a missing GDS gave exit 2"
