# Murphi models of the link protocol, the flush handshake and the id_remap pipeline (rumur), and the reference model tests

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3

.PHONY: model model-test

model:
	python3 model/murphi_runs.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS)

model-test:
	python3 -m pytest -q model/tests
