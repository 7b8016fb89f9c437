# Quail-LSC back-end stages

BACKEND_COMMON := $(OPENROAD_COMMON) flow/lib/corners.tcl
FLOW_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(FLOW_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(FLOW_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
KIT_LAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
SIGNOFF_OUT := $(BUILD)/signoff/$(FLOW_DESIGN)
FINAL := $(FLOW_DIR)/final/$(FLOW_DESIGN)
VIEWS := $(FLOW_DIR)/views/$(FLOW_DESIGN)

.PHONY: cts global_route detail_route eco eco_round antenna_eco final gds views signoff-run layout-routed-image

# Run a back-end script into a log, showing the script's own progress lines
define backend_run
	set -o pipefail; \
	$(if $(3),export $(3);) $(OPENROAD) $(1) 2>&1 | tee $(2) | \
	  { grep --line-buffered -E '^(clock|route|eco|antenna|finish|views|timing|check[a-z_]*):|ERROR' || true; } \
	  || { echo "flow: $(1) failed, see $(2)"; tail -5 $(2); exit 1; }
endef

$(eval $(call stage_inputs,cts,$(BACKEND_COMMON) flow/lib/cts.tcl flow/$(FLOW_DESIGN)/clock.tcl $(FLOW_DIR)/detail_place/$(FLOW_DESIGN).odb))
$(eval $(call stage_inputs,global_route,$(BACKEND_COMMON) flow/lib/route.tcl flow/lib/diodes.tcl $(FLOW_DIR)/cts/$(FLOW_DESIGN).def))
$(eval $(call stage_inputs,detail_route,$(BACKEND_COMMON) flow/lib/detail_route.tcl $(FLOW_DIR)/global_route/$(FLOW_DESIGN).def $(FLOW_DIR)/global_route/$(FLOW_DESIGN).guide))
$(eval $(call stage_inputs,eco,$(BACKEND_COMMON) flow/$(FLOW_DESIGN)/eco.tcl flow/lib/diodes.tcl $(FLOW_DIR)/detail_route/$(FLOW_DESIGN).odb))
$(eval $(call stage_inputs,eco_round,$(BACKEND_COMMON) flow/$(FLOW_DESIGN)/eco.tcl flow/lib/diodes.tcl $(FLOW_DIR)/eco/$(FLOW_DESIGN).odb $(FLOW_DIR)/eco/$(FLOW_DESIGN).spef))
$(eval $(call stage_inputs,antenna_eco,$(BACKEND_COMMON) flow/lib/antenna_eco.tcl flow/lib/antennas.tcl flow/lib/diodes.tcl $(FLOW_DIR)/eco_round/$(FLOW_DESIGN).odb))
$(eval $(call stage_inputs,final,$(BACKEND_COMMON) flow/lib/finish.tcl flow/lib/stream.py $(FLOW_DIR)/antenna_eco/$(FLOW_DESIGN).odb))
$(eval $(call stage_inputs,views,$(FLOW_COMMON) flow/lib/open.tcl flow/lib/views.tcl constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc $(FINAL).odb))

# Clock tree and timing repair at both corners
cts: $(FLOW_DIR)/cts/$(FLOW_DESIGN).odb

$(FLOW_DIR)/cts/$(FLOW_DESIGN).odb: $(FLOW_DIR)/cts/inputs.sha256
	@echo "flow: clock tree"
	$(call backend_run,flow/lib/cts.tcl,$(@D)/log)

$(FLOW_DIR)/cts/$(FLOW_DESIGN).def: $(FLOW_DIR)/cts/$(FLOW_DESIGN).odb

# Global routing, repair and antenna diodes; the stage stops on overflow
global_route: $(FLOW_DIR)/global_route/$(FLOW_DESIGN).odb

$(FLOW_DIR)/global_route/$(FLOW_DESIGN).odb: $(FLOW_DIR)/global_route/inputs.sha256
	@echo "flow: global routing"
	$(call backend_run,flow/lib/route.tcl,$(@D)/log)

# Detailed routing
detail_route: $(FLOW_DIR)/detail_route/$(FLOW_DESIGN).odb

$(FLOW_DIR)/global_route/$(FLOW_DESIGN).def $(FLOW_DIR)/global_route/$(FLOW_DESIGN).guide: $(FLOW_DIR)/global_route/$(FLOW_DESIGN).odb

$(FLOW_DIR)/detail_route/$(FLOW_DESIGN).odb: $(FLOW_DIR)/detail_route/inputs.sha256
	@echo "flow: detailed routing"
	$(call backend_run,flow/lib/detail_route.tcl,$(@D)/log)

# Scripted changes on the routed database
eco: $(FLOW_DIR)/eco/$(FLOW_DESIGN).odb

$(FLOW_DIR)/eco/$(FLOW_DESIGN).odb: $(FLOW_DIR)/eco/inputs.sha256
	@echo "flow: ECO"
	$(call backend_run,flow/$(FLOW_DESIGN)/eco.tcl,$(@D)/log)

# A second ECO round on the ECO's database and its own extraction
eco_round: $(FLOW_DIR)/eco_round/$(FLOW_DESIGN).odb

$(FLOW_DIR)/eco_round/$(FLOW_DESIGN).odb: $(FLOW_DIR)/eco_round/inputs.sha256
	@echo "flow: ECO round"
	$(call backend_run,flow/$(FLOW_DESIGN)/eco.tcl,$(@D)/log,ECO_FROM=eco ECO_TO=eco_round)

# Antenna repair on the ECO round's database, for the pins that the kit's rule reads at or near
# its limit in the GDS
antenna_eco: $(FLOW_DIR)/antenna_eco/$(FLOW_DESIGN).odb

$(FLOW_DIR)/antenna_eco/$(FLOW_DESIGN).odb: $(FLOW_DIR)/antenna_eco/inputs.sha256
	@echo "flow: antenna ECO"
	$(call backend_run,flow/lib/antenna_eco.tcl,$(@D)/log)

# Fill, final database and GDS streamed by KLayout
final: $(FINAL).odb
gds: $(FINAL).gds

$(FINAL).odb: $(FLOW_DIR)/final/inputs.sha256
	@echo "flow: fill and final database"
	$(call backend_run,flow/lib/finish.tcl,$(@D)/log)

$(FINAL).gds: $(FINAL).odb
	@echo "flow: GDS"
	set -o pipefail; klayout -zz -r flow/lib/stream.py \
	  -rd def_file=$(FINAL).def -rd gds_file=$@.new -rd tech_file=$(KIT_LAYOUT_TECH) \
	  -rd tech_copy=$(@D)/stream.lyt -rd lef_files="$(KIT_LEFS)" -rd cell_gds_files="$(KIT_GDS)" \
	  2>&1 | tee $(@D)/stream.log | { grep --line-buffered -E '^stream:|ERROR' || true; }
	mv $@.new $@

# Hand-off views: abstract, netlist, parasitics, constraints by mode, timing by corner
views: $(VIEWS).lef $(VIEWS).v $(VIEWS).spef $(foreach mode,func shift mbist,$(VIEWS)_$(mode).sdc) \
  $(foreach corner,slow typical fast,$(VIEWS)_$(corner).lib)

$(VIEWS).spef: $(FLOW_DIR)/views/inputs.sha256
	@echo "flow: parasitics, abstract and netlist"
	$(call backend_run,flow/lib/views.tcl,$(@D)/extract.log,VIEW=extract)

$(VIEWS).lef $(VIEWS).v: $(VIEWS).spef

$(VIEWS)_%.sdc: $(VIEWS).spef
	$(call backend_run,flow/lib/views.tcl,$(@D)/sdc_$*.log,VIEW=$*)

$(VIEWS)_%.lib: $(VIEWS).spef
	$(call backend_run,flow/lib/views.tcl,$(@D)/lib_$*.log,VIEW=$*)

# Whole chain to GDS, then every sign-off check
signoff-run: $(FINAL).gds views
	signoff run signoff/$(FLOW_DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Pictures of the routed design: the whole die, and a window of 100 by 62 um in pipeline 0's
# logic band with the supply straps and Metal1 hidden, where single routes can be told apart
LAYOUT_DETAIL_AREA ?= 700 950 800 1012
layout-routed-image: $(FINAL).odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=doc/layout_routed.png IMAGE_WIDTH=1800 IMAGE_ROUTES=1 \
	  timeout 600 openroad -no_splash -gui flow/lib/image.tcl > $(FLOW_DIR)/final/image.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=doc/layout_routed_detail.png IMAGE_WIDTH=1600 IMAGE_ROUTES=1 \
	  IMAGE_HIDE="Metal1 Via1 TopMetal1 TopVia1" IMAGE_AREA="$(LAYOUT_DETAIL_AREA)" \
	  timeout 600 openroad -no_splash -gui flow/lib/image.tcl > $(FLOW_DIR)/final/image_detail.log 2>&1
	@ls -l doc/layout_routed.png doc/layout_routed_detail.png
