# Project simulations on the netlists

SIM_DIR := build/check_sim
SIM_THREADS ?= 3

# Netlists are written from the final databases unless a netlist is named directly
SIM_ENGINE_ODB ?= build/bier_engine/6_final.odb
SIM_TOP_ODB ?= build/bier_fwd/6_final.odb
SIM_ENGINE_NETLIST ?= $(SIM_DIR)/netlist/bier_engine.v
SIM_TOP_NETLIST ?= $(SIM_DIR)/netlist/bier_fwd.v

# A database with a net named like a port that it is not on stops the netlist writer. Setting
# this to rename gives such nets a new name in the simulated netlist only, for a diagnosis.
SIM_NETLIST_ALIASES ?=

SIM_CELLS := $(SIM_DIR)/cells/asap7_cells.v
SIM_MACROS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/fakeram7_256x32.sv
SIM_RTL := rtl/bier_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
SIM_ENGINE_GATES = $(SIM_CELLS) $(SIM_ENGINE_NETLIST) $(SIM_MACROS)
SIM_TOP_GATES = $(SIM_CELLS) $(SIM_TOP_NETLIST) $(SIM_ENGINE_NETLIST) $(SIM_MACROS)

SIM_OPENROAD := openroad -no_init -no_splash -exit -threads 1
SIM_VERILATOR := verilator --binary --timing -O1 -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style
SIM_ICARUS := iverilog -g2012

.PHONY: check-sim check-sim-faults check-scan-shift check-scan-shift-fault check-four-state check-four-state-fault \
  check-bist-netlist check-bist-netlist-fault sim-always

check-sim: check-scan-shift check-four-state check-bist-netlist

check-sim-faults: check-scan-shift-fault check-four-state-fault check-bist-netlist-fault

# Each stamp is rewritten only when the content of its inputs changes, and refuses a missing input.
sim-always:

# cell models from the kit's Liberty
$(SIM_DIR)/cells.stamp: sim-always
	@flow/stamp.sh $@ scripts/sim/cell_models.tcl

$(SIM_CELLS): $(SIM_DIR)/cells.stamp
	CELL_MODELS=$@ yosys -q -c scripts/sim/cell_models.tcl

# netlists of both levels without taps and fill
$(SIM_DIR)/netlist/bier_engine.stamp: sim-always
	@flow/stamp.sh $@ $(SIM_ENGINE_ODB) scripts/sim/write_netlist.tcl -- aliases=$(SIM_NETLIST_ALIASES)

$(SIM_DIR)/netlist/bier_engine.v: $(SIM_DIR)/netlist/bier_engine.stamp
	NETLIST_ALIASES=$(SIM_NETLIST_ALIASES) NETLIST_ODB=$(SIM_ENGINE_ODB) NETLIST_OUT=$@ $(SIM_OPENROAD) \
	  scripts/sim/write_netlist.tcl

$(SIM_DIR)/netlist/bier_fwd.stamp: sim-always
	@flow/stamp.sh $@ $(SIM_TOP_ODB) scripts/sim/write_netlist.tcl -- aliases=$(SIM_NETLIST_ALIASES)

$(SIM_DIR)/netlist/bier_fwd.v: $(SIM_DIR)/netlist/bier_fwd.stamp
	NETLIST_ALIASES=$(SIM_NETLIST_ALIASES) NETLIST_ODB=$(SIM_TOP_ODB) NETLIST_OUT=$@ $(SIM_OPENROAD) \
	  scripts/sim/write_netlist.tcl

# Scan shift through every chain, the engine alone and the top with its eight engines
$(SIM_DIR)/scan_engine.stamp: sim-always | $(SIM_ENGINE_GATES)
	@flow/stamp.sh $@ tb/gate/bier_scan_tb.sv $(SIM_ENGINE_GATES) -- $(SIM_VERILATOR)

$(SIM_DIR)/scan_engine/Vbier_scan_tb: $(SIM_DIR)/scan_engine.stamp
	@echo "== scan shift bench, engine"
	rm -rf $(@D)
	$(SIM_VERILATOR) --top-module bier_scan_tb --Mdir $(@D) tb/gate/bier_scan_tb.sv $(SIM_ENGINE_GATES) \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(SIM_DIR)/scan_top.stamp: sim-always | $(SIM_TOP_GATES)
	@flow/stamp.sh $@ tb/gate/bier_scan_tb.sv $(SIM_TOP_GATES) -- $(SIM_VERILATOR)

$(SIM_DIR)/scan_top/Vbier_scan_tb: $(SIM_DIR)/scan_top.stamp
	@echo "== scan shift bench, top"
	rm -rf $(@D)
	$(SIM_VERILATOR) -DSCAN_TOP --top-module bier_scan_tb --Mdir $(@D) tb/gate/bier_scan_tb.sv $(SIM_TOP_GATES) \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

