# Project checks that sign-off does not make

BUILD ?= build

# Level to check: release 1.1, or the ECO level that LEVEL names
# An ECO level has its RTL copy and layout under build/LEVEL, its design description in eco/LEVEL and
# its own sign-off configuration, and its reports go to a checks folder of their own.
LEVEL ?=
ifeq ($(LEVEL),)
LEVEL_TITLE := release 1.1
LEVEL_FOLDER := quail_lsc
LEVEL_DESIGN := design.json
LEVEL_CONFIG := signoff/quail_lsc.toml
CHECKS_DIR := $(BUILD)/checks
else
LEVEL_TITLE := level $(LEVEL)
LEVEL_FOLDER := $(LEVEL)
LEVEL_DESIGN := eco/$(LEVEL)/design.json
LEVEL_CONFIG := signoff/quail_lsc_$(LEVEL).toml
CHECKS_DIR := $(BUILD)/checks/$(LEVEL)
endif
LEVEL_NAME := $(basename $(notdir $(LEVEL_CONFIG)))
LEVEL_DIR := $(BUILD)/$(LEVEL_FOLDER)
LEVEL_SIGNOFF := $(BUILD)/signoff/$(LEVEL_NAME)
CHECKS_ENV = BUILD=$(BUILD) CHECKS_DIR=$(CHECKS_DIR) LEVEL_DIR=$(LEVEL_DIR) DESIGN_JSON=$(LEVEL_DESIGN)

CHECKS_PLACED_DB := $(BUILD)/quail_lsc/detail_place/quail_lsc.odb
CHECKS_GLOBAL_PLACE_DB := $(BUILD)/quail_lsc/global_place/quail_lsc.odb
CHECKS_ROUTED_DB ?= $(LEVEL_DIR)/final/quail_lsc.odb
CHECKS_STAT := $(LEVEL_DIR)/synth/stat.txt

# Views to read back: VIEWS_BUILD may name another build folder, read only, while the
# reports go under this BUILD's checks folder
VIEWS_BUILD ?= $(BUILD)
VIEWS_SOURCE = $(VIEWS_BUILD)/$(LEVEL_FOLDER)

.PHONY: checks checks-claim-order compare-parasitics port-timing check-port-timing-bad check-divider-stage check-divider-stage-bad check-compare-miter check-compare-miter-bad check-reset-xcheck check-scan-flush check-current-density check-current-density-case \
  check-sram-reset check-clock-trunk check-clock-trunk-case check-floorplan-routed \
  check-reset-xcheck-bad check-scan-flush-bad check-current-density-bad check-sram-reset-bad check-clock-trunk-bad check-clock-trunk-taper-bad \
  check-floorplan-outline-bad check-floorplan-utilization-bad check-floorplan-orientation-bad check-floorplan-pins-bad \
  check-floorplan-layers-bad check-floorplan-chain-bad power-maps check-power-maps-bad power-multiply check-views check-views-bad \
  check-antenna-strict check-antenna-strict-bad

# Checks on the level's design
checks: check-divider-stage check-compare-miter check-reset-xcheck check-scan-flush check-current-density check-sram-reset \
  check-clock-trunk check-floorplan-routed check-views check-antenna-strict
	@echo "checks: every check passed on $(LEVEL_TITLE), reports in $(CHECKS_DIR)"

# Checks on the claim_order ECO level
checks-claim-order:
	$(MAKE) checks LEVEL=claim_order

# Divider stage against the sequential selection, proved in Yosys
check-divider-stage:
	$(CHECKS_ENV) scripts/divider_stage_equiv

# Commit compare against its encoded form, proved by SAT
check-compare-miter:
	$(CHECKS_ENV) scripts/check_compare_miter

# Four-state reset check on the RTL
check-reset-xcheck:
	$(CHECKS_ENV) scripts/reset_xcheck

# Scan flush through every chain of the final netlist, else the placed one
check-scan-flush:
	$(CHECKS_ENV) scripts/scan_flush

