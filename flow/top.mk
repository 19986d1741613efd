# Forwarder top flow

TOP := bier_fwd
TOP_DIR := build/$(TOP)
TOP_THREADS ?= 4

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

TOP_OPENROAD = TOP_BUILD=$(TOP_DIR) THREADS=$(TOP_THREADS) ENGINE_LEF=$(TOP_ENGINE_LEF) \
  ENGINE_LIB_SS=$(TOP_ENGINE_LIB_SS) ENGINE_LIB_FF=$(TOP_ENGINE_LIB_FF) SDC_FUNC=$(TOP_SDC_FUNC) \
  openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-place top-route top-always

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-route: $(TOP_DIR)/5_route.odb

# Each stamp is rewritten only when the content of its stage's inputs changes.
top-always:

$(TOP_DIR)/synth.stamp: top-always
	@flow/stamp.sh $@ $(TOP_RTL) $(TOP_CELLS) $(TOP_MACRO_LIBS) flow/synth.tcl -- LEVEL=$(TOP) BLACKBOXES=bier_engine \
	  THREADS=$(TOP_THREADS)

$(TOP_DIR)/floorplan.stamp: top-always | $(TOP_DIR)/1_synth.v $(TOP_ENGINE_LEF)
	@flow/stamp.sh $@ $(TOP_DIR)/1_synth.v $(TOP_ENGINE_LEF) flow/top/floorplan.tcl -- THREADS=$(TOP_THREADS)

$(TOP_DIR)/pdn.stamp: top-always | $(TOP_DIR)/2_floorplan.odb
	@flow/stamp.sh $@ $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl

$(TOP_DIR)/place.stamp: top-always | $(TOP_DIR)/3_pdn.odb $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_LIB_FF)
	@flow/stamp.sh $@ $(TOP_DIR)/3_pdn.odb $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_LIB_FF) flow/top/setup.tcl \
	  flow/top/place.tcl $(TOP_SDC) -- THREADS=$(TOP_THREADS)

$(TOP_DIR)/route.stamp: top-always | $(TOP_DIR)/4_place.odb
	@flow/stamp.sh $@ $(TOP_DIR)/4_place.odb flow/top/setup.tcl flow/top/global_route.tcl $(TOP_SDC_FUNC)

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

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.stamp
	@echo "== top global route"
	set -o pipefail; $(TOP_OPENROAD) flow/top/global_route.tcl 2>&1 | tee $(TOP_DIR)/5_route.log
