# Worksop-BFR forwarder

SHELL := /bin/bash
THREADS ?= 6
export THREADS

.PHONY: all ci cases model-test bench formal formal-long signoff-quick early early-runs floorplan-check floorplan-check-top floorplan-check-top-fault signoff signoff-engine signoff-top signoff-checks clean handoff

all: engine-place top-place

include flow/engine.mk
include flow/top.mk
include flow/checks_sim.mk
include flow/checks_flat.mk
include flow/checks_measure.mk
include flow/handoff.mk
include flow/checks_gds.mk
include flow/checks_coupling.mk
include flow/checks_scan.mk

# regenerate the reference model's test cases
cases:
	python3 model/gen_cases.py tests/cases

model-test:
	python3 -m pytest -q model

# the east port's two-entry rewrite against the port before it, the header queue's same_flow
# mutants and the credit counter's settled mutant shown equivalent, and an APB access cut by a
# core reset ending with PSLVERR (review DR-6); each proof is also seen failing on a planted
# difference
formal:
	sby -f -j $(THREADS) --prefix build/formal/east_port tests/formal/east_port/east_port.sby
	sby -f -j $(THREADS) --prefix build/formal/same_flow tests/formal/same_flow/same_flow.sby
	sby -f -j $(THREADS) --prefix build/formal/apb_reset tests/formal/apb_reset/apb_reset.sby
	sby -f -j $(THREADS) --prefix build/formal/credit_settled tests/formal/credit_settled/credit_settled.sby

# the broadcast stage's bist_compare mutant shown equivalent; its planted difference takes 24 to 37
# minutes to fail, so it runs with the sign-off and not in CI
formal-long:
	sby -f -j $(THREADS) --prefix build/formal/bist_compare tests/formal/bist_compare/bist_compare.sby

# sign-off of the function at both levels, the engine first, with coverage from the RTL freeze on
bench:
	signoff run signoff/bier_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bier_engine.function
	signoff run signoff/bier_fwd.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bier_fwd.function

# constraints and taps before routing, on what CI placed or synthesized
# CI times the top against the placed engine's views, since it does not route the engine.
early:
	$(MAKE) early-runs ENGINE_VIEW_STAGE=4_place

early-runs: engine-gpl engine-views top-synth
	signoff run signoff/bier_engine.toml --early build/bier_engine/3_gpl.odb --out build/signoff/bier_engine.early
	signoff run signoff/bier_fwd.toml --early build/bier_fwd/1_synth.v --out build/signoff/bier_fwd.early

ci: model-test bench formal early floorplan-check check-scan-hold-off-fault check-metal-gaps-fault

# the whole sign-off: both levels to GDS, each level's run, then the project's own checks on the
# final databases and the two runs' outputs (flat timing, the simulations on the final netlists, the
# measurements), the hand-off views and the BIST and scan map. Run it as `make -k signoff`: a level
# whose run ends in SIGNOFF FAIL then still leaves the checks after it to run, and each check that
# fails is named and fails the target.
signoff: formal-long signoff-engine signoff-top signoff-checks

signoff-checks:
	@failed=""; for target in floorplan-check-top floorplan-check-top-fault check-scan-hold-off check-wells check-flat-timing check-scan-en check-scan-en-fault check-sim check-measure handoff bist-scan-map check-metal-gaps; do \
	  $(MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi

signoff-engine:
	$(MAKE) engine-final ENGINE_VIEW_STAGE=6_final
	signoff run signoff/bier_engine.toml -j $(THREADS) --out build/signoff/bier_engine

signoff-top: signoff-engine
	$(MAKE) top-final ENGINE_VIEW_STAGE=6_final
	signoff run signoff/bier_fwd.toml -j $(THREADS) --out build/signoff/bier_fwd

clean:
	rm -rf build/bier_engine build/bier_fwd build/signoff

# the floorplan check, on the placed engine and on a copy with planted faults
floorplan-check: engine-gpl
	CHECK_LEVEL=bier_engine CHECK_ODB=build/bier_engine/3_gpl.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	mkdir -p build/check
	CHECK_ODB=build/bier_engine/3_gpl.odb BAD_ODB=build/check/bad_floorplan.odb openroad -exit -no_init -no_splash scripts/plant_floorplan_fault.tcl
	! CHECK_LEVEL=bier_engine CHECK_ODB=build/check/bad_floorplan.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > build/check/bad_floorplan.log 2>&1
	grep -q "macro u_map.u_macro is R0, planned R180" build/check/bad_floorplan.log
	grep -q "pin hdr_valid on east" build/check/bad_floorplan.log
	grep -q "M6 blockages over gaps 5, planned corridors" build/check/bad_floorplan.log
	@echo "floorplan check: caught the three planted faults"

# the same check on the top's final database, and on a copy with planted faults (column B's first
# engine turned R180 and hdr_valid on the east edge)
FLOORPLAN_TOP = CHECK_LEVEL=bier_fwd ENGINE_DEF=build/bier_engine/6_final.def
floorplan-check-top:
	mkdir -p build/check
	set -o pipefail; $(FLOORPLAN_TOP) CHECK_ODB=build/bier_fwd/6_final.odb openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl 2>&1 | tee build/check/floorplan_top.log

floorplan-check-top-fault:
	mkdir -p build/check
	CHECK_LEVEL=bier_fwd CHECK_ODB=build/bier_fwd/6_final.odb BAD_ODB=build/check/bad_floorplan_top.odb openroad -exit \
	  -no_init -no_splash scripts/plant_floorplan_fault.tcl
	! $(FLOORPLAN_TOP) CHECK_ODB=build/check/bad_floorplan_top.odb openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl > build/check/bad_floorplan_top.log 2>&1
	grep -q "macro u_engine_4 is R180, planned R0 MX" build/check/bad_floorplan_top.log
	grep -q "pin hdr_valid on east" build/check/bad_floorplan_top.log
	@echo "floorplan check: caught the two planted top faults"
