# PROTOCOL MODELS
MODEL_OUT := build/model

.PHONY: model model-mutants

model:
	sh model/run.sh runs model/runs.txt $(MODEL_OUT)

model-mutants:
	sh model/run.sh mutants model/mutants.txt $(MODEL_OUT)/mutants
