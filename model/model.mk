# Murphi models of the link protocol, the flush handshake and the id_remap pipeline (rumur), and the reference model tests

MODEL_BUILD ?= build/model
MODEL_JOBS ?= 4
MODEL_THREADS ?= 1

.PHONY: model model-cases model-test

model:
	python3 model/murphi_runs.py --build $(MODEL_BUILD) --jobs $(MODEL_JOBS) --threads $(MODEL_THREADS) \
	  --pending signoff/pending

# counterexamples kept in tests/cases
model-cases:
	python3 model/murphi_runs.py --build $(MODEL_BUILD) --jobs $(MODEL_JOBS) --cases tests/cases

model-test:
	python3 -m pytest -q model/tests
