# PROTOCOL MODELS
# Each run generates its verifier with rumur, builds it and checks it; the
# summary of every run lands in build/model/runs.txt.

MODEL_OUT := build/model

.PHONY: model model-mutants

model:
	sh model/run.sh runs model/runs.txt $(MODEL_OUT)

model-mutants:
	sh model/run.sh mutants model/mutants.txt $(MODEL_OUT)/mutants