# Current density from sign-off's ir folder on the configuration's routed database
check-current-density:
	$(CHECKS_ENV) python3 scripts/current_density.py --config $(LEVEL_CONFIG) --ir $(LEVEL_SIGNOFF)/ir \
	  --work $(CHECKS_DIR)/current_density

# Current density on the hand-made supply case
check-current-density-case:
	$(CHECKS_ENV) python3 scripts/current_density.py --config tests/cases/current_density/taps.toml \
	  --ir tests/cases/current_density --def tests/cases/current_density/grid.def --work $(CHECKS_DIR)/current_density_case

# No asynchronous reset behind an SRAM input in the synthesized netlist
check-sram-reset:
	$(CHECKS_ENV) scripts/check_sram_reset

# Trunk rule on the routed database
check-clock-trunk:
	$(CHECKS_ENV) scripts/check_clock_trunk $(CHECKS_ROUTED_DB)

# Run the floorplan check with the level's configuration and synthesis report: database, log, settings
define floorplan_check
	export CHECK_DB=$(1) CHECK_CONFIG=$(LEVEL_CONFIG) CHECK_STAT=$(CHECKS_STAT) $(3); \
	  $(call openroad_run,scripts/check_floorplan.tcl,$(2))
endef

# Floorplan, pin and layer targets on the routed database
check-floorplan-routed:
	@test -f $(CHECKS_ROUTED_DB) || { echo "check: FAIL no routed database $(CHECKS_ROUTED_DB)"; exit 1; }
	mkdir -p $(CHECKS_DIR)/floorplan_routed
	$(call floorplan_check,$(CHECKS_ROUTED_DB),$(CHECKS_DIR)/floorplan_routed/log)

# Read the hand-off views back against the final database and GDS, into a folder
# The views are compared with the layout, not rebuilt. Fill cells are left out of the cell count,
# since the netlist view is written without them.
define views_check
	mkdir -p $(1)
	set -o pipefail; export VIEWS_DIR=$(VIEWS_SOURCE)/views VIEWS_DB=$(VIEWS_SOURCE)/final/quail_lsc.odb \
	  VIEWS_GDS=$(VIEWS_SOURCE)/final/quail_lsc.gds CHECK_OUT=$(1) $(2); \
	  openroad -no_splash -exit -threads 4 scripts/check_views.tcl 2>&1 | tee $(1)/log | \
	  { grep --line-buffered -E '^check:|ERROR' || true; }
endef

# Abstract, netlist, parasitics, constraints, timing models and GDS against the final layout
check-views:
	$(call views_check,$(CHECKS_DIR)/views)

# Current-density and IR maps, tap currents and drops for the hand-off, labelled with RUN
# An ECO level's maps go to a folder of its own beside release 1.1's.
POWER_MAPS_DOC ?= doc$(if $(LEVEL),/$(LEVEL))
power-maps:
	$(CHECKS_ENV) python3 scripts/power_maps.py --run "$(RUN)" --config $(LEVEL_CONFIG) --signoff $(LEVEL_SIGNOFF) \
	  --odb $(CHECKS_ROUTED_DB) --doc $(POWER_MAPS_DOC) --work $(CHECKS_DIR)/power_maps

