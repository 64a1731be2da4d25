# Anglerfish-SF build
# Stage rules live in the included fragments; build/ holds every output.

.PHONY: all model bench flow signoff clean ci

all: flow

include tools/tools.mk
include scripts/checks.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
include tb/bench.mk
include model/model.mk

clean:
	rm -rf build/*

ci:
	bash scripts/ci_steps.sh

# A whole sign-off run of each level, slice first, on the full flow's results, then the project's own
# checks of the routed netlists, of both levels' drops together, of the placed floorplans and of each
# level's constraints at global placement. Each ECO is then built on the released top and signed off
# in build/signoff/snoop_filter_NAME, and its top gets the same checks (eco-NAME-checks in
# scripts/checks.mk). Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars, which compare the figures with runs/signoff.csv
# instead of writing it.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD := $(if $(findstring --release,$(SIGNOFF_FLAGS)),,--record)

signoff: flow flat
	status=0; \
	signoff run signoff/snoop_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out build/signoff/snoop_slice || status=1; \
	signoff run signoff/snoop_filter.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out build/signoff/snoop_filter || status=1; \
	eco=0; \
	if $(MAKE) eco; then \
	  for name in $(ECOS); do \
	    signoff run signoff/snoop_filter_$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) \
	      --out build/signoff/snoop_filter_$$name || status=1; \
	  done; \
	else \
	  echo "signoff: the ECO build failed, so no ECO is signed off or checked"; eco=1; status=1; \
	fi; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-routed || status=1; \
	$(MAKE) ir-sum || status=1; \
	$(MAKE) floorplan-check || status=1; \
	$(MAKE) -k snoop_slice-checks snoop_filter-checks || status=1; \
	if test $$eco -eq 0; then \
	  for name in $(ECOS); do $(MAKE) eco-$$name-checks || status=1; done; \
	fi; \
	exit $$status
