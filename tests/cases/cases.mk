# Test programs and their expected results

CASE_SOURCES := $(sort $(wildcard tests/cases/*.S))
CASE_GENERATOR := python3 model/generate_cases.py --work $(BUILD)/cases/work

# folders of other checks' inputs, which the generator does not write
CASE_FOLDERS := $(foreach folder,$(wildcard tests/cases/*/),--exclude=$(notdir $(patsubst %/,%,$(folder))))

.PHONY: cases check-cases test-model

# assemble every program and write its code, data and expected results
cases: test-model
	$(CASE_GENERATOR) --out tests/cases $(CASE_SOURCES)

# regenerate into the build folder and compare with the committed files
check-cases: test-model
	rm -rf $(BUILD)/cases/check
	$(CASE_GENERATOR) --out $(BUILD)/cases/check $(CASE_SOURCES)
	@if diff -r --exclude='*.S' --exclude='*.inc' --exclude='*.mk' --exclude='*.rst' $(CASE_FOLDERS) tests/cases $(BUILD)/cases/check; then \
	  echo "check-cases: every generated file equals its generator's output"; \
	else \
	  echo "check-cases: FAIL, the files above differ from a fresh run of the generator (make cases)"; \
	  exit 1; \
	fi

# check the model against hand-computed values
test-model:
	python3 model/test_model.py