# Power and IR drop of the peak workload's multiply-and-load phase
# Sign-off's power window is the load phase, the higher of the two. This run takes the other
# window from the same bench figures, on a copy of the configuration that keeps its name.
MULTIPLY_CONFIG := $(BUILD)/$(LEVEL_NAME)_multiply.toml
MULTIPLY_OUT := $(BUILD)/signoff/multiply$(if $(LEVEL),_$(LEVEL))
power-multiply:
	test -f $(LEVEL_CONFIG) || { echo "power-multiply: FAIL missing $(LEVEL_CONFIG)"; exit 1; }
	sed -e 's/^from_ns = "peak_load_from_ns"$$/from_ns = "peak_mul_from_ns"/' \
	  -e 's/^to_ns = "peak_load_to_ns"$$/to_ns = "peak_mul_to_ns"/' \
	  $(if $(shell awk '/^\[/ { exit } /^name *=/ { print }' $(LEVEL_CONFIG) 2>/dev/null),,-e '1a name = "$(LEVEL_NAME)"') \
	  $(LEVEL_CONFIG) > $(MULTIPLY_CONFIG)
	test "$$(grep -c -E '^(from|to)_ns = "peak_mul_(from|to)_ns"$$' $(MULTIPLY_CONFIG))" = 2 || \
	  { echo "power-multiply: FAIL the power window of $(LEVEL_CONFIG) was not found"; exit 1; }
	signoff run $(MULTIPLY_CONFIG) --only power,ir --out $(MULTIPLY_OUT)

# Port timing of a run, from the final database and sign-off's parasitics
PORT_TIMING_DB ?= $(CHECKS_ROUTED_DB)
PORT_TIMING_PARASITICS ?= $(LEVEL_SIGNOFF)/parasitics
PORT_TIMING_SIGNOFF ?= $(LEVEL_SIGNOFF)
PORT_TIMING_WORK ?= $(CHECKS_DIR)/port_timing
PORT_TIMING_DOC ?= doc/$(if $(LEVEL),$(LEVEL)/)port_timing.rst

# Time one corner in a session of its own: work folder, corner, parasitics folder
# With several corners loaded, the generated latencies of the port budgets mix corners.
define port_timing_corner
	mkdir -p $(1)/$(2)
	set -o pipefail; export BUILD_DIR=$(1)/$(2) PORT_TIMING_WORK=$(1) PORT_TIMING_CORNER=$(2) \
	  PORT_TIMING_DB=$(PORT_TIMING_DB) PORT_TIMING_PARASITICS=$(3) PORT_TIMING_SIGNOFF=$(PORT_TIMING_SIGNOFF); \
	  openroad -no_splash -exit -threads 4 scripts/port_timing.tcl 2>&1 | tee $(1)/$(2).log | \
	  { grep --line-buffered -E '^port-timing:|ERROR|Error' || true; }
endef

# Clock arrival at the port registers and slack per interface at each corner, labelled with RUN
port-timing:
	@test -n "$(RUN)" || { echo "port-timing: FAIL no RUN given"; exit 1; }
	$(call port_timing_corner,$(PORT_TIMING_WORK),slow,$(PORT_TIMING_PARASITICS))
	$(call port_timing_corner,$(PORT_TIMING_WORK),typical,$(PORT_TIMING_PARASITICS))
	$(call port_timing_corner,$(PORT_TIMING_WORK),fast,$(PORT_TIMING_PARASITICS))
	$(call port_timing_corner,$(PORT_TIMING_WORK),slow_kit,$(PORT_TIMING_PARASITICS))
	mkdir -p $(dir $(PORT_TIMING_DOC))
	PORT_TIMING_STEP=doc PORT_TIMING_RUN=$(RUN) PORT_TIMING_WORK=$(PORT_TIMING_WORK) PORT_TIMING_DOC=$(PORT_TIMING_DOC) \
	  tclsh scripts/port_timing.tcl

