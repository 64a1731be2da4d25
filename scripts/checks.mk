# SCAN SHIFT
# Both levels' routed netlists, every chain shifted in the simulator. SCAN_SIM
# comes from tools/tools.mk, with {files} and {top} in place of its file list
# and top. Reports go to build/scan/LEVEL.txt.
.PHONY: scan-shift scan-shift-test

SCAN_CELLS := $(sort $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MACROS := $(sort $(wildcard sim/models/*.sv))
SCAN_MODELS = $(addprefix --cells ,$(SCAN_CELLS)) $(addprefix --macros ,$(SCAN_MACROS))

scan-shift:
	@test -n '$(SCAN_SIM)' || { echo "scan-shift: SCAN_SIM is not set"; exit 1; }
	python3 scripts/scan_shift.py --top snoop_slice --chains 12 --netlist build/snoop_slice/6_final.v \
	  $(SCAN_MODELS) --sim '$(SCAN_SIM)' --out build/scan/snoop_slice --report build/scan/snoop_slice.txt; \
	slice=$$?; \
	python3 scripts/scan_shift.py --top snoop_filter --chains 60 --netlist build/snoop_filter/6_final.v \
	  --netlist build/snoop_slice/6_final.v $(SCAN_MODELS) --sim '$(SCAN_SIM)' --out build/scan/snoop_filter \
	  --report build/scan/snoop_filter.txt; \
	top=$$?; \
	test $$slice -eq 0 && test $$top -eq 0

# The checker on the broken cases of tests/cases/scan, and on the routed slice
# with one chain broken in the simulated copy.
scan-shift-test:
	@test -n '$(SCAN_SIM)' || { echo "scan-shift-test: SCAN_SIM is not set"; exit 1; }
	python3 scripts/test_scan_shift.py --sim '$(SCAN_SIM)' $(addprefix --cells ,$(SCAN_CELLS)) \
	  $(addprefix --macros ,$(SCAN_MACROS)) --slice build/snoop_slice/6_final.v
