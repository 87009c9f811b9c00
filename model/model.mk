MODEL_PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# the committed vectors must be exactly what the generator writes
cases-check:
	rm -rf build/model/cases
	$(MODEL_PYTHON) model/gen_cases.py --out build/model/cases
	diff -r tests/cases build/model/cases

model-test:
	$(MODEL_PYTHON) model/test_model.py
