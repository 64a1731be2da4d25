# SCAN SHIFT
# Both levels' routed netlists, every chain shifted in the simulator, then the
# checker's own cases and the routed slice with one chain broken in the
# simulated copy, which must fail. SCAN_SIM comes from tools/tools.mk, with
# {files} and {top} in place of its file list and top. Reports go to
# build/scan/LEVEL.txt.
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
	python3 scripts/test_scan_shift.py --sim '$(SCAN_SIM)' $(SCAN_MODELS) --slice build/snoop_slice/6_final.v; \
	test=$$?; \
	test $$slice -eq 0 && test $$top -eq 0 && test $$test -eq 0

# The checker's own cases alone, which need no routed netlist.
scan-shift-test:
	@test -n '$(SCAN_SIM)' || { echo "scan-shift-test: SCAN_SIM is not set"; exit 1; }
	python3 scripts/test_scan_shift.py --sim '$(SCAN_SIM)' $(SCAN_MODELS)

# RESET UNKNOWNS
# The short four-state run of the top: every control output known from reset
# release through initialization, an APB read and a host request. FOURSTATE_SIM
# comes from tools/tools.mk. The RTL run is the check; the netlist runs take
# the synthesized or routed netlists of both levels instead.
.PHONY: xcheck xcheck-synth xcheck-routed xcheck-test

XCHECK_SEED ?= 1

xcheck:
	@test -n '$(FOURSTATE_SIM)' || { echo "xcheck: FOURSTATE_SIM is not set"; exit 1; }
	python3 tb/xcheck/run_xcheck.py --sim '$(FOURSTATE_SIM)' --seed $(XCHECK_SEED) --out build/xcheck/rtl

xcheck-synth:
	@test -n '$(FOURSTATE_SIM)' || { echo "xcheck-synth: FOURSTATE_SIM is not set"; exit 1; }
	python3 tb/xcheck/run_xcheck.py --sim '$(FOURSTATE_SIM)' --seed $(XCHECK_SEED) --out build/xcheck/synth \
	  --netlist build/snoop_slice/1_synth.v build/snoop_filter/1_synth.v

xcheck-routed:
	@test -n '$(FOURSTATE_SIM)' || { echo "xcheck-routed: FOURSTATE_SIM is not set"; exit 1; }
	python3 tb/xcheck/run_xcheck.py --sim '$(FOURSTATE_SIM)' --seed $(XCHECK_SEED) --out build/xcheck/routed \
	  --netlist build/snoop_slice/6_final.v build/snoop_filter/6_final.v

# The run must fail with the unknown outputs named when neither reset is asserted.
xcheck-test:
	@test -n '$(FOURSTATE_SIM)' || { echo "xcheck-test: FOURSTATE_SIM is not set"; exit 1; }
	python3 tb/xcheck/test_xcheck.py --sim '$(FOURSTATE_SIM)' --out build/xcheck/test

# SUMMED IR DROP
# Slice and top drops add per rail, since the slice is fed through the top's
# grid. Both levels' whole sign-off runs must be in build/signoff first.
.PHONY: ir-sum ir-sum-test

ir-sum:
	@mkdir -p build/irsum
	python3 scripts/check_ir_sum.py --slice build/signoff/snoop_slice/report.json \
	  --top build/signoff/snoop_filter/report.json > build/irsum/ir_sum.txt 2>&1; \
	status=$$?; cat build/irsum/ir_sum.txt; exit $$status

ir-sum-test:
	python3 scripts/test_check_ir_sum.py

# FLOORPLAN AND SCAN TARGETS
# Each level's placed DEF and flow settings against the floorplan and scan targets, then the top's
# routed DEF, whose spare cells must stand where they stood at placement. Both levels keep their
# released pins and macro places, as tabled in flow/LEVEL. CI runs the slice alone, at detailed
# placement of its own flow.
.PHONY: floorplan-check

