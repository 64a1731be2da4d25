# Anglerfish-SF build
# Stage rules live in the included fragments; build/ holds every output.

.PHONY: all model bench flow signoff clean ci

all: flow

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk

clean:
	rm -rf build/*

ci:
	bash scripts/ci_steps.sh

# A whole sign-off run of each level, slice first, on the full flow's results.
signoff: flow flat
	signoff run signoff/snoop_slice.toml -j 8 --out build/signoff/snoop_slice
	signoff run signoff/snoop_filter.toml -j 8 --out build/signoff/snoop_filter