# Slow-corner setup with sign-off's Liberty on sign-off's parasitics, the ECO's and the hand-off's
# The three sessions differ in their parasitics alone, so that the flow's extraction can be held
# to sign-off's.
COMPARE_SIGNOFF ?= $(LEVEL_SIGNOFF)
COMPARE_ECO_SPEF ?= $(LEVEL_DIR)/antenna_eco/quail_lsc_slow.spef
compare-parasitics:
	mkdir -p $(CHECKS_DIR)/parasitics
	set -o pipefail; for spef in $(COMPARE_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(COMPARE_ECO_SPEF) \
	  $(LEVEL_DIR)/views/quail_lsc_slow.spef; do \
	  name=$$(basename $$(dirname $$spef)); \
	  COMPARE_DB=$(CHECKS_ROUTED_DB) COMPARE_SIGNOFF=$(COMPARE_SIGNOFF) COMPARE_SPEF=$$spef \
	    COMPARE_REPORT=$(CHECKS_DIR)/parasitics/$$name.rpt BUILD_DIR=$(CHECKS_DIR)/parasitics \
	    openroad -no_splash -exit -threads 4 scripts/compare_parasitics.tcl 2>&1 | tee $(CHECKS_DIR)/parasitics/$$name.log | \
	    { grep --line-buffered -E '^compare-parasitics:|ERROR' || true; } || exit 1; \
	  grep -q "compare-parasitics: .* setup WNS" $(CHECKS_DIR)/parasitics/$$name.log || exit 1; \
	done

# Antenna ratios on the final GDS by the kit's rule, with a driver or diode counted only from the
# metal that joins it to the gate, and the macros' inner metal and gates seen; about half an hour
ANTENNA_STRICT_THREADS ?= 4
check-antenna-strict:
	python3 scripts/antenna_strict --gds $(LEVEL_DIR)/final/quail_lsc.gds --top quail_lsc \
	  --def $(LEVEL_DIR)/final/quail_lsc.def $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
	  --threads $(ANTENNA_STRICT_THREADS) --work $(CHECKS_DIR)/antenna_strict

# Trunk rule on the hand-made trunk case
check-clock-trunk-case:
	$(CHECKS_ENV) scripts/check_clock_trunk --def tests/cases/clock_trunk/trunk.def

# Bad inputs: each of these targets must fail

# The slow corner's parasitics end halfway through the file
check-port-timing-bad:
	mkdir -p $(CHECKS_DIR)/port_timing_bad/parasitics
	head -c 45000000 $(PORT_TIMING_PARASITICS)/slow_1p08V_125C.spef > $(CHECKS_DIR)/port_timing_bad/parasitics/slow_1p08V_125C.spef
	$(call port_timing_corner,$(CHECKS_DIR)/port_timing_bad,slow,$(CHECKS_DIR)/port_timing_bad/parasitics)

# An inverter's input on 100 um of Metal2 that meets its driver only through Metal5, beside one
# with a diode and one on a short wire: the check must fail on the first alone
check-antenna-strict-bad:
	mkdir -p $(CHECKS_DIR)/antenna_strict_bad
	klayout -b -r tests/cases/antenna_strict/make_case.py \
	  -rd cell_gds=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds -rd output=$(CHECKS_DIR)/antenna_strict_bad/case.gds
	python3 scripts/antenna_strict --gds $(CHECKS_DIR)/antenna_strict_bad/case.gds --top antenna_case \
	  --threads 2 --work $(CHECKS_DIR)/antenna_strict_bad

# The commit compare leaves the flip's own check bits out of the flip's syndrome
check-compare-miter-bad:
	$(CHECKS_ENV) scripts/check_compare_miter tests/cases/compare_miter/no_flip_check_bits.sv

# The harness leaves the fabric domain without its power-up reset
check-reset-xcheck-bad:
	$(CHECKS_ENV) scripts/reset_xcheck -DSKIP_FABRIC_RESET

# The stage's copy has the last +2 limit one lower, so the proof finds an input that differs
check-divider-stage-bad:
	mkdir -p $(CHECKS_DIR)/divider_stage_bad
	stage=$$(python3 scripts/design_files.py $(LEVEL_DESIGN) qlsc_divider_stage.sv) && \
	  sed "s/8'(20), 8'(22)};/8'(20), 8'(21)};/" $$stage > $(CHECKS_DIR)/divider_stage_bad/qlsc_divider_stage.sv && \
	  ! cmp -s $$stage $(CHECKS_DIR)/divider_stage_bad/qlsc_divider_stage.sv
	$(CHECKS_ENV) DIVIDER_STAGE=$(CHECKS_DIR)/divider_stage_bad/qlsc_divider_stage.sv scripts/divider_stage_equiv

# The first scan flop of the netlist is held in reset, so its chain shifts zeros
# Release 1.1 takes the placed netlist, and an ECO level, which has no placement of its own, its final one.
ifeq ($(LEVEL),)
SCAN_FLUSH_BAD_SOURCE := $(CHECKS_DIR)/scan_flush_bad/placed.v
else
SCAN_FLUSH_BAD_SOURCE := $(LEVEL_DIR)/final/quail_lsc.v
endif
check-scan-flush-bad:
	mkdir -p $(CHECKS_DIR)/scan_flush_bad
ifeq ($(LEVEL),)
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_PLACED_DB) $(SCAN_FLUSH_BAD_SOURCE) > $(CHECKS_DIR)/scan_flush_bad/write.tcl
	openroad -no_splash -exit -threads 1 $(CHECKS_DIR)/scan_flush_bad/write.tcl > $(CHECKS_DIR)/scan_flush_bad/write.log
