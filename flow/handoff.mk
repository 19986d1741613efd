# Hand-off views of the engine and the top

HANDOFF_DIR := build/handoff
HANDOFF_SCRATCH := build/h_handoff
HANDOFF_ENGINE_DIR ?= build/bier_engine
HANDOFF_ENGINE_SIGNOFF ?= build/signoff/bier_engine
HANDOFF_TOP_DIR ?= build/bier_fwd
HANDOFF_TOP_SIGNOFF ?= build/signoff/bier_fwd
HANDOFF_FLAT_DIR ?= build/check_flat
HANDOFF_SIM_DIR ?= build/check_sim
# Run names for the map's title, for example HANDOFF_ENGINE_RUN=E10 HANDOFF_TOP_RUN=T20
HANDOFF_ENGINE_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_JOBS ?= 3

HANDOFF_ENGINE := $(HANDOFF_DIR)/bier_engine
HANDOFF_TOP := $(HANDOFF_DIR)/bier_fwd
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_ENGINE_SDC := bier_engine_func.sdc bier_engine_shift.sdc bier_engine_mbist.sdc bier_engine_ports.sdc
HANDOFF_TOP_SDC := bier_fwd_func.sdc bier_fwd_shift.sdc bier_fwd_mbist.sdc
HANDOFF_FLAT := $(foreach mode,func shift mbist,$(foreach corner,SS FF,$(HANDOFF_DIR)/flat/$(mode)_$(corner).rpt)) \
  $(HANDOFF_DIR)/flat/flat_summary.txt

HANDOFF_VIEWS := \
  $(foreach level,bier_engine bier_fwd,$(HANDOFF_DIR)/$(level)/$(level).gds $(HANDOFF_DIR)/$(level)/$(level).v \
    $(HANDOFF_DIR)/$(level)/$(level)_physical.v $(HANDOFF_DIR)/$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib \
      $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef)) \
  $(addprefix $(HANDOFF_ENGINE)/constraints/,$(HANDOFF_ENGINE_SDC)) $(addprefix $(HANDOFF_TOP)/constraints/,$(HANDOFF_TOP_SDC)) \
  $(HANDOFF_ENGINE)/bier_engine_port_budgets.csv $(HANDOFF_FLAT) $(HANDOFF_DIR)/bist_scan_map.rst

# One thread a session: make runs up to three sessions at once.
HANDOFF_OPENROAD := QT_QPA_PLATFORM=offscreen THREADS=1 openroad -no_init -no_splash -exit -threads 1
HANDOFF_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
HANDOFF_MAP = python3 scripts/bist_scan_map.py --engine $(HANDOFF_ENGINE_DIR)/6_final.v --top $(HANDOFF_TOP_DIR)/6_final.v \
  --lef $(HANDOFF_LEFS) --scan-engine-log $(HANDOFF_SIM_DIR)/scan_engine.log --scan-top-log $(HANDOFF_SIM_DIR)/scan_top.log \
  --bist-log $(HANDOFF_SIM_DIR)/bist_clean.log

.PHONY: handoff handoff-views handoff-excerpt handoff-fault bist-scan-map bist-scan-map-fault

# Every view afresh from the named runs, then the check and the excerpt
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SCRATCH)/handoff_fault.log $(HANDOFF_SCRATCH)/bist_scan_map_fault.log
	$(MAKE) -j $(HANDOFF_JOBS) handoff-views
	python3 flow/handoff/check.py $(HANDOFF_DIR) --manifest $(HANDOFF_DIR)/manifest.txt
	$(MAKE) handoff-excerpt

handoff-views: $(HANDOFF_VIEWS)

handoff-excerpt:
	python3 flow/handoff/excerpt.py --handoff $(HANDOFF_DIR) --inputs engine-run "$(or $(HANDOFF_ENGINE_RUN),not named)" \
	  --inputs top-run "$(or $(HANDOFF_TOP_RUN),not named)" --inputs engine $(HANDOFF_ENGINE_DIR) \
	  --inputs engine-signoff $(HANDOFF_ENGINE_SIGNOFF) --inputs top $(HANDOFF_TOP_DIR) \
	  --inputs top-signoff $(HANDOFF_TOP_SIGNOFF) --inputs flat-timing $(HANDOFF_FLAT_DIR) \
	  --inputs simulations $(HANDOFF_SIM_DIR) $(foreach pair,handoff-fault bist-scan-map-fault,--fault-log $(pair) \
	  $(HANDOFF_SCRATCH)/$(subst -,_,$(pair)).log) --out runs/handoff_excerpt.txt

