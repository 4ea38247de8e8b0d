# Protocol models

MODEL_BUILD ?= $(CURDIR)/build/model

.PHONY: model
model:
	MODEL_BUILD=$(MODEL_BUILD) model/run_models.sh
