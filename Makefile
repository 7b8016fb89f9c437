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
include eco/claim_order/layout.mk

# sign-off function checks that CI gates on, coverage among them since the RTL freeze
test:
	signoff run signoff/quail_lsc.toml --only lock,design,bench,mutants,coverage

# the same checks on the claim_order level's patched copy
test-claim-order: claim-order-rtl
	signoff run signoff/quail_lsc_claim_order.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test_claim_order

# Rebuild release 1.1 and its claim_order ECO, sign off both levels, then run every own check at both
# The patched copy is synthesized beside release 1.1's flow, and release 1.1's sign-off runs beside
# the ECO stage and the ECO level's sign-off, each into its own log. The files that both branches
# share are made first, so that no two makes write one file. A failing sign-off run still lets the
# checks run, and the target fails if any run or check did.
CLAIM_ORDER_SIGNOFF_OUT := $(BUILD)/signoff/quail_lsc_claim_order
signoff:
	@mkdir -p $(BUILD)/signoff
	$(MAKE) $(FLOW_DIR)/tools.txt claim-order-rtl
	status=0; \
	$(MAKE) claim-order-synth > $(BUILD)/signoff/claim_order_synth.log 2>&1 & synth=$$!; \
	$(MAKE) $(FINAL).gds views || status=1; \
	wait $$synth || { echo "signoff: FAIL synthesis of the claim_order copy, see $(BUILD)/signoff/claim_order_synth.log"; status=1; }; \
	if [ $$status = 0 ]; then \
	  echo "signoff: release 1.1's sign-off logs to $(BUILD)/signoff/quail_lsc.log, the ECO and its sign-off to $(BUILD)/signoff/quail_lsc_claim_order.log"; \
	  signoff run signoff/$(FLOW_DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff/quail_lsc.log 2>&1 & release=$$!; \
	  { $(MAKE) claim-order-final claim-order-views && \
	    signoff run signoff/quail_lsc_claim_order.toml --out $(CLAIM_ORDER_SIGNOFF_OUT) $(SIGNOFF_ARGS); } \
	    > $(BUILD)/signoff/quail_lsc_claim_order.log 2>&1 & eco=$$!; \
	  wait $$release || status=1; \
	  wait $$eco || status=1; \
	  tail -1 $(BUILD)/signoff/quail_lsc.log; \
	  tail -1 $(BUILD)/signoff/quail_lsc_claim_order.log; \
	  $(MAKE) -k checks || status=1; \
	  $(MAKE) -k checks LEVEL=claim_order || status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