# GDS, the engine's abstract and the parasitics as the flow and sign-off wrote them
$(HANDOFF_ENGINE)/bier_engine.gds:
	@mkdir -p $(@D)
	python3 flow/handoff/copy.py $(HANDOFF_ENGINE_DIR)/6_final.gds $@

$(HANDOFF_TOP)/bier_fwd.gds:
	@mkdir -p $(@D)
	python3 flow/handoff/copy.py $(HANDOFF_TOP_DIR)/6_final.gds $@

$(HANDOFF_ENGINE)/bier_engine.lef:
	@mkdir -p $(@D)
	python3 flow/handoff/copy.py $(HANDOFF_ENGINE_DIR)/bier_engine.lef $@

$(HANDOFF_ENGINE)/bier_engine_%.spef:
	@mkdir -p $(@D)
	python3 flow/handoff/copy.py $(HANDOFF_ENGINE_SIGNOFF)/parasitics/$$(echo $* | tr a-z A-Z).spef $@

$(HANDOFF_TOP)/bier_fwd_%.spef:
	@mkdir -p $(@D)
	python3 flow/handoff/copy.py $(HANDOFF_TOP_SIGNOFF)/parasitics/$$(echo $* | tr a-z A-Z).spef $@

# Netlists of both levels, and the top's abstract
$(HANDOFF_ENGINE)/bier_engine.v $(HANDOFF_ENGINE)/bier_engine_physical.v &:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEVEL=bier_engine ODB=$(HANDOFF_ENGINE_DIR)/6_final.odb OUT_DIR=$(@D) $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl \
	  > $(HANDOFF_LOGS)/bier_engine_netlist.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/bier_engine_netlist.log; exit 1; }

$(HANDOFF_TOP)/bier_fwd.v $(HANDOFF_TOP)/bier_fwd_physical.v $(HANDOFF_TOP)/bier_fwd.lef &:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEVEL=bier_fwd ODB=$(HANDOFF_TOP_DIR)/6_final.odb OUT_DIR=$(@D) ABSTRACT=$(HANDOFF_TOP)/bier_fwd.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl \
	  > $(HANDOFF_LOGS)/bier_fwd_netlist.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/bier_fwd_netlist.log; exit 1; }

# Timing views, one corner a session, each from the routed database and that corner's SPEF
$(HANDOFF_ENGINE)/bier_engine_%.lib:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEVEL=bier_engine CORNER=$* ODB=$(HANDOFF_ENGINE_DIR)/6_final.odb \
	  SPEF=$(HANDOFF_ENGINE_SIGNOFF)/parasitics/$$(echo $* | tr a-z A-Z).spef SDC=constraints/bier_engine_func.sdc \
	  OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl \
	  > $(HANDOFF_LOGS)/bier_engine_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/bier_engine_$*.log; exit 1; }

$(HANDOFF_TOP)/bier_fwd_%.lib: $(HANDOFF_ENGINE)/bier_engine_%.lib
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEVEL=bier_fwd CORNER=$* ODB=$(HANDOFF_TOP_DIR)/6_final.odb ENGINE_LIB=$< \
	  SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$(echo $* | tr a-z A-Z).spef SDC=constraints/bier_fwd_func.sdc \
	  OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl \
	  > $(HANDOFF_LOGS)/bier_fwd_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/bier_fwd_$*.log; exit 1; }

# Constraints of every mode as the flow reads them
# Each level's folder keeps the constraints/ path, so the engine's modes find the port budgets.
$(HANDOFF_ENGINE)/constraints/%: constraints/%
	@mkdir -p $(@D)
	python3 flow/handoff/copy.py $< $@

$(HANDOFF_TOP)/constraints/%: constraints/%
	@mkdir -p $(@D)
	python3 flow/handoff/copy.py $< $@

