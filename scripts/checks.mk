# Project checks that sign-off does not make

BUILD ?= build
CHECKS_DIR := $(BUILD)/checks
CHECKS_PLACED_DB := $(BUILD)/quail_lsc/detail_place/quail_lsc.odb

.PHONY: checks check-reset-xcheck check-scan-flush check-current-density check-current-density-case \
  check-sram-reset check-clock-trunk check-clock-trunk-case \
  check-reset-xcheck-bad check-scan-flush-bad check-current-density-bad check-sram-reset-bad check-clock-trunk-bad

# Checks on the current design
checks: check-reset-xcheck check-scan-flush check-current-density check-sram-reset check-clock-trunk

# Four-state reset check on the RTL
check-reset-xcheck:
	BUILD=$(BUILD) scripts/reset_xcheck

# Scan flush through every chain of the final netlist, else the placed one
check-scan-flush:
	BUILD=$(BUILD) scripts/scan_flush

# Current density from sign-off's ir folder on the routed database
check-current-density:
	BUILD=$(BUILD) python3 scripts/current_density.py

# Current density on the hand-made supply case
check-current-density-case:
	BUILD=$(BUILD) python3 scripts/current_density.py --config tests/cases/current_density/taps.toml \
	  --ir tests/cases/current_density --def tests/cases/current_density/grid.def --work $(CHECKS_DIR)/current_density_case

# No asynchronous reset behind an SRAM input in the synthesized netlist
check-sram-reset:
	BUILD=$(BUILD) scripts/check_sram_reset

# Trunk rule on the routed database
check-clock-trunk:
	BUILD=$(BUILD) scripts/check_clock_trunk

# Trunk rule on the hand-made trunk case
check-clock-trunk-case:
	BUILD=$(BUILD) scripts/check_clock_trunk --def tests/cases/clock_trunk/trunk.def

# Bad inputs: each of these targets must fail

# The harness leaves the fabric domain without its power-up reset
check-reset-xcheck-bad:
	BUILD=$(BUILD) scripts/reset_xcheck -DSKIP_FABRIC_RESET

# The first scan flop of the placed netlist is held in reset, so its chain shifts zeros
check-scan-flush-bad:
	mkdir -p $(CHECKS_DIR)/scan_flush_bad
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_PLACED_DB) $(CHECKS_DIR)/scan_flush_bad/placed.v > $(CHECKS_DIR)/scan_flush_bad/write.tcl
	openroad -no_splash -exit -threads 1 $(CHECKS_DIR)/scan_flush_bad/write.tcl > $(CHECKS_DIR)/scan_flush_bad/write.log
	sed "0,/\.RESET_B([^)]*)/s//.RESET_B(1'b0)/" $(CHECKS_DIR)/scan_flush_bad/placed.v > $(CHECKS_DIR)/scan_flush_bad/held.v
	BUILD=$(BUILD) scripts/scan_flush $(CHECKS_DIR)/scan_flush_bad/held.v

# One Metal1 rail of the supply case carries 0.25 mA, 118% of the allowed density
check-current-density-bad:
	BUILD=$(BUILD) python3 scripts/current_density.py --config tests/cases/current_density/taps.toml \
	  --ir tests/cases/current_density/bad --def tests/cases/current_density/grid.def --work $(CHECKS_DIR)/current_density_bad

# An SRAM address register is reset from the core reset port
check-sram-reset-bad:
	BUILD=$(BUILD) scripts/check_sram_reset tests/cases/sram_reset/async_address.v sram_reset_case

# The east half of the trunk case is routed without the trunk rule
check-clock-trunk-bad:
	BUILD=$(BUILD) scripts/check_clock_trunk --def tests/cases/clock_trunk/missing_rule.def
