# included from the top-level Makefile

MODEL_CASES := $(wildcard tests/cases/*.case)

.PHONY: model cases cases-check

model:
	model/murphi/run.sh build/model/murphi

cases:
	python3 model/wezen_ll_model.py --self-test $(MODEL_CASES)

cases-check:
	python3 model/wezen_ll_model.py --check $(MODEL_CASES)