FLOORPLAN_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
FLOORPLAN_CELL_LEF := $(addprefix $(FLOORPLAN_LEF_DIR)/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
FLOORPLAN_TOP_LEF := $(FLOORPLAN_CELL_LEF) $(FLOORPLAN_LEF_DIR)/fakeregfile_128x64.lef \
  $(FLOORPLAN_LEF_DIR)/fakeregfile_64x64.lef build/snoop_slice/views/abstract.lef

RELEASED_PINS := flow/snoop_filter/pins_released.tsv

floorplan-check:
	python3 scripts/check_floorplan.py --level snoop_slice --def build/snoop_slice/3_2_place.def \
	  --lef $(FLOORPLAN_CELL_LEF) $(FLOORPLAN_LEF_DIR)/fakeram_256x64.lef $(FLOORPLAN_LEF_DIR)/fakeram7_64x28.lef \
	  --pins flow/snoop_slice/pins_released.tsv --macros flow/snoop_slice/macros_released.tsv \
	  --flow-mk flow/flow.mk --floorplan flow/snoop_slice/floorplan.tcl; \
	slice=$$?; \
	python3 scripts/check_floorplan.py --level snoop_filter --def build/snoop_filter/3_2_place.def \
	  --pins $(RELEASED_PINS) --macros flow/snoop_filter/macros_released.tsv \
	  --lef $(FLOORPLAN_TOP_LEF) --flow-mk flow/flow.mk --floorplan flow/snoop_filter/floorplan.tcl; \
	top=$$?; \
	python3 scripts/check_floorplan.py --level snoop_filter --def build/snoop_filter/6_final.def \
	  --placed build/snoop_filter/3_2_place.def --pins $(RELEASED_PINS) --macros flow/snoop_filter/macros_released.tsv \
	  --lef $(FLOORPLAN_TOP_LEF) --flow-mk flow/flow.mk --floorplan flow/snoop_filter/floorplan.tcl; \
	routed=$$?; \
	test $$slice -eq 0 && test $$top -eq 0 && test $$routed -eq 0

# UNIT CELLS
# The top's own cells by unit. SYNTH_UNITS, from tools/tools.mk, builds the
# top again with gate names by module; the script fails unless that netlist
# holds the cells and registers of build/snoop_filter/1_synth.v.
.PHONY: unit-cells unit-cells-test

build/snoop_filter/units/1_synth_units.v: build/snoop_filter/1_synth.v $(SYNTH_UNITS_SCRIPTS)
	@test -n '$(SYNTH_UNITS)' || { echo "unit-cells: SYNTH_UNITS is not set"; exit 1; }
	@mkdir -p build/snoop_filter/units
	@echo "== snoop_filter synthesis named by unit"
	@$(call level_env,snoop_filter) UNITS_DIR=build/snoop_filter/units $(SYNTH_UNITS) \
	  > build/snoop_filter/units/synth.log 2>&1 || { tail -20 build/snoop_filter/units/synth.log; exit 1; }

unit-cells: build/snoop_filter/units/1_synth_units.v
	python3 scripts/unit_cells.py --netlist build/snoop_filter/1_synth.v --names $< --top snoop_filter \
	  --block snoop_slice --macro 'fakeregfile_*' > build/snoop_filter/units/unit_cells.txt 2>&1; \
	status=$$?; cat build/snoop_filter/units/unit_cells.txt; exit $$status

unit-cells-test:
	python3 scripts/test_unit_cells.py

# ECO'D TOP
# The checks above on a functional ECO's top, build/snoop_filter_NAME from make eco, with the released
# slice: make eco-NAME-scan-shift, -xcheck, -ir-sum, -floorplan-check and -flat, or all five with
# make eco-NAME-checks, which runs each one and fails if any failed.
ECO_CHECKS := scan-shift xcheck ir-sum floorplan-check flat

eco-%-checks:
	@status=0; \
	for check in $(ECO_CHECKS); do $(MAKE) eco-$*-$$check || status=1; done; \
	exit $$status

# The top's chains and the slices' 48 through the ECO'd netlist, which must still hold 60 ports.
eco-%-scan-shift:
	@test -n '$(SCAN_SIM)' || { echo "eco-$*-scan-shift: SCAN_SIM is not set"; exit 1; }
	python3 scripts/scan_shift.py --top snoop_filter --chains 60 --netlist build/snoop_filter_$*/6_final.v \
	  --netlist build/snoop_slice/6_final.v $(SCAN_MODELS) --sim '$(SCAN_SIM)' --out build/scan/snoop_filter_$* \
	  --report build/scan/snoop_filter_$*.txt

# The ECO'd top runs the four-state bench of the patched copy, which expects the ECO's ID.
eco-%-xcheck:
	@test -n '$(FOURSTATE_SIM)' || { echo "eco-$*-xcheck: FOURSTATE_SIM is not set"; exit 1; }
	python3 tb/xcheck/run_xcheck.py --sim '$(FOURSTATE_SIM)' --seed $(XCHECK_SEED) --out build/xcheck/routed_$* \
	  --config signoff/snoop_filter_$*.toml --bench build/snoop_filter_$*/src/tb/xcheck/xcheck_tb.sv \
	  --netlist build/snoop_slice/6_final.v build/snoop_filter_$*/6_final.v

# The slice's own run with the ECO'd top's, which make signoff writes to build/signoff/snoop_filter_NAME.
eco-%-ir-sum:
	@mkdir -p build/irsum
	python3 scripts/check_ir_sum.py --slice build/signoff/snoop_slice/report.json \
	  --top build/signoff/snoop_filter_$*/report.json > build/irsum/ir_sum_$*.txt 2>&1; \
	status=$$?; cat build/irsum/ir_sum_$*.txt; exit $$status

# The ECO stage edits the released routed database and writes no placement of its own, so the ECO'd top
# is read from its routed DEF (6_final.def), which also holds the clock tree, the repair buffers and the
# fill. Its spare cells are held to the released top's placement.
eco-%-floorplan-check:
	python3 scripts/check_floorplan.py --level snoop_filter --def build/snoop_filter_$*/6_final.def \
	  --placed build/snoop_filter/3_2_place.def --pins $(RELEASED_PINS) \
	  --lef $(FLOORPLAN_TOP_LEF) --flow-mk flow/flow.mk --floorplan flow/snoop_filter/floorplan.tcl

# Flat timing as make flat runs it, with the ECO'd top's netlist and parasitics, into build/flat_NAME.
.PRECIOUS: build/flat_%/stamp build/flat_%/timing.txt
eco_flat_env = $(flat_env) FLAT_TOP_RESULTS=build/snoop_filter_$(1) FLAT_OUT=build/flat_$(1)
build/flat_%/stamp: build/snoop_slice/6_final.v build/snoop_slice/6_final.spef build/snoop_filter_%/6_final.v \
    build/snoop_filter_%/6_final.spef flow/flat_timing.tcl flow/flat_reference.tcl constraints/snoop_filter.sdc \
    $(wildcard constraints/snoop_filter/*.sdc) FORCE
	@flow/stamp.py $@ --text '$(call eco_flat_env,$*) $(kit_settings)' $(filter-out FORCE,$^)
build/flat_%/timing.txt: build/flat_%/stamp
	@mkdir -p build/flat_$*/logs
	@for mode in $(snoop_filter_MODES); do \
	  echo "== flat_$* $$mode"; \
	  $(call eco_flat_env,$*) MODE=$$mode $(LAYOUT) flow/flat_timing.tcl > build/flat_$*/logs/$$mode.log 2>&1 \
	    || { tail -20 build/flat_$*/logs/$$mode.log; exit 1; }; \
	done
	@grep -h "^FLAT" $(foreach mode,$(snoop_filter_MODES),build/flat_$*/logs/$(mode).log) > $@
eco-%-flat: build/flat_%/timing.txt
	@grep " wns \| registers to registers " $<
