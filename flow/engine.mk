# Engine partition flow

SHELL := /bin/bash
THREADS ?= 6

ENGINE := bier_engine
ENGINE_DIR := build/$(ENGINE)
ENGINE_PLATFORM := $(FLOW_HOME)/platforms/asap7

ENGINE_RTL := rtl/bier_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ENGINE_CELLS := $(sort $(wildcard flow/cells/*.sv))
ENGINE_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x32
ENGINE_MACRO_LIBS := $(foreach macro,$(ENGINE_MACROS),$(ENGINE_PLATFORM)/lib/NLDM/$(macro).lib)
ENGINE_MACRO_LEFS := $(foreach macro,$(ENGINE_MACROS),$(ENGINE_PLATFORM)/lef/$(macro).lef)
ENGINE_SDC_FUNC := constraints/bier_engine_func.sdc
ENGINE_SDC := $(ENGINE_SDC_FUNC) constraints/bier_engine_shift.sdc constraints/bier_engine_mbist.sdc
# every mode's SDC sources the port budgets, so a stage that reads the constraints depends on both
ENGINE_SDC_FILES := $(ENGINE_SDC) constraints/bier_engine_ports.sdc
ENGINE_SETUP := flow/engine/setup.tcl

# views for the top: the abstract and the timing views, from the routed engine unless CI asks for
# the placed one
ENGINE_LEF := $(ENGINE_DIR)/bier_engine.lef
ENGINE_LIB_SS := $(ENGINE_DIR)/bier_engine_ss.lib
ENGINE_LIB_FF := $(ENGINE_DIR)/bier_engine_ff.lib
ENGINE_LIB_TT := $(ENGINE_DIR)/bier_engine_tt.lib

# Placement and repair repeat exactly only at one thread count, so it is pinned: eight for every
# stage, twelve for detailed routing.
ENGINE_THREADS := 8
ENGINE_ROUTE_THREADS := 12
ENGINE_OPENROAD_AT = QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ENGINE_DIR) THREADS=$(1) SDC_FUNC=$(ENGINE_SDC_FUNC) \
  openroad -no_init -no_splash -exit -threads $(1)
ENGINE_OPENROAD = $(call ENGINE_OPENROAD_AT,$(ENGINE_THREADS))

.PHONY: engine-synth engine-floorplan engine-pdn engine-gpl engine-place engine-cts engine-route engine-eco engine-final \
  engine-views engine-ci-gpl engine-always

# The timing views come from the routed engine unless a target asks for the placed one (CI)
ENGINE_VIEW_STAGE ?= 6_final
# The abstract shows the routed engine's M6 shapes; before routing it blocks every layer.
ENGINE_LEF_STAGE = $(if $(filter 6_final,$(ENGINE_VIEW_STAGE)),6_final,3_pdn)

engine-synth: $(ENGINE_DIR)/1_synth.v
engine-floorplan: $(ENGINE_DIR)/2_floorplan.odb
engine-pdn: $(ENGINE_DIR)/3_pdn.odb
engine-gpl: $(ENGINE_DIR)/3_gpl.odb
engine-place: $(ENGINE_DIR)/4_place.odb
engine-cts: $(ENGINE_DIR)/5_cts.odb
engine-route: $(ENGINE_DIR)/6_route.odb
engine-eco: $(ENGINE_DIR)/6_eco.odb
engine-final: $(ENGINE_DIR)/6_final.gds engine-views
engine-views: $(ENGINE_LEF) $(ENGINE_LIB_SS) $(ENGINE_LIB_FF) $(ENGINE_LIB_TT)

# Each stamp is rewritten only when the content of its stage's inputs changes.
engine-always:

$(ENGINE_DIR)/synth.stamp: engine-always
	@flow/stamp.sh $@ $(ENGINE_RTL) $(ENGINE_CELLS) $(ENGINE_MACRO_LIBS) flow/synth.tcl -- \
	  LEVEL=$(ENGINE)

$(ENGINE_DIR)/floorplan.stamp: engine-always | $(ENGINE_DIR)/1_synth.v
	@flow/stamp.sh $@ $(ENGINE_DIR)/1_synth.v $(ENGINE_SETUP) flow/engine/floorplan.tcl flow/engine/pins.tcl flow/channel.tcl \
	  $(ENGINE_MACRO_LEFS)

$(ENGINE_DIR)/pdn.stamp: engine-always | $(ENGINE_DIR)/2_floorplan.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/2_floorplan.odb $(ENGINE_SETUP) flow/engine/pdn.tcl

$(ENGINE_DIR)/gpl.stamp: engine-always | $(ENGINE_DIR)/3_pdn.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/3_pdn.odb $(ENGINE_SETUP) flow/engine/global_place.tcl $(ENGINE_SDC_FILES)

$(ENGINE_DIR)/place.stamp: engine-always | $(ENGINE_DIR)/3_gpl.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/3_gpl.odb $(ENGINE_SETUP) flow/engine/place.tcl $(ENGINE_SDC_FILES)

$(ENGINE_DIR)/cts.stamp: engine-always | $(ENGINE_DIR)/4_place.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/4_place.odb $(ENGINE_SETUP) flow/engine/cts.tcl $(ENGINE_SDC_FILES)

$(ENGINE_DIR)/grt.stamp: engine-always | $(ENGINE_DIR)/5_cts.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/5_cts.odb $(ENGINE_SETUP) flow/engine/corridors.tcl flow/engine/global_route.tcl $(ENGINE_SDC_FILES)

$(ENGINE_DIR)/route.stamp: engine-always | $(ENGINE_DIR)/6_grt.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/6_grt.odb $(ENGINE_SETUP) flow/engine/route.tcl

$(ENGINE_DIR)/eco.stamp: engine-always | $(ENGINE_DIR)/6_route.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/6_route.odb $(ENGINE_SETUP) flow/engine/eco.tcl $(ENGINE_SDC_FILES)

$(ENGINE_DIR)/finish.stamp: engine-always | $(ENGINE_DIR)/6_eco.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/6_eco.odb $(ENGINE_SETUP) flow/engine/finish.tcl $(ENGINE_SDC_FILES)

$(ENGINE_DIR)/gds.stamp: engine-always | $(ENGINE_DIR)/6_final.odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/6_final.def flow/stream.py

$(ENGINE_DIR)/lef.stamp: engine-always | $(ENGINE_DIR)/$(ENGINE_LEF_STAGE).odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/$(ENGINE_LEF_STAGE).odb $(ENGINE_SETUP) flow/engine/corridors.tcl flow/engine/views.tcl -- \
	  LEF_STAGE=$(ENGINE_LEF_STAGE)

$(ENGINE_DIR)/timing_views.stamp: engine-always | $(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).odb
	@flow/stamp.sh $@ $(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_SETUP) flow/engine/views.tcl $(ENGINE_SDC_FILES) -- \
	  VIEW_STAGE=$(ENGINE_VIEW_STAGE)

# synthesis
$(ENGINE_DIR)/1_synth.v: $(ENGINE_DIR)/synth.stamp
	@echo "== engine synthesis"
	set -o pipefail; LEVEL=$(ENGINE) RTL_FILES="$(ENGINE_RTL)" MACRO_LIBS="$(ENGINE_MACRO_LIBS)" \
	  OUT_DIR=$(ENGINE_DIR) THREADS=$(THREADS) yosys -q -l $(ENGINE_DIR)/1_synth.log -c flow/synth.tcl
	@sed -n '/Number of cells\|cells$$\|Chip area\|sequential/p' $(ENGINE_DIR)/reports/synth_stat.txt

# floorplan, power grid, global placement and placement
$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/floorplan.stamp
	@echo "== engine floorplan"
	set -o pipefail; $(ENGINE_OPENROAD) flow/engine/floorplan.tcl 2>&1 | tee $(ENGINE_DIR)/2_floorplan.log

$(ENGINE_DIR)/3_pdn.odb: $(ENGINE_DIR)/pdn.stamp
	@echo "== engine power grid"
	set -o pipefail; $(ENGINE_OPENROAD) flow/engine/pdn.tcl 2>&1 | tee $(ENGINE_DIR)/3_pdn.log

$(ENGINE_DIR)/3_gpl.odb: $(ENGINE_DIR)/gpl.stamp
	@echo "== engine global placement"
	set -o pipefail; $(ENGINE_OPENROAD) flow/engine/global_place.tcl 2>&1 | tee $(ENGINE_DIR)/3_gpl.log

$(ENGINE_DIR)/4_place.odb: $(ENGINE_DIR)/place.stamp
	@echo "== engine placement"
	set -o pipefail; $(ENGINE_OPENROAD) flow/engine/place.tcl 2>&1 | tee $(ENGINE_DIR)/4_place.log

# clock tree, routing, fill and the GDS
$(ENGINE_DIR)/5_cts.odb: $(ENGINE_DIR)/cts.stamp
	@echo "== engine clock tree"
	set -o pipefail; $(ENGINE_OPENROAD) flow/engine/cts.tcl 2>&1 | tee $(ENGINE_DIR)/5_cts.log

$(ENGINE_DIR)/6_grt.odb: $(ENGINE_DIR)/grt.stamp
	@echo "== engine global route"
	set -o pipefail; $(ENGINE_OPENROAD) flow/engine/global_route.tcl 2>&1 | tee $(ENGINE_DIR)/6_grt.log

$(ENGINE_DIR)/6_route.odb: $(ENGINE_DIR)/route.stamp
	@echo "== engine detailed route"
	set -o pipefail; $(call ENGINE_OPENROAD_AT,$(ENGINE_ROUTE_THREADS)) flow/engine/route.tcl 2>&1 | tee $(ENGINE_DIR)/6_route.log

# timing ECO on the routed database: extracted wires, repair, and the changed nets routed again
$(ENGINE_DIR)/6_eco.odb: $(ENGINE_DIR)/eco.stamp
	@echo "== engine timing ECO"
	set -o pipefail; ECO_STEP=extract $(ENGINE_OPENROAD) flow/engine/eco.tcl 2>&1 | tee $(ENGINE_DIR)/6_eco_extract.log
	set -o pipefail; $(ENGINE_OPENROAD) flow/engine/eco.tcl 2>&1 | tee $(ENGINE_DIR)/6_eco.log

$(ENGINE_DIR)/6_final.odb: $(ENGINE_DIR)/finish.stamp
	@echo "== engine fill and final database"
	set -o pipefail; $(ENGINE_OPENROAD) flow/engine/finish.tcl 2>&1 | tee $(ENGINE_DIR)/6_final.log

ENGINE_GDS_LEFS := $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ENGINE_MACRO_LEFS)
ENGINE_GDS_CELLS := $(foreach vt,R L SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of the fakeram macros, so their cells stay empty.
$(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/gds.stamp
	@echo "== engine GDS"
	set -o pipefail; klayout -zz -r flow/stream.py -rd def_file=$(ENGINE_DIR)/6_final.def -rd top=$(ENGINE) \
	  -rd lefs="$(ENGINE_GDS_LEFS)" -rd gds="$(ENGINE_GDS_CELLS)" -rd allow_empty='fakeram.*' \
	  -rd out=$@ 2>&1 | tee $(ENGINE_DIR)/6_gds.log

# The abstract comes from the routed engine, or from the power grid's floorplan when the views are
# the placed engine's (CI). Each timing view is written in a session of its own: with two corners
# loaded, the fast view takes the slow clock-to-output.
$(ENGINE_LEF): $(ENGINE_DIR)/lef.stamp
	@echo "== engine abstract"
	set -o pipefail; VIEW=lef LEF_STAGE=$(ENGINE_LEF_STAGE) $(ENGINE_OPENROAD) flow/engine/views.tcl 2>&1 | tee $(ENGINE_DIR)/5_lef.log

$(ENGINE_LIB_SS) $(ENGINE_LIB_FF) $(ENGINE_LIB_TT) &: $(ENGINE_DIR)/timing_views.stamp
	@echo "== engine timing views"
	set -o pipefail; for view in ss ff tt; do \
	  VIEW=$$view CORNERS=$$view VIEW_STAGE=$(ENGINE_VIEW_STAGE) $(ENGINE_OPENROAD) flow/engine/views.tcl 2>&1 \
	    | tee $(ENGINE_DIR)/views_$$view.log || exit 1; \
	done

# CI: through global placement, every mode's constraints checked on the placed netlist
engine-ci-gpl: $(ENGINE_DIR)/3_gpl.odb
	@echo "== engine constraints by mode"
	set -o pipefail; for sdc in $(ENGINE_SDC); do \
	  SDC=$$sdc CORNERS=ss $(ENGINE_OPENROAD) flow/engine/check_modes.tcl 2>&1 | tee $(ENGINE_DIR)/ci_$$(basename $$sdc .sdc).log || exit 1; \
	done

# short names when this file is run on its own
ifeq ($(firstword $(MAKEFILE_LIST)),flow/engine.mk)
.PHONY: synth floorplan pdn gpl place views ci-gpl
synth: engine-synth
floorplan: engine-floorplan
pdn: engine-pdn
gpl: engine-gpl
place: engine-place
views: engine-views
ci-gpl: engine-ci-gpl
endif
