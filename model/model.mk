MODEL_PYTHON ?= python3
MODEL_BUILD ?= $(or $(BUILD),build)/model
CASES_DIR ?= tests/cases

.PHONY: cases cases-check cases-check-bad model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# The committed vectors must be exactly what the generator writes. Only the generated runs are
# compared, because tests/cases also holds inputs of other checks.
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	for run in $$(ls $(MODEL_BUILD)/cases); do diff -r $(CASES_DIR)/$$run $(MODEL_BUILD)/cases/$$run || exit 1; done

# one changed record in a copy of the committed vectors must fail the comparison
cases-check-bad:
	rm -rf $(MODEL_BUILD)/cases_bad
	mkdir -p $(MODEL_BUILD)/cases_bad
	cp -r tests/cases/realign_stall $(MODEL_BUILD)/cases_bad/
	for run in $$(ls tests/cases); do test -e $(MODEL_BUILD)/cases_bad/$$run || ln -s $(abspath tests/cases)/$$run $(MODEL_BUILD)/cases_bad/$$run; done
	sed -i '2y/0123456789abcdef/123456789abcdef0/' $(MODEL_BUILD)/cases_bad/realign_stall/expected.hex
	if $(MAKE) --no-print-directory cases-check CASES_DIR=$(MODEL_BUILD)/cases_bad > $(MODEL_BUILD)/cases_bad.log 2>&1; then \
		echo "cases-check-bad: a changed record was not found"; exit 1; \
	else \
		grep -m 2 '^[<>]' $(MODEL_BUILD)/cases_bad.log; echo "cases-check-bad: PASS, the changed record was found"; \
	fi

model-test:
	$(MODEL_PYTHON) model/test_model.py
