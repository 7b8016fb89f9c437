# Quail-LSC build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test model cases synth floorplan place ci-flow early signoff clean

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

# rebuild to GDS, run the whole sign-off, then every one of the project's own checks
# A failing sign-off run still lets the checks run, and the target fails if either did.
signoff: $(FINAL).gds views
	status=0; \
	signoff run signoff/$(FLOW_DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
