# Scan paths held off by scan_en, on the final netlists

SCAN_DIR := build/check_scan
SCAN_FAULT_DIR := $(SCAN_DIR)/fault
SCAN_TOP_NETLIST ?= build/bier_fwd/6_final.v
SCAN_ENGINE_NETLIST ?= build/bier_engine/6_final.v
SCAN_CASES := tests/cases/scan_hold_off
SCAN_CASE_SDC := $(foreach level,bier_fwd bier_engine,constraints/$(level)_func.sdc constraints/$(level)_mbist.sdc)

# Cell views from the kit
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_LEFS := $(foreach vt,R L SL,$(SCAN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(SCAN_PLATFORM)/lef/$(macro).lef)
SCAN_BUFFER_LIBS := $(foreach vt,RVT LVT SLVT,$(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
SCAN_REGISTER_LIBS := $(foreach vt,RVT LVT SLVT,$(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SCAN_HOLD_OFF = python3 scripts/check_scan_hold_off.py --lef $(SCAN_LEFS)
SCAN_CHECK = $(SCAN_HOLD_OFF) --liberty $(SCAN_BUFFER_LIBS) $(SCAN_REGISTER_LIBS)

.PHONY: check-scan-hold-off check-scan-hold-off-fault

# The setup false paths through the engines' scan pins in the func and mbist modes rest on this check.
check-scan-hold-off:
	@mkdir -p $(SCAN_DIR)
	set -o pipefail; $(SCAN_CHECK) --top $(SCAN_TOP_NETLIST) --engine $(SCAN_ENGINE_NETLIST) \
	  --case-sdc $(SCAN_CASE_SDC) 2>&1 | tee $(SCAN_DIR)/scan_hold_off.txt

# Run one planted case, which must fail with the given error: name, top, engine, error text
define scan_fault
	@! $(SCAN_CHECK) --top $(SCAN_CASES)/$(2) --engine $(SCAN_CASES)/$(3) > $(SCAN_FAULT_DIR)/$(1).log 2>&1
	@tail -1 $(SCAN_FAULT_DIR)/$(1).log | grep -q "^scan-hold-off: FAIL"
	@grep -F -q "$(4)" $(SCAN_FAULT_DIR)/$(1).log
	@echo "scan hold-off: $(1) failed as planted"
endef

# The hand-written case must pass, and every planted fault must fail with its own error
check-scan-hold-off-fault:
	@mkdir -p $(SCAN_FAULT_DIR)
	@rm -f $(SCAN_FAULT_DIR)/*.log
	@echo "== scan hold-off check on the passing case"
	@$(SCAN_CHECK) --top $(SCAN_CASES)/top.v --engine $(SCAN_CASES)/engine.v --case-sdc $(SCAN_CASE_SDC) \
	  > $(SCAN_FAULT_DIR)/pass.log 2>&1 || { cat $(SCAN_FAULT_DIR)/pass.log; exit 1; }
	@tail -1 $(SCAN_FAULT_DIR)/pass.log | grep -q "^scan-hold-off: PASS"
	@echo "scan hold-off: the passing case passed"
	@echo "== scan hold-off check on planted faults"
	$(call scan_fault,scan_out_to_gate,top_scan_out_to_gate.v,engine.v,bier_fwd: u_engine_1/scan_out[1] reaches a logic or macro pin: AND2x2_ASAP7_75t_L _005_ pin B)
	$(call scan_fault,se_through_nand,top.v,engine_se_through_nand.v,comes from NAND2x1_ASAP7_75t_L se_gate pin Y)
	$(call scan_fault,se_other_port,top_se_other_port.v,engine.v,comes from the input port hdr_valid)
	$(call scan_fault,se_odd_inverters,top_se_odd_inverters.v,engine.v,scan_en of bier_engine u_engine_1 is scan_en through 3 inverters)
	@grep -q "SE of SDFHx1_ASAP7_75t_L u_bist_control.fail_q\[0\].* is scan_en through 3 inverters" \
	  $(SCAN_FAULT_DIR)/se_odd_inverters.log
	$(call scan_fault,scan_in_to_d,top.v,engine_scan_in_to_d.v,bier_engine: scan_in[1] reaches a scan flop pin: SDFHx1_ASAP7_75t_L hdr_valid_q)
	$(call scan_fault,unparsed,top.v,engine_unparsed.v,INVx1_ASAP7_75t_L _007_ leaves its input A unconnected or unread)
	$(call scan_fault,no_engine,top_no_engine.v,engine.v,error: no bier_engine instance in bier_fwd)
	$(call scan_fault,missing_netlist,top.v,missing_engine.v,error: missing file $(SCAN_CASES)/missing_engine.v)
	@sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' constraints/bier_fwd_func.sdc > $(SCAN_FAULT_DIR)/func_no_case.sdc
	@! $(SCAN_CHECK) --top $(SCAN_CASES)/top.v --engine $(SCAN_CASES)/engine.v --case-sdc $(SCAN_FAULT_DIR)/func_no_case.sdc \
	  > $(SCAN_FAULT_DIR)/no_case_analysis.log 2>&1
	@grep -F -q "func_no_case.sdc does not hold scan_en at 0 by set_case_analysis" $(SCAN_FAULT_DIR)/no_case_analysis.log
	@echo "scan hold-off: no_case_analysis failed as planted"
	@! $(SCAN_HOLD_OFF) --liberty $(SCAN_BUFFER_LIBS) $(SCAN_CASES)/swapped_scan_enable.lib --top $(SCAN_CASES)/top.v \
	  --engine $(SCAN_CASES)/engine.v > $(SCAN_FAULT_DIR)/swapped_scan_enable.log 2>&1
	@grep -q "SDFHx1_ASAP7_75t_L: next state .* does not select D with SE=0" $(SCAN_FAULT_DIR)/swapped_scan_enable.log
	@echo "scan hold-off: swapped_scan_enable failed as planted"
	@grep -h "^scan-hold-off: error" $(SCAN_FAULT_DIR)/*.log
	@echo "check-scan-hold-off-fault: the passing case passed, and all ten planted faults failed with their own errors"