# The engine's port budgets, the plan's table checked against the SDC
$(HANDOFF_ENGINE)/bier_engine_port_budgets.csv: doc/plan.rst constraints/bier_engine_ports.sdc
	@mkdir -p $(@D)
	python3 flow/handoff/budgets.py --plan doc/plan.rst --sdc constraints/bier_engine_ports.sdc --out $@

# Flat timing results and their summary by mode and by path group
$(HANDOFF_FLAT) &:
	python3 flow/handoff/flat.py --reports $(HANDOFF_FLAT_DIR) --out $(HANDOFF_DIR)/flat

# BIST and scan map, checked against the simulations
$(HANDOFF_DIR)/bist_scan_map.rst:
	@mkdir -p $(@D)
	$(HANDOFF_MAP) --engine-run "$(or $(HANDOFF_ENGINE_RUN),$(HANDOFF_ENGINE_DIR))" \
	  --top-run "$(or $(HANDOFF_TOP_RUN),$(HANDOFF_TOP_DIR))" --out $@

# The committed map, which names its runs
bist-scan-map:
	@test -n "$(HANDOFF_ENGINE_RUN)" -a -n "$(HANDOFF_TOP_RUN)" \
	  || { echo "bist-scan-map: name the runs, for example HANDOFF_ENGINE_RUN=E10 HANDOFF_TOP_RUN=T20"; exit 1; }
	$(HANDOFF_MAP) --engine-run $(HANDOFF_ENGINE_RUN) --top-run $(HANDOFF_TOP_RUN) --out doc/bist_scan_map.rst

# Planted faults: the check on a copy of the hand-off without the top's TT view and with an empty
# FF SPEF of the engine, the budgets on a plan whose hdr_valid budget differs from the SDC, the
# top's view without the engine's, and the engine's view from a SPEF without five nets
handoff-fault:
	@echo "== hand-off check on planted faults"
	rm -rf $(HANDOFF_SCRATCH)/fault
	mkdir -p $(HANDOFF_SCRATCH)
	cp -rs $(abspath $(HANDOFF_DIR)) $(HANDOFF_SCRATCH)/fault
	rm $(HANDOFF_SCRATCH)/fault/bier_fwd/bier_fwd_tt.lib $(HANDOFF_SCRATCH)/fault/bier_engine/bier_engine_ff.spef
	touch $(HANDOFF_SCRATCH)/fault/bier_engine/bier_engine_ff.spef
	! python3 flow/handoff/check.py $(HANDOFF_SCRATCH)/fault --manifest $(HANDOFF_SCRATCH)/fault/manifest.txt \
	  > $(HANDOFF_SCRATCH)/handoff_fault.log 2>&1
	grep -q "^handoff check: error: bier_fwd/bier_fwd_tt.lib: missing$$" $(HANDOFF_SCRATCH)/handoff_fault.log
	grep -q "^handoff check: error: bier_engine/bier_engine_ff.spef: empty$$" $(HANDOFF_SCRATCH)/handoff_fault.log
	grep -q "^handoff check: FAIL, 2 of " $(HANDOFF_SCRATCH)/handoff_fault.log
	sed 's/^     - 585$$/     - 590/' doc/plan.rst > $(HANDOFF_SCRATCH)/fault/plan.rst
	! python3 flow/handoff/budgets.py --plan $(HANDOFF_SCRATCH)/fault/plan.rst --sdc constraints/bier_engine_ports.sdc \
	  --out $(HANDOFF_SCRATCH)/fault/budgets.csv >> $(HANDOFF_SCRATCH)/handoff_fault.log 2>&1
	grep -q "^budgets: error: hdr_valid: the plan gives in 590 ps" $(HANDOFF_SCRATCH)/handoff_fault.log
	! LEVEL=bier_fwd CORNER=ss ODB=$(HANDOFF_TOP_DIR)/6_final.odb SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
	  SDC=constraints/bier_fwd_func.sdc OUT=$(HANDOFF_SCRATCH)/fault/bier_fwd_ss.lib $(HANDOFF_OPENROAD) \
	  flow/handoff/liberty.tcl > $(HANDOFF_SCRATCH)/fault/unlinked.log 2>&1
	grep "^Error: .*liberty: no timing view for the blocks u_engine_0" $(HANDOFF_SCRATCH)/fault/unlinked.log \
	  >> $(HANDOFF_SCRATCH)/handoff_fault.log
	awk '/^\*D_NET/ {nets++} nets >= 1 && nets <= 5 {next} {print}' $(HANDOFF_ENGINE_SIGNOFF)/parasitics/SS.spef \
	  > $(HANDOFF_SCRATCH)/fault/short.spef
	! LEVEL=bier_engine CORNER=ss ODB=$(HANDOFF_ENGINE_DIR)/6_final.odb SPEF=$(HANDOFF_SCRATCH)/fault/short.spef \
	  SDC=constraints/bier_engine_func.sdc OUT=$(HANDOFF_SCRATCH)/fault/bier_engine_ss.lib $(HANDOFF_OPENROAD) \
	  flow/handoff/liberty.tcl > $(HANDOFF_SCRATCH)/fault/short.log 2>&1
	grep "^Error: .*liberty: 5 drivers without parasitics" $(HANDOFF_SCRATCH)/fault/short.log \
	  >> $(HANDOFF_SCRATCH)/handoff_fault.log
	@cat $(HANDOFF_SCRATCH)/handoff_fault.log | grep -v "bytes$$"
	@echo "handoff-fault: caught the missing view, the empty SPEF, the budget that differs from the SDC," \
	  "the top without the engine's view and the SPEF without five nets"
	$(MAKE) handoff-excerpt

