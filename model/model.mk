# Reference model and the cases that it generates

PYTHON ?= python3
MODEL_DIR ?= model
CASES_DIR ?= tests/cases

.PHONY: model model-test model-check

model: model-test
	$(PYTHON) $(MODEL_DIR)/make_cases.py --out $(CASES_DIR)

model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py

# Fails when a committed case no longer matches the model, or when there is none.
model-check:
	$(PYTHON) $(MODEL_DIR)/prase_model.py $(sort $(dir $(wildcard $(CASES_DIR)/*/count.hex)))
