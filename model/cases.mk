# Reference model: unit tests and the directed cases it writes

PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: cases model-test

cases:
	rm -rf $(MODEL_BUILD)/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/make_cases.py $(MODEL_BUILD)/cases
	diff -r --exclude=README.rst tests/cases $(MODEL_BUILD)/cases || \
	    { echo "tests/cases differs from the model: rerun python3 model/make_cases.py"; exit 1; }

model-test:
	cd model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest
