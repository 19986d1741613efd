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
