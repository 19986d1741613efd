# Forwarder top flow

TOP := bier_fwd
TOP_DIR := build/$(TOP)
# Placement and repair repeat exactly only at one thread count, so it is pinned: six for every
# stage, fourteen for detailed routing and the ECO (twelve up to run T29).
TOP_THREADS := 6
TOP_ROUTE_THREADS := 14

TOP_RTL := rtl/bier_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard rtl/engine/*.sv))
TOP_CELLS := $(sort $(wildcard flow/cells/*.sv))
TOP_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
TOP_SDC_FUNC := constraints/bier_fwd_func.sdc
TOP_SDC := $(TOP_SDC_FUNC) constraints/bier_fwd_shift.sdc constraints/bier_fwd_mbist.sdc

# The engine as a hardened block: its abstract and its timing views
TOP_ENGINE_LEF ?= build/bier_engine/bier_engine.lef
TOP_ENGINE_LIB_SS ?= build/bier_engine/bier_engine_ss.lib
TOP_ENGINE_LIB_FF ?= build/bier_engine/bier_engine_ff.lib
TOP_ENGINE_GDS ?= build/bier_engine/6_final.gds

TOP_OPENROAD_AT = QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_DIR) THREADS=$(1) ENGINE_LEF=$(TOP_ENGINE_LEF) \
  ENGINE_LIB_SS=$(TOP_ENGINE_LIB_SS) ENGINE_LIB_FF=$(TOP_ENGINE_LIB_FF) SDC_FUNC=$(TOP_SDC_FUNC) \
  openroad -no_init -no_splash -exit -threads $(1)
TOP_OPENROAD = $(call TOP_OPENROAD_AT,$(TOP_THREADS))

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-always

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-grt: $(TOP_DIR)/5_grt.odb
top-route: $(TOP_DIR)/6_route.odb
top-eco: $(TOP_DIR)/6_eco.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds

# Each stamp is rewritten only when the content of its stage's inputs changes.
top-always:

$(TOP_DIR)/synth.stamp: top-always
	@flow/stamp.sh $@ $(TOP_RTL) $(TOP_CELLS) $(TOP_MACRO_LIBS) flow/synth.tcl -- LEVEL=$(TOP) BLACKBOXES=bier_engine \
	  THREADS=$(TOP_THREADS)

$(TOP_DIR)/floorplan.stamp: top-always | $(TOP_DIR)/1_synth.v $(TOP_ENGINE_LEF)
	@flow/stamp.sh $@ $(TOP_DIR)/1_synth.v $(TOP_ENGINE_LEF) flow/top/floorplan.tcl flow/channel.tcl -- THREADS=$(TOP_THREADS)

$(TOP_DIR)/pdn.stamp: top-always | $(TOP_DIR)/2_floorplan.odb
	@flow/stamp.sh $@ $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl

$(TOP_DIR)/place.stamp: top-always | $(TOP_DIR)/3_pdn.odb $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_LIB_FF)
	@flow/stamp.sh $@ $(TOP_DIR)/3_pdn.odb $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_LIB_FF) flow/top/setup.tcl \
	  flow/top/place.tcl $(TOP_SDC) -- THREADS=$(TOP_THREADS)

$(TOP_DIR)/cts.stamp: top-always | $(TOP_DIR)/4_place.odb
	@flow/stamp.sh $@ $(TOP_DIR)/4_place.odb $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_LIB_FF) flow/top/setup.tcl \
	  flow/top/cts.tcl $(TOP_SDC_FUNC)

$(TOP_DIR)/grt.stamp: top-always | $(TOP_DIR)/5_cts.odb
	@flow/stamp.sh $@ $(TOP_DIR)/5_cts.odb flow/top/setup.tcl flow/top/global_route.tcl $(TOP_SDC_FUNC)

$(TOP_DIR)/route.stamp: top-always | $(TOP_DIR)/5_grt.odb
	@flow/stamp.sh $@ $(TOP_DIR)/5_grt.odb $(TOP_DIR)/5_grt.guide flow/top/setup.tcl flow/top/detail_route.tcl \
	  -- THREADS=$(TOP_ROUTE_THREADS)

$(TOP_DIR)/eco.stamp: top-always | $(TOP_DIR)/6_route.odb
	@flow/stamp.sh $@ $(TOP_DIR)/6_route.odb flow/top/setup.tcl flow/top/eco.tcl flow/eco_common.tcl \
	  $(TOP_SDC_FUNC) -- THREADS=$(TOP_ROUTE_THREADS)

$(TOP_DIR)/finish.stamp: top-always | $(TOP_DIR)/6_eco.odb
	@flow/stamp.sh $@ $(TOP_DIR)/6_eco.odb flow/top/setup.tcl flow/top/finish.tcl $(TOP_SDC_FUNC)

$(TOP_DIR)/gds.stamp: top-always | $(TOP_DIR)/6_final.odb $(TOP_ENGINE_GDS)
	@flow/stamp.sh $@ $(TOP_DIR)/6_final.def $(TOP_ENGINE_LEF) $(TOP_ENGINE_GDS) flow/stream.py

# synthesis, with the engine as a black box
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp
	@echo "== top synthesis"
	set -o pipefail; LEVEL=$(TOP) RTL_FILES="$(TOP_RTL)" MACRO_LIBS="$(TOP_MACRO_LIBS)" BLACKBOXES=bier_engine \
	  OUT_DIR=$(TOP_DIR) \
	  THREADS=$(TOP_THREADS) yosys -q -l $(TOP_DIR)/1_synth.log -c flow/synth.tcl
	@sed -n '/Number of cells\|cells$$\|Chip area\|sequential/p' $(TOP_DIR)/reports/synth_stat.txt

# floorplan, power grid, placement and global route
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@echo "== top floorplan"
	set -o pipefail; $(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/2_floorplan.log

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.stamp
	@echo "== top power grid"
	set -o pipefail; $(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/3_pdn.log

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.stamp
	@echo "== top placement"
	set -o pipefail; $(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/4_place.log

# clock tree, routing, fill and GDS
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/cts.stamp
	@echo "== top clock tree"
	set -o pipefail; $(TOP_OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_DIR)/5_cts.log

$(TOP_DIR)/5_grt.odb $(TOP_DIR)/5_grt.guide &: $(TOP_DIR)/grt.stamp
	@echo "== top global route"
	set -o pipefail; $(TOP_OPENROAD) flow/top/global_route.tcl 2>&1 | tee $(TOP_DIR)/5_grt.log

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/route.stamp
	@echo "== top detailed route"
	set -o pipefail; $(call TOP_OPENROAD_AT,$(TOP_ROUTE_THREADS)) flow/top/detail_route.tcl 2>&1 | tee $(TOP_DIR)/6_route.log

# timing ECO on the routed database: extracted wires, repair, and the changed nets routed again
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/eco.stamp
	@echo "== top timing ECO"
	set -o pipefail; ECO_STEP=extract $(TOP_OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP_DIR)/6_eco_extract.log
	set -o pipefail; $(call TOP_OPENROAD_AT,$(TOP_ROUTE_THREADS)) flow/top/eco.tcl 2>&1 | tee $(TOP_DIR)/6_eco.log

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def &: $(TOP_DIR)/finish.stamp
	@echo "== top fill and final database"
	set -o pipefail; $(TOP_OPENROAD) flow/top/finish.tcl 2>&1 | tee $(TOP_DIR)/6_final.log

# The GDS merges the kit's cells and the engine's own GDS into the engine's abstract.
TOP_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_ENGINE_LEF)
TOP_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(TOP_ENGINE_GDS)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.stamp
	@echo "== top GDS"
	set -o pipefail; klayout -zz -r flow/stream.py -rd def_file=$(TOP_DIR)/6_final.def -rd top=$(TOP) \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd gds="$(TOP_GDS_CELLS)" -rd allow_empty='fakeram.*' \
	  -rd out=$@ 2>&1 | tee $(TOP_DIR)/6_gds.log
