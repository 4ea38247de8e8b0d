# Protocol models

MODEL_BUILD ?= $(CURDIR)/build/model
MODEL_THREADS ?= 4

.PHONY: model
model:
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/run_models.sh
