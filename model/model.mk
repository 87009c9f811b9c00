MODEL_PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# The committed vectors must be exactly what the generator writes. Only the generated runs are
# compared, because tests/cases also holds inputs of other checks.
cases-check:
	rm -rf build/model/cases
	$(MODEL_PYTHON) model/gen_cases.py --out build/model/cases
	for run in $$(ls build/model/cases); do diff -r tests/cases/$$run build/model/cases/$$run || exit 1; done

model-test:
	$(MODEL_PYTHON) model/test_model.py
