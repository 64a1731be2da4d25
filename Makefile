# Anglerfish-SF build
# Stage rules live in the included fragments; build/ holds every output.

.PHONY: all model bench flow signoff clean ci

all: flow

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk

clean:
	rm -rf build/*

ci:
	bash scripts/ci_steps.sh
