# MURPHI MODELS
# Not part of CI. Each fault variant must fail with its own error.

MODEL_BUILD ?= build/murphi
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?=

.PHONY: model
model:
	MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) MODEL_THREADS=$(MODEL_THREADS) bash model/murphi/run_models.sh $(MODEL_BUILD)