check-scan-shift: $(SIM_DIR)/scan_engine/Vbier_scan_tb $(SIM_DIR)/scan_top/Vbier_scan_tb
	python3 scripts/sim/scan_chains.py --netlist $(SIM_ENGINE_NETLIST) --top bier_engine \
	  --out $(SIM_DIR)/scan_engine.chains.json
	python3 scripts/sim/scan_chains.py --netlist $(SIM_TOP_NETLIST) --top bier_fwd \
	  --block bier_engine $(SIM_ENGINE_NETLIST) $(SIM_DIR)/scan_engine.chains.json --out $(SIM_DIR)/scan_top.chains.json
	$(SIM_DIR)/scan_engine/Vbier_scan_tb > $(SIM_DIR)/scan_engine.log
	$(SIM_DIR)/scan_top/Vbier_scan_tb > $(SIM_DIR)/scan_top.log
	python3 scripts/sim/check_scan.py --report $(SIM_DIR)/scan_shift.rpt \
	  --level bier_engine $(SIM_DIR)/scan_engine.chains.json $(SIM_DIR)/scan_engine.log $(SIM_ENGINE_ODB) \
	  --level bier_fwd $(SIM_DIR)/scan_top.chains.json $(SIM_DIR)/scan_top.log $(SIM_TOP_ODB)

# The same on a copy of the engine with the scan input of flop 40 of chain 5 left open
check-scan-shift-fault: $(SIM_CELLS) $(SIM_ENGINE_NETLIST)
	@echo "== scan shift on a cut chain"
	rm -rf $(SIM_DIR)/bad_scan
	mkdir -p $(SIM_DIR)/bad_scan
	python3 scripts/sim/scan_chains.py --netlist $(SIM_ENGINE_NETLIST) --top bier_engine \
	  --out $(SIM_DIR)/bad_scan/good.chains.json
	python3 scripts/sim/plant_scan_fault.py --netlist $(SIM_ENGINE_NETLIST) --chains $(SIM_DIR)/bad_scan/good.chains.json \
	  --chain 5 --position 40 --out $(SIM_DIR)/bad_scan/bier_engine.v
	python3 scripts/sim/scan_chains.py --netlist $(SIM_DIR)/bad_scan/bier_engine.v --top bier_engine \
	  --out $(SIM_DIR)/bad_scan/bier_engine.chains.json
	$(SIM_VERILATOR) --top-module bier_scan_tb --Mdir $(SIM_DIR)/bad_scan/obj tb/gate/bier_scan_tb.sv $(SIM_CELLS) \
	  $(SIM_DIR)/bad_scan/bier_engine.v $(SIM_MACROS) > $(SIM_DIR)/bad_scan/build.log 2>&1
	$(SIM_DIR)/bad_scan/obj/Vbier_scan_tb > $(SIM_DIR)/bad_scan/scan.log
	! python3 scripts/sim/check_scan.py --report $(SIM_DIR)/bad_scan/scan_shift.rpt \
	  --level bier_engine $(SIM_DIR)/bad_scan/bier_engine.chains.json $(SIM_DIR)/bad_scan/scan.log planted \
	  > $(SIM_DIR)/bad_scan/check.log
	grep -q "^error: chain 5: trace: no scan load" $(SIM_DIR)/bad_scan/scan_shift.rpt
	grep -q "^error: chain 5: simulation: no delay" $(SIM_DIR)/bad_scan/scan_shift.rpt
	test "$$(grep -cE '^ +[0-9]+ .*FAIL$$' $(SIM_DIR)/bad_scan/scan_shift.rpt)" -eq 1
	@echo "check-scan-shift-fault: caught the cut link in chain 5 by trace and by simulation, no other chain failed"

# Four-state reset from an unknown state, on the RTL and on the netlists
$(SIM_DIR)/four_state_rtl.stamp: sim-always
	@flow/stamp.sh $@ tb/gate/bier_four_state_tb.sv $(SIM_RTL) $(SIM_MACROS)

$(SIM_DIR)/four_state/rtl.vvp: $(SIM_DIR)/four_state_rtl.stamp
	mkdir -p $(@D)
	$(SIM_ICARUS) -o $@ -s bier_four_state_tb tb/gate/bier_four_state_tb.sv $(SIM_RTL) $(SIM_MACROS) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(SIM_DIR)/four_state_netlist.stamp: sim-always | $(SIM_TOP_GATES)
	@flow/stamp.sh $@ tb/gate/bier_four_state_tb.sv $(SIM_TOP_GATES)

$(SIM_DIR)/four_state/netlist.vvp: $(SIM_DIR)/four_state_netlist.stamp
	mkdir -p $(@D)
	$(SIM_ICARUS) -o $@ -s bier_four_state_tb tb/gate/bier_four_state_tb.sv $(SIM_TOP_GATES) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

