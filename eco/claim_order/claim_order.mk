# Claim order change: patched copy of the RTL and the bench

CLAIM_ORDER_ECO := eco/claim_order
CLAIM_ORDER_DIR := $(BUILD)/claim_order
CLAIM_ORDER_RTL := $(sort $(wildcard rtl/*.sv))
CLAIM_ORDER_BENCH := $(sort $(wildcard tb/*.sv tb/*.svh))
CLAIM_ORDER_PATCHES := $(CLAIM_ORDER_ECO)/rtl.patch $(CLAIM_ORDER_ECO)/bench.patch
CLAIM_ORDER_INPUTS := $(CLAIM_ORDER_RTL) $(CLAIM_ORDER_BENCH) tests/reset_xcheck_tb.sv $(CLAIM_ORDER_PATCHES) $(CLAIM_ORDER_ECO)/design.json

.PHONY: claim-order-rtl claim-order-patches claim-order-reset-xcheck

claim-order-rtl: $(CLAIM_ORDER_DIR)/applied

# Hash the sources and the patches
# The copy is rebuilt when the content of any input changes, not when a file's date does.
$(CLAIM_ORDER_DIR)/inputs.sha256: $(CLAIM_ORDER_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(CLAIM_ORDER_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "claim_order: inputs changed"; fi

# Copy release 1.1's RTL and bench, then apply the patches to the copy
# The x-check harness and a design description with paths inside the copy go along, so that
# scripts which read design.json from their working folder can run there.
$(CLAIM_ORDER_DIR)/applied: $(CLAIM_ORDER_DIR)/inputs.sha256
	@echo "claim_order: copying rtl and tb to $(CLAIM_ORDER_DIR) and applying the patches"
	rm -rf $(CLAIM_ORDER_DIR)/rtl $(CLAIM_ORDER_DIR)/tb $(CLAIM_ORDER_DIR)/tests $@
	mkdir -p $(CLAIM_ORDER_DIR)/tests
	cp -r rtl tb $(CLAIM_ORDER_DIR)/
	cp tests/reset_xcheck_tb.sv $(CLAIM_ORDER_DIR)/tests/
	for patch in $(CLAIM_ORDER_PATCHES); do \
	  [ ! -s $$patch ] || patch -p1 --no-backup-if-mismatch -d $(CLAIM_ORDER_DIR) < $$patch || exit 1; \
	done
	sed 's#"build/claim_order/#"#' $(CLAIM_ORDER_ECO)/design.json > $(CLAIM_ORDER_DIR)/design.json
	touch $@

# Write the patches from an edited copy
# Edit the files under $(CLAIM_ORDER_DIR)/rtl and tb, then run this target. Each patch is a
# unified diff against release 1.1's files, for patch -p1 in the copy's folder.
define claim_order_diff
	@: > $(CLAIM_ORDER_ECO)/$(1).patch.new
	@for file in $(2); do \
	  diff -u --label a/$$file --label b/$$file $$file $(CLAIM_ORDER_DIR)/$$file >> $(CLAIM_ORDER_ECO)/$(1).patch.new; \
	  [ $$? -le 1 ] || exit 1; \
	done
	@mv $(CLAIM_ORDER_ECO)/$(1).patch.new $(CLAIM_ORDER_ECO)/$(1).patch
	@echo "claim_order: wrote $(CLAIM_ORDER_ECO)/$(1).patch"
endef

claim-order-patches:
	@test -f $(CLAIM_ORDER_DIR)/applied || { echo "claim_order: no copy in $(CLAIM_ORDER_DIR), run make claim-order-rtl first"; exit 1; }
	$(call claim_order_diff,rtl,$(CLAIM_ORDER_RTL))
	$(call claim_order_diff,bench,$(CLAIM_ORDER_BENCH))

# Four-state reset check on the patched RTL
claim-order-reset-xcheck: $(CLAIM_ORDER_DIR)/applied
	cd $(CLAIM_ORDER_DIR) && BUILD=. $(CURDIR)/scripts/reset_xcheck

# Layout of the patched copy
# The flow's own stages run on the patched RTL with the level's folder as the flow's folder, so that
# each stage saves its database under build/claim_order where the level's configuration and checks
# read it. The level runs on 7 threads so that it fits beside release 1.1's flow on 8.
CLAIM_ORDER_THREADS := 7
CLAIM_ORDER_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CLAIM_ORDER_ECO)/design.json"))["files"]))')
CLAIM_ORDER_FLOW = $(MAKE) --no-print-directory FLOW_DIR=$(CLAIM_ORDER_DIR) FLOW_THREADS=$(CLAIM_ORDER_THREADS) \
  RTL_FILES="$(CLAIM_ORDER_FILES)"

.PHONY: claim-order-synth claim-order-place claim-order-final claim-order-views claim-order-image

claim-order-synth: claim-order-rtl
	$(CLAIM_ORDER_FLOW) synth

claim-order-place: claim-order-rtl
	$(CLAIM_ORDER_FLOW) place

claim-order-final: claim-order-rtl
	$(CLAIM_ORDER_FLOW) final gds

claim-order-views: claim-order-rtl
	$(CLAIM_ORDER_FLOW) views

# Pictures of the level's routed layout for the README
claim-order-image:
	$(CLAIM_ORDER_FLOW) layout-routed-image