endif
	sed "0,/\.RESET_B([^)]*)/s//.RESET_B(1'b0)/" $(SCAN_FLUSH_BAD_SOURCE) > $(CHECKS_DIR)/scan_flush_bad/held.v
	! cmp -s $(SCAN_FLUSH_BAD_SOURCE) $(CHECKS_DIR)/scan_flush_bad/held.v
	$(CHECKS_ENV) scripts/scan_flush $(CHECKS_DIR)/scan_flush_bad/held.v

# One Metal1 rail of the supply case carries 0.25 mA, 118% of the allowed density
check-current-density-bad:
	$(CHECKS_ENV) python3 scripts/current_density.py --config tests/cases/current_density/taps.toml \
	  --ir tests/cases/current_density/bad --def tests/cases/current_density/grid.def --work $(CHECKS_DIR)/current_density_bad

# An SRAM address register is reset from the core reset port
check-sram-reset-bad:
	$(CHECKS_ENV) scripts/check_sram_reset tests/cases/sram_reset/async_address.v sram_reset_case

# The east half of the trunk case is routed without the trunk rule
check-clock-trunk-bad:
	$(CHECKS_ENV) scripts/check_clock_trunk --def tests/cases/clock_trunk/missing_rule.def

# The trunk case's Metal4 runs 10 um at minimum width as a taper, 15 um from any pin
check-clock-trunk-taper-bad:
	$(CHECKS_ENV) scripts/check_clock_trunk --def tests/cases/clock_trunk/middle_taper.def

# Damaged floorplans start from release 1.1's global placement, or from an ECO level's routed database
FLOORPLAN_BAD_SOURCE := $(if $(LEVEL),$(CHECKS_ROUTED_DB),$(CHECKS_GLOBAL_PLACE_DB))

# Run the floorplan check on a copy of the layout with one damage
define floorplan_damaged
	mkdir -p $(CHECKS_DIR)/floorplan_$(1)
	set -o pipefail; DAMAGE=$(1) DAMAGE_SOURCE=$(FLOORPLAN_BAD_SOURCE) DAMAGED_DB=$(CHECKS_DIR)/floorplan_$(1)/damaged.odb \
	  openroad -no_splash -exit -threads 1 scripts/damage_floorplan.tcl 2>&1 | tee $(CHECKS_DIR)/floorplan_$(1)/damage.log | grep -E '^damage:|ERROR'
	$(call floorplan_check,$(CHECKS_DIR)/floorplan_$(1)/damaged.odb,$(CHECKS_DIR)/floorplan_$(1)/log)
endef

# The die is one row taller than the outline to be frozen
check-floorplan-outline-bad: $(FLOORPLAN_BAD_SOURCE)
	$(call floorplan_damaged,outline)

# Data bank 0 is turned R270 where the floorplan has MXR90, with its pins still facing west
check-floorplan-orientation-bad: $(FLOORPLAN_BAD_SOURCE)
	$(call floorplan_damaged,orientation)