check-four-state: $(SIM_DIR)/four_state/rtl.vvp $(SIM_DIR)/four_state/netlist.vvp
	for design in rtl netlist; do \
	  for sequence in together apb_first; do \
	    echo "four-state: $$design, $$sequence"; \
	    vvp -n $(SIM_DIR)/four_state/$$design.vvp +sequence=$$sequence > $(SIM_DIR)/four_state/$${design}_$$sequence.log \
	      || exit 1; \
	  done; \
	done
	python3 scripts/sim/check_four_state.py --report $(SIM_DIR)/four_state.rpt \
	  --run rtl together $(SIM_DIR)/four_state/rtl_together.log \
	  --run rtl apb_first $(SIM_DIR)/four_state/rtl_apb_first.log \
	  --run netlist together $(SIM_DIR)/four_state/netlist_together.log \
	  --run netlist apb_first $(SIM_DIR)/four_state/netlist_apb_first.log

# The RTL with the forwarding enable's reset taken out, which leaves hdr_ready unknown
check-four-state-fault:
	@echo "== four-state on an enable without reset"
	rm -rf $(SIM_DIR)/bad_four_state
	mkdir -p $(SIM_DIR)/bad_four_state
	sed "s/forward_enable <= 1'b0;/forward_enable <= forward_enable;/" rtl/top/bier_registers.sv \
	  > $(SIM_DIR)/bad_four_state/bier_registers.sv
	! cmp -s rtl/top/bier_registers.sv $(SIM_DIR)/bad_four_state/bier_registers.sv
	$(SIM_ICARUS) -o $(SIM_DIR)/bad_four_state/rtl.vvp -s bier_four_state_tb tb/gate/bier_four_state_tb.sv \
	  $(filter-out rtl/top/bier_registers.sv,$(SIM_RTL)) $(SIM_DIR)/bad_four_state/bier_registers.sv $(SIM_MACROS) \
	  > $(SIM_DIR)/bad_four_state/build.log 2>&1
	vvp -n $(SIM_DIR)/bad_four_state/rtl.vvp +sequence=together > $(SIM_DIR)/bad_four_state/together.log
	! python3 scripts/sim/check_four_state.py --report $(SIM_DIR)/bad_four_state/four_state.rpt \
	  --run planted together $(SIM_DIR)/bad_four_state/together.log > $(SIM_DIR)/bad_four_state/check.log
	grep -q "hdr_ready is x" $(SIM_DIR)/bad_four_state/together.log
	@echo "check-four-state-fault: caught the unknown hdr_ready"

# Memory BIST over all 32 macros on the netlists, clean and with a planted fault (engine 6, mask
# low, address 142, bit 77)
SIM_BIST_FAULT := +bist_fault=u_engine_6.u_mask_low.u_macro +bist_fault_addr=142 +bist_fault_bit=77
SIM_BIST_EXPECT := +expect_fault=u_engine_6.u_mask_low.u_macro +expect_fault_addr=142

$(SIM_DIR)/bist.stamp: sim-always | $(SIM_TOP_GATES)
	@flow/stamp.sh $@ tb/gate/bier_bist_tb.sv $(SIM_TOP_GATES) -- $(SIM_VERILATOR)

$(SIM_DIR)/bist/Vbier_bist_tb: $(SIM_DIR)/bist.stamp
	@echo "== BIST bench"
	rm -rf $(@D)
	$(SIM_VERILATOR) --top-module bier_bist_tb --Mdir $(@D) tb/gate/bier_bist_tb.sv $(SIM_TOP_GATES) \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

check-bist-netlist: $(SIM_DIR)/bist/Vbier_bist_tb
	$(SIM_DIR)/bist/Vbier_bist_tb > $(SIM_DIR)/bist_clean.log
	$(SIM_DIR)/bist/Vbier_bist_tb $(SIM_BIST_FAULT) $(SIM_BIST_EXPECT) > $(SIM_DIR)/bist_fault.log
	python3 scripts/sim/check_bist.py --report $(SIM_DIR)/bist_netlist.rpt \
	  --netlists "$(SIM_TOP_NETLIST) $(SIM_ENGINE_NETLIST)" \
	  --run clean $(SIM_DIR)/bist_clean.log --run fault $(SIM_DIR)/bist_fault.log

# The planted fault without the bench being told of it
check-bist-netlist-fault: $(SIM_DIR)/bist/Vbier_bist_tb
	$(SIM_DIR)/bist/Vbier_bist_tb $(SIM_BIST_FAULT) > $(SIM_DIR)/bad_bist.log
	! python3 scripts/sim/check_bist.py --report $(SIM_DIR)/bad_bist.rpt --run unannounced $(SIM_DIR)/bad_bist.log \
	  > $(SIM_DIR)/bad_bist.check.log
	grep -q "BIST_MACRO\[25\] reads 00008e03, expected passed" $(SIM_DIR)/bad_bist.log
	@echo "check-bist-netlist-fault: caught the unannounced fault in macro 25 at address 142"
