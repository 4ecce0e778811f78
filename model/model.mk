BUILD ?= build
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(abspath $(BUILD))/model/pycache python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

model-test:
	mkdir -p $(BUILD)/model
	$(MODEL_PYTHON) -m pytest -q -o cache_dir=$(BUILD)/model/pytest_cache --basetemp=$(BUILD)/model/pytest_tmp tests/test_model.py