# hsel is on the north edge, ft_out_data[7] on Metal4, one VDD tap on Metal5, and a port spare in no interface
check-floorplan-pins-bad: $(FLOORPLAN_BAD_SOURCE)
	$(call floorplan_damaged,pins)

# The first flop of chain 3 has its scan input cut
check-floorplan-chain-bad: $(FLOORPLAN_BAD_SOURCE)
	$(call floorplan_damaged,chain)

# The synthesis report gives a tenth more cell area than the core was sized for
check-floorplan-utilization-bad: $(FLOORPLAN_BAD_SOURCE)
	mkdir -p $(CHECKS_DIR)/floorplan_utilization
	awk '/Chip area for module/ { $$NF = sprintf("%.6f", $$NF * 1.1) } { print }' $(CHECKS_STAT) \
	  > $(CHECKS_DIR)/floorplan_utilization/stat.txt
	grep "Chip area" $(CHECKS_DIR)/floorplan_utilization/stat.txt
	$(call floorplan_check,$(FLOORPLAN_BAD_SOURCE),$(CHECKS_DIR)/floorplan_utilization/log,CHECK_STAT=$(CHECKS_DIR)/floorplan_utilization/stat.txt)

# The flow settings let signals route up to TopMetal1
check-floorplan-layers-bad: $(FLOORPLAN_BAD_SOURCE)
	mkdir -p $(CHECKS_DIR)/floorplan_layers
	sed 's/^set signal_layer_top .*/set signal_layer_top TopMetal1/' $(FLOW_SETUP) > $(CHECKS_DIR)/floorplan_layers/setup.tcl
	grep "^set signal_layer_top TopMetal1" $(CHECKS_DIR)/floorplan_layers/setup.tcl
	$(call floorplan_check,$(FLOORPLAN_BAD_SOURCE),$(CHECKS_DIR)/floorplan_layers/log,FLOW_SETUP=$(CHECKS_DIR)/floorplan_layers/setup.tcl)

# The abstract's fault pin is moved from the south edge to the west edge
check-views-bad:
	mkdir -p $(CHECKS_DIR)/views_bad
	sed '/^  PIN fault$$/,/^  END fault$$/s/RECT .*/RECT  0 845.13 1 845.43 ;/' $(VIEWS_SOURCE)/views/quail_lsc.lef \
	  > $(CHECKS_DIR)/views_bad/quail_lsc.lef
	grep -A6 '^  PIN fault$$' $(CHECKS_DIR)/views_bad/quail_lsc.lef | grep RECT
	$(call views_check,$(CHECKS_DIR)/views_bad,VIEWS_LEF=$(CHECKS_DIR)/views_bad/quail_lsc.lef)

# Sign-off's VSS voltages are cut off in the middle of a line
check-power-maps-bad:
	rm -rf $(CHECKS_DIR)/power_maps_bad
	mkdir -p $(CHECKS_DIR)/power_maps_bad/signoff/ir
	ln -s $(abspath $(LEVEL_SIGNOFF)/power) $(CHECKS_DIR)/power_maps_bad/signoff/power
	for file in VDD.current.csv VDD.voltage.csv VDD.log VSS.current.csv VSS.log; do \
	  ln -s $(abspath $(LEVEL_SIGNOFF)/ir)/$$file $(CHECKS_DIR)/power_maps_bad/signoff/ir/$$file; done
	head -c 1000000 $(LEVEL_SIGNOFF)/ir/VSS.voltage.csv > $(CHECKS_DIR)/power_maps_bad/signoff/ir/VSS.voltage.csv
	$(CHECKS_ENV) python3 scripts/power_maps.py --run bad --config $(LEVEL_CONFIG) --signoff $(CHECKS_DIR)/power_maps_bad/signoff \
	  --odb $(CHECKS_ROUTED_DB) --doc $(CHECKS_DIR)/power_maps_bad --work $(CHECKS_DIR)/power_maps_bad
