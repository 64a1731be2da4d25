# BENCH
# The runs are the plusargs list of design.json, so make and sign-off run the
# same set. Outputs stay under build/.
.PHONY: bench bench-fourstate

BENCH_JOBS ?= 2
BENCH_ONLY ?=

bench:
	python3 tb/run_bench.py --out build/bench --jobs $(BENCH_JOBS) $(if $(BENCH_ONLY),--only '$(BENCH_ONLY)')

# FOURSTATE_SIM comes from tools/tools.mk: the four-state simulator's command
# with {files}, {top} and {seed} in place of its file list, top and seed.
bench-fourstate:
	@test -n '$(FOURSTATE_SIM)' || { echo "bench-fourstate: FOURSTATE_SIM is not set"; exit 1; }
	python3 tb/run_bench.py --out build/bench_fourstate --fourstate '$(FOURSTATE_SIM)' $(if $(BENCH_ONLY),--only '$(BENCH_ONLY)')
