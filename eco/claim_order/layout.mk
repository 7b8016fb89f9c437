# Claim order change: layout ECO on release 1.1's final database

CLAIM_ORDER_LAYOUT_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CLAIM_ORDER_ECO)/design.json"))["files"]))')
CLAIM_ORDER_ARBITER := $(CLAIM_ORDER_DIR)/rtl/qlsc_bank_arbiter.sv
CLAIM_ORDER_START := $(FINAL).odb
CLAIM_ORDER_START_SPEF := $(FLOW_DIR)/eco/$(FLOW_DESIGN).spef
CLAIM_ORDER_PATCHED := $(CLAIM_ORDER_DIR)/patch/eco/$(FLOW_DESIGN)
CLAIM_ORDER_FINAL := $(CLAIM_ORDER_DIR)/final/$(FLOW_DESIGN)
CLAIM_ORDER_VIEWS := $(CLAIM_ORDER_DIR)/views/$(FLOW_DESIGN)
CLAIM_ORDER_BANKS := 0 1 2 3
CLAIM_ORDER_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(FLOW_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CLAIM_ORDER_PYTHON := $(CLAIM_ORDER_ECO)/cone.py $(CLAIM_ORDER_ECO)/netlist.py

.PHONY: claim-order-synth claim-order-plan claim-order-patch claim-order-eco claim-order-final claim-order-gds claim-order-views

# Stage inputs by content, as the flow's stages
define claim_order_inputs
$(CLAIM_ORDER_DIR)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "claim_order: $(1) inputs changed"; fi
endef

# Files that earlier stages write beside their targets
$(CLAIM_ORDER_LAYOUT_FILES): $(CLAIM_ORDER_DIR)/applied
$(FINAL).v $(FINAL).def: $(FINAL).odb
$(CLAIM_ORDER_START_SPEF): $(FLOW_DIR)/eco/$(FLOW_DESIGN).odb

$(eval $(call claim_order_inputs,synth,$(FLOW_COMMON) flow/lib/synth.tcl $(CLAIM_ORDER_ECO)/design.json $(CLAIM_ORDER_LAYOUT_FILES)))
$(eval $(call claim_order_inputs,boundary,$(FLOW_COMMON) $(CLAIM_ORDER_ECO)/boundary.tcl design.json $(RTL_FILES)))
$(eval $(call claim_order_inputs,ports,$(CLAIM_ORDER_PYTHON) $(CLAIM_ORDER_ARBITER) $(FINAL).v $(CLAIM_ORDER_DIR)/boundary/released_boundary.v))
$(eval $(call claim_order_inputs,arbiter,$(FLOW_COMMON) flow/lib/synth.tcl $(CLAIM_ORDER_ECO)/layout.mk $(CLAIM_ORDER_ARBITER) \
  $(CLAIM_ORDER_DIR)/ports/qlsc_bank_arbiter_banks.sv))
$(eval $(call claim_order_inputs,plan,$(CLAIM_ORDER_PYTHON) $(FINAL).v $(CLAIM_ORDER_DIR)/ports/ports.json $(CLAIM_ORDER_DIR)/synth/$(FLOW_DESIGN).v \
  $(foreach bank,$(CLAIM_ORDER_BANKS),$(CLAIM_ORDER_DIR)/arbiter/qlsc_bank_arbiter_$(bank).v)))
$(eval $(call claim_order_inputs,patch/eco,$(BACKEND_COMMON) flow/lib/stitch.tcl $(CLAIM_ORDER_ECO)/eco.tcl $(CLAIM_ORDER_ECO)/common.tcl $(CLAIM_ORDER_ECO)/over_cells.py $(CLAIM_ORDER_DIR)/plan/plan.tcl \
  $(CLAIM_ORDER_START) $(CLAIM_ORDER_START_SPEF)))
$(eval $(call claim_order_inputs,final,$(BACKEND_COMMON) flow/lib/finish.tcl flow/lib/stream.py $(CLAIM_ORDER_DIR)/eco/$(FLOW_DESIGN).odb))
$(eval $(call claim_order_inputs,views,$(FLOW_COMMON) flow/lib/open.tcl flow/lib/views.tcl constraints/func.sdc constraints/shift.sdc \
  constraints/mbist.sdc $(CLAIM_ORDER_FINAL).odb))

# Synthesis of the patched copy with the flow's script
claim-order-synth: $(CLAIM_ORDER_DIR)/synth/$(FLOW_DESIGN).v

$(CLAIM_ORDER_DIR)/synth/$(FLOW_DESIGN).v: $(CLAIM_ORDER_DIR)/synth/inputs.sha256
	@echo "claim_order: synthesis of the patched copy"
	STAGE_DIR=$(@D) RTL_FILES="$(CLAIM_ORDER_LAYOUT_FILES)" yosys -q -l $(@D)/log -c flow/lib/synth.tcl > /dev/null || { tail -20 $(@D)/log; exit 1; }
	@grep -E "cells$$|Chip area" $(@D)/stat.txt

# Release 1.1's RTL in generic gates, with the arbiters' nets kept
$(CLAIM_ORDER_DIR)/boundary/released_boundary.v: $(CLAIM_ORDER_DIR)/boundary/inputs.sha256
	@echo "claim_order: arbiter boundary of release 1.1"
	STAGE_DIR=$(@D) RTL_FILES="$(RTL_FILES)" yosys -q -l $(@D)/log -c $(CLAIM_ORDER_ECO)/boundary.tcl > /dev/null || { tail -20 $(@D)/log; exit 1; }

# The arbiters' ports in the routed netlist, and a wrapper for each bank's arbiter
$(CLAIM_ORDER_DIR)/ports/ports.json: $(CLAIM_ORDER_DIR)/ports/inputs.sha256
	@echo "claim_order: arbiter ports in the routed netlist"
	set -o pipefail; python3 $(CLAIM_ORDER_ECO)/cone.py boundary --liberty $(CLAIM_ORDER_LIBERTY) --released $(FINAL).v \
	  --boundary $(CLAIM_ORDER_DIR)/boundary/released_boundary.v --rtl $(CLAIM_ORDER_ARBITER) \
	  --wrappers $(@D)/qlsc_bank_arbiter_banks.sv --ports $@.new --report $(@D)/ports.rpt | tee $(@D)/log
	mv $@.new $@

$(CLAIM_ORDER_DIR)/ports/qlsc_bank_arbiter_banks.sv: $(CLAIM_ORDER_DIR)/ports/ports.json

# Each bank's arbiter alone with the flow's synthesis script
# The arbiter is the end of paths that start at the pipelines' MA registers and arrive about
# 3 ns into the cycle, so its mapping aims at 2 ns where the whole design's aims at 5.5 ns.
CLAIM_ORDER_ARBITER_DELAY_PS := 2000

$(CLAIM_ORDER_DIR)/arbiter/qlsc_bank_arbiter_%.v: $(CLAIM_ORDER_DIR)/arbiter/inputs.sha256
	@echo "claim_order: synthesis of bank $*'s arbiter"
	mkdir -p $(@D)/bank$*
	printf 'source %s\nset design qlsc_bank_arbiter_%s\nset synth_delay_ps %d\n' $(FLOW_SETUP) $* \
	  $(CLAIM_ORDER_ARBITER_DELAY_PS) > $(@D)/bank$*/setup.tcl
	FLOW_SETUP=$(@D)/bank$*/setup.tcl STAGE_DIR=$(@D)/bank$* \
	  RTL_FILES="$(CLAIM_ORDER_ARBITER) $(CLAIM_ORDER_DIR)/ports/qlsc_bank_arbiter_banks.sv" \
	  yosys -q -l $(@D)/bank$*/log -c flow/lib/synth.tcl > /dev/null || { tail -20 $(@D)/bank$*/log; exit 1; }
	cp $(@D)/bank$*/qlsc_bank_arbiter_$*.v $@

# The patch: the old cone, the new cells and their connections, checked against the synthesis
claim-order-plan: $(CLAIM_ORDER_DIR)/plan/plan.tcl

$(CLAIM_ORDER_DIR)/plan/plan.tcl: $(CLAIM_ORDER_DIR)/plan/inputs.sha256
	@echo "claim_order: patch plan"
	set -o pipefail; python3 $(CLAIM_ORDER_ECO)/cone.py patch --liberty $(CLAIM_ORDER_LIBERTY) --released $(FINAL).v \
	  --ports $(CLAIM_ORDER_DIR)/ports/ports.json --synth $(CLAIM_ORDER_DIR)/synth/$(FLOW_DESIGN).v \
	  --arbiters $(foreach bank,$(CLAIM_ORDER_BANKS),$(CLAIM_ORDER_DIR)/arbiter/qlsc_bank_arbiter_$(bank).v) \
	  --plan $@.new --report $(@D)/cone.rpt | tee $(@D)/log
	mv $@.new $@

# The ECO on release 1.1's final database: patch, place, scan, clock, repair and route
claim-order-patch: $(CLAIM_ORDER_PATCHED).odb

$(CLAIM_ORDER_PATCHED).odb: $(CLAIM_ORDER_DIR)/patch/eco/inputs.sha256
	@echo "claim_order: ECO on $(CLAIM_ORDER_START)"
	$(call backend_run,$(CLAIM_ORDER_ECO)/eco.tcl,$(@D)/log,BUILD_DIR=$(CLAIM_ORDER_DIR)/patch CLAIM_ORDER_PLAN=$(CLAIM_ORDER_DIR)/plan/plan.tcl \
	  CLAIM_ORDER_START=$(CLAIM_ORDER_START) CLAIM_ORDER_START_SPEF=$(CLAIM_ORDER_START_SPEF))

# Repair rounds on the ECO's routed layout, each on the one before, each passing its layout through
# where setup, hold and routing pass. Round k writes round<k>/eco, and the last writes eco/, from
# which fill, GDS and views follow. One round is run. In run 215 (by hand, 8 threads) the first round
# took the patch stage's -3.032 ns to -0.205 ns with hold met; a second full round on its layout read
# -0.970 ns (resized new cells legalized again, two nets detoured to 3.5 and 4 times their
# half-perimeter), and a second round that sized in place only (repair.tcl, CLAIM_ORDER_ROUND above
# 1) read -0.258 ns with -0.004 ns of hold.
CLAIM_ORDER_ROUNDS := 1
claim_order_round_stage = $(if $(filter $(1),$(CLAIM_ORDER_ROUNDS)),eco,round$(1)/eco)
claim_order_round_from = $(if $(filter 1,$(1)),patch/eco,$(call claim_order_round_stage,$(shell expr $(1) - 1)))

define claim_order_round
$(call claim_order_inputs,$(call claim_order_round_stage,$(1)),$(BACKEND_COMMON) $(CLAIM_ORDER_ECO)/repair.tcl $(CLAIM_ORDER_ECO)/common.tcl \
  $(CLAIM_ORDER_ECO)/new_cells.py $(CLAIM_ORDER_ECO)/over_cells.py $(CLAIM_ORDER_ECO)/trunk_wires.py $(CLAIM_ORDER_START) $(CLAIM_ORDER_DIR)/$(call claim_order_round_from,$(1))/$(FLOW_DESIGN).odb)

$(CLAIM_ORDER_DIR)/$(call claim_order_round_stage,$(1))/$(FLOW_DESIGN).odb: $(CLAIM_ORDER_DIR)/$(call claim_order_round_stage,$(1))/inputs.sha256
	@echo "claim_order: repair round $(1) on $(CLAIM_ORDER_DIR)/$(call claim_order_round_from,$(1))/$(FLOW_DESIGN).odb"
	$$(call backend_run,$(CLAIM_ORDER_ECO)/repair.tcl,$$(@D)/log,BUILD_DIR=$$(patsubst %/eco,%,$$(@D)) \
	  CLAIM_ORDER_ROUTED=$(CLAIM_ORDER_DIR)/$(call claim_order_round_from,$(1)) CLAIM_ORDER_START=$(CLAIM_ORDER_START) CLAIM_ORDER_ROUND=$(1))
endef
$(foreach round,$(shell seq 1 $(CLAIM_ORDER_ROUNDS)),$(eval $(call claim_order_round,$(round))))

claim-order-eco: $(CLAIM_ORDER_DIR)/eco/$(FLOW_DESIGN).odb

# Fill, final database, GDS and the delta against release 1.1, by the flow's own scripts
claim-order-final: $(CLAIM_ORDER_FINAL).odb $(CLAIM_ORDER_FINAL).gds $(CLAIM_ORDER_DIR)/eco/delta.rpt
claim-order-gds: $(CLAIM_ORDER_FINAL).gds

$(CLAIM_ORDER_FINAL).odb: $(CLAIM_ORDER_DIR)/final/inputs.sha256
	@echo "claim_order: fill and final database"
	$(call backend_run,flow/lib/finish.tcl,$(@D)/log,BUILD_DIR=$(CLAIM_ORDER_DIR))

$(CLAIM_ORDER_FINAL).def: $(CLAIM_ORDER_FINAL).odb

$(CLAIM_ORDER_FINAL).gds: $(CLAIM_ORDER_FINAL).odb
	@echo "claim_order: GDS"
	set -o pipefail; klayout -zz -r flow/lib/stream.py \
	  -rd def_file=$(CLAIM_ORDER_FINAL).def -rd gds_file=$@.new -rd tech_file=$(KIT_LAYOUT_TECH) \
	  -rd tech_copy=$(@D)/stream.lyt -rd lef_files="$(KIT_LEFS)" -rd cell_gds_files="$(KIT_GDS)" \
	  2>&1 | tee $(@D)/stream.log | { grep --line-buffered -E '^stream:|ERROR' || true; }
	mv $@.new $@

$(CLAIM_ORDER_DIR)/eco/delta.rpt: $(CLAIM_ORDER_FINAL).odb $(FINAL).odb $(CLAIM_ORDER_ECO)/delta.py
	python3 $(CLAIM_ORDER_ECO)/delta.py --start $(FINAL).def --final $(CLAIM_ORDER_FINAL).def --report $@.new
	mv $@.new $@

# Hand-off views of the ECO's layout, by the flow's own script
claim-order-views: $(CLAIM_ORDER_VIEWS).lef $(CLAIM_ORDER_VIEWS).v $(CLAIM_ORDER_VIEWS).spef \
  $(foreach mode,func shift mbist,$(CLAIM_ORDER_VIEWS)_$(mode).sdc) $(foreach corner,slow typical fast,$(CLAIM_ORDER_VIEWS)_$(corner).lib)

$(CLAIM_ORDER_VIEWS).spef: $(CLAIM_ORDER_DIR)/views/inputs.sha256
	@echo "claim_order: parasitics, abstract and netlist"
	$(call backend_run,flow/lib/views.tcl,$(@D)/extract.log,BUILD_DIR=$(CLAIM_ORDER_DIR) VIEW=extract)

$(CLAIM_ORDER_VIEWS).lef $(CLAIM_ORDER_VIEWS).v: $(CLAIM_ORDER_VIEWS).spef

$(CLAIM_ORDER_VIEWS)_%.sdc: $(CLAIM_ORDER_VIEWS).spef
	$(call backend_run,flow/lib/views.tcl,$(@D)/sdc_$*.log,BUILD_DIR=$(CLAIM_ORDER_DIR) VIEW=$*)

$(CLAIM_ORDER_VIEWS)_%.lib: $(CLAIM_ORDER_VIEWS).spef
	$(call backend_run,flow/lib/views.tcl,$(@D)/lib_$*.log,BUILD_DIR=$(CLAIM_ORDER_DIR) VIEW=$*)

# Picture of the patch stage's routed layout around the arbiters, with the arbiters' cells
# highlighted (the start's and the new): written to doc/claim_order_patch.png
CLAIM_ORDER_IMAGE_AREA ?= 1150 150 1850 700
.PHONY: claim-order-image
claim-order-image: $(CLAIM_ORDER_PATCHED).odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=doc/claim_order_patch.png IMAGE_WIDTH=1600 IMAGE_ROUTES=1 \
	  IMAGE_HIDE="Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1" \
	  IMAGE_AREA="$(CLAIM_ORDER_IMAGE_AREA)" IMAGE_HIGHLIGHT='data_xbar.bank*arbiter*' \
	  timeout 600 openroad -no_splash -gui flow/lib/image.tcl > $(CLAIM_ORDER_DIR)/patch/image.log 2>&1
	@ls -l doc/claim_order_patch.png
