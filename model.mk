# Reference model tests and bench vectors

PYTHON ?= python3
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2

# Keep the test runs to their share of the machine and out of the source tree
MODEL_ENV = OMP_NUM_THREADS=$(MODEL_THREADS) OPENBLAS_NUM_THREADS=$(MODEL_THREADS) \
    PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache

.PHONY: model cases

model:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(PYTHON) -m pytest -s -v -p no:cacheprovider --basetemp=$(MODEL_BUILD)/pytest model/tests

cases:
	$(MODEL_ENV) $(PYTHON) tests/cases/generate.py --out tests/cases/update
