# Quail-LSC flow stages

FLOW_DESIGN := quail_lsc
FLOW_DIR := $(BUILD)/$(FLOW_DESIGN)
FLOW_SETUP := flow/$(FLOW_DESIGN)/setup.tcl
FLOW_THREADS := 8
OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)
export BUILD_DIR := $(FLOW_DIR)
export FLOW_SETUP

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

.PHONY: global_place check-floorplan layout-image FORCE

# Run an OpenROAD script into a log, showing the script's own progress lines
define openroad_run
	set -o pipefail; \
	$(OPENROAD) $(1) 2>&1 | tee $(2) | { grep --line-buffered -E '^(floorplan|grid|stitch|place|timing|check[a-z_]*):|ERROR' || true; } \
	  || { echo "flow: $(1) failed, see $(2)"; tail -5 $(2); exit 1; }
endef

# Stage inputs by content
# A stage reruns when the hash of its inputs changes, not when a file's date does: each rule
# rewrites its hash file only when the new hash differs.
define stage_inputs
$(FLOW_DIR)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(FLOW_DIR)/tools.txt: FORCE
	@mkdir -p $(@D)
	@(openroad -version; yosys -V; sha256sum /opt/signoff/sdc.tcl) > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := $(FLOW_DIR)/tools.txt $(FLOW_SETUP)
OPENROAD_COMMON := $(FLOW_COMMON) flow/lib/open.tcl constraints/func.sdc

$(eval $(call stage_inputs,synth,$(FLOW_COMMON) flow/lib/synth.tcl design.json $(RTL_FILES)))
$(eval $(call stage_inputs,floorplan,$(OPENROAD_COMMON) flow/lib/macros.tcl flow/$(FLOW_DESIGN)/floorplan.tcl flow/$(FLOW_DESIGN)/outline.tcl $(FLOW_DIR)/synth/$(FLOW_DESIGN).v))
$(eval $(call stage_inputs,global_place,$(OPENROAD_COMMON) flow/lib/global_place.tcl flow/lib/stitch.tcl $(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb))
$(eval $(call stage_inputs,detail_place,$(OPENROAD_COMMON) flow/lib/detail_place.tcl flow/lib/report_place.tcl $(FLOW_DIR)/global_place/$(FLOW_DESIGN).odb))

# Synthesis
synth: $(FLOW_DIR)/synth/$(FLOW_DESIGN).v

$(FLOW_DIR)/synth/$(FLOW_DESIGN).v: $(FLOW_DIR)/synth/inputs.sha256
	@echo "flow: synthesis"
	STAGE_DIR=$(@D) yosys -q -l $(@D)/log -c flow/lib/synth.tcl > /dev/null || { tail -20 $(@D)/log; exit 1; }
	@grep -E "cells$$|Chip area" $(@D)/stat.txt

# Floorplan, macros, pins, scan flops and power grid
floorplan: $(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb

$(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb: $(FLOW_DIR)/floorplan/inputs.sha256
	@echo "flow: floorplan"
	$(call openroad_run,flow/$(FLOW_DESIGN)/floorplan.tcl,$(@D)/log)

# Global placement
global_place: $(FLOW_DIR)/global_place/$(FLOW_DESIGN).odb

$(FLOW_DIR)/global_place/$(FLOW_DESIGN).odb: $(FLOW_DIR)/global_place/inputs.sha256
	@echo "flow: global placement"
	$(call openroad_run,flow/lib/global_place.tcl,$(@D)/log)

# Repair, detailed placement and placed timing
place: $(FLOW_DIR)/detail_place/$(FLOW_DESIGN).odb

$(FLOW_DIR)/detail_place/$(FLOW_DESIGN).odb: $(FLOW_DIR)/detail_place/inputs.sha256
	@echo "flow: detailed placement"
	$(call openroad_run,flow/lib/detail_place.tcl,$(@D)/log)
	$(call openroad_run,flow/lib/report_place.tcl,$(@D)/report.log)

# Continuous integration: through global placement, then the flow's own gates
ci-flow: $(FLOW_DIR)/global_place/$(FLOW_DESIGN).odb
	@echo "flow: checks on the global placement"
	@for mode in func shift mbist; do \
	  export TIMING_MODE=$$mode; $(call openroad_run,flow/lib/ci_checks.tcl,$(FLOW_DIR)/global_place/checks_$$mode.log) || exit 1; \
	done

# Early sign-off on the placed database
early: $(FLOW_DIR)/global_place/$(FLOW_DESIGN).odb
	signoff run signoff/$(FLOW_DESIGN).toml --early $<

# Floorplan and scan targets
check-floorplan: $(FLOW_DIR)/global_place/$(FLOW_DESIGN).odb
	$(call openroad_run,scripts/check_floorplan.tcl,$(FLOW_DIR)/global_place/check_floorplan.log)

# Picture of the placed design
layout-image: $(FLOW_DIR)/detail_place/$(FLOW_DESIGN).odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=doc/layout.png IMAGE_WIDTH=500 \
	  timeout 300 openroad -no_splash -gui flow/lib/image.tcl > $(FLOW_DIR)/detail_place/image.log 2>&1
	@ls -l doc/layout.png
