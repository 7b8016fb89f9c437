# Quail-LSC build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test test-claim-order model cases synth floorplan place ci-flow early signoff clean

all: place

include flow/flow.mk
include flow/backend.mk
include model/murphi/murphi.mk
include tests/cases/cases.mk
include scripts/checks.mk
include eco/claim_order/claim_order.mk

# sign-off function checks that CI gates on, coverage among them since the RTL freeze
test:
	signoff run signoff/quail_lsc.toml --only lock,design,bench,mutants,coverage

# the same checks on the claim_order level's patched copy
test-claim-order: claim-order-rtl
	signoff run signoff/quail_lsc_claim_order.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test_claim_order

# Rebuild both levels, sign both off, then run every own check at both
# Release 1.1's flow (8 threads) and the claim_order level's flow (7 threads) run side by side, each
# into its own log, after the files that both share are made, so that no two makes write one file.
# Each level's sign-off starts once its layout and views are written, the claim_order level's also
# after release 1.1's, which its frozen table reads. A failing sign-off run still lets the checks
# run, and the target fails if any flow, run or check did.
CLAIM_ORDER_SIGNOFF_OUT := $(BUILD)/signoff/quail_lsc_claim_order
signoff:
	@mkdir -p $(BUILD)/signoff
	$(MAKE) $(FLOW_DIR)/tools.txt claim-order-rtl
	@echo "signoff: flow logs in $(BUILD)/signoff/quail_lsc_flow.log and $(BUILD)/signoff/quail_lsc_claim_order_flow.log"
	status=0; \
	$(MAKE) $(FINAL).gds views > $(BUILD)/signoff/quail_lsc_flow.log 2>&1 & release_flow=$$!; \
	$(MAKE) claim-order-final claim-order-views > $(BUILD)/signoff/quail_lsc_claim_order_flow.log 2>&1 & level_flow=$$!; \
	release_ok=0; level_ok=0; \
	wait $$release_flow && release_ok=1 || { echo "signoff: FAIL release 1.1's flow"; status=1; }; \
	if [ $$release_ok = 1 ]; then \
	  signoff run signoff/$(FLOW_DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff/quail_lsc.log 2>&1 & release=$$!; \
	fi; \
	wait $$level_flow && level_ok=1 || { echo "signoff: FAIL the claim_order level's flow"; status=1; }; \
	if [ $$release_ok = 1 ] && [ $$level_ok = 1 ]; then \
	  signoff run signoff/quail_lsc_claim_order.toml --out $(CLAIM_ORDER_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    > $(BUILD)/signoff/quail_lsc_claim_order.log 2>&1 & level=$$!; \
	  wait $$level || status=1; \
	  tail -1 $(BUILD)/signoff/quail_lsc_claim_order.log; \
	fi; \
	if [ $$release_ok = 1 ]; then \
	  wait $$release || status=1; \
	  tail -1 $(BUILD)/signoff/quail_lsc.log; \
	  $(MAKE) -k checks || status=1; \
	fi; \
	if [ $$release_ok = 1 ] && [ $$level_ok = 1 ]; then \
	  $(MAKE) -k checks LEVEL=claim_order || status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