# The map against simulation logs in which chain 5 of the top is one flop shorter and macros 24
# and 25 have changed places
bist-scan-map-fault:
	@echo "== BIST and scan map against planted simulation results"
	rm -rf $(HANDOFF_SCRATCH)/map_fault
	mkdir -p $(HANDOFF_SCRATCH)/map_fault
	awk '/^CHAIN 5 FLOPS / {$$4 = $$4 - 1} {print}' $(HANDOFF_SIM_DIR)/scan_top.log > $(HANDOFF_SCRATCH)/map_fault/scan_top.log
	awk '$$2 == "BIST_MACRO[24]" {$$3 = "u_engine_6.u_mask_low"} $$2 == "BIST_MACRO[25]" {$$3 = "u_engine_6.u_map"} {print}' \
	  $(HANDOFF_SIM_DIR)/bist_clean.log > $(HANDOFF_SCRATCH)/map_fault/bist_clean.log
	! cmp -s $(HANDOFF_SIM_DIR)/scan_top.log $(HANDOFF_SCRATCH)/map_fault/scan_top.log
	! cmp -s $(HANDOFF_SIM_DIR)/bist_clean.log $(HANDOFF_SCRATCH)/map_fault/bist_clean.log
	! python3 scripts/bist_scan_map.py --engine $(HANDOFF_ENGINE_DIR)/6_final.v --top $(HANDOFF_TOP_DIR)/6_final.v \
	  --lef $(HANDOFF_LEFS) --scan-engine-log $(HANDOFF_SIM_DIR)/scan_engine.log \
	  --scan-top-log $(HANDOFF_SCRATCH)/map_fault/scan_top.log --bist-log $(HANDOFF_SCRATCH)/map_fault/bist_clean.log \
	  --engine-run planted --top-run planted --out $(HANDOFF_SCRATCH)/map_fault/bist_scan_map.rst \
	  > $(HANDOFF_SCRATCH)/bist_scan_map_fault.log 2>&1
	grep -q "^bist-scan-map: error: bier_fwd chain 5: the map has [0-9]* flops, the scan shift simulation" \
	  $(HANDOFF_SCRATCH)/bist_scan_map_fault.log
	grep -q "^bist-scan-map: error: macro 24: the map has u_engine_6.u_map, the BIST run u_engine_6.u_mask_low" \
	  $(HANDOFF_SCRATCH)/bist_scan_map_fault.log
	grep -q "^bist-scan-map: FAIL, 3 errors" $(HANDOFF_SCRATCH)/bist_scan_map_fault.log
	test ! -e $(HANDOFF_SCRATCH)/map_fault/bist_scan_map.rst
	@grep "error\|FAIL" $(HANDOFF_SCRATCH)/bist_scan_map_fault.log
	@echo "bist-scan-map-fault: caught the shorter chain and both exchanged macros, and wrote no map"
	$(MAKE) handoff-excerpt
