# LAYOUT FLOW
# Outputs go to build/LEVEL; build/LEVEL/stamps holds the digest of what each stage reads.

.SECONDEXPANSION:
.PHONY: FORCE flow ci-flow

LEVELS := snoop_slice snoop_filter
STAGES := synth floorplan scan pdn gpl place cts grt route fill final gds timing final_timing routed_image assembly_image ir views \
  image

# KIT
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT_DIR)/lib/NLDM
kit_libs = $(foreach vt,LVT RVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
export TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export LIB_SLOW := $(call kit_libs,SS)
export LIB_FAST := $(call kit_libs,FF)
export LIB_TYPICAL := $(call kit_libs,TT)
export RC_TCL := $(KIT_DIR)/setRC.tcl
export MAKE_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(KIT_DIR)/KLayout/asap7.lyt
export KIT_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
# The kit's SRAMs and register files have no layout, and stay black boxes in the GDS.
export GDS_ALLOW_EMPTY := fake.*
export SIGNOFF_SDC_DIR := /opt/signoff

# Small cells crowd the pins, and the kit's flow bars them too. Flops without a scan twin are left to the
# RTL; synthesis also keeps off scan flops and latches, which the scan step places itself. The clock gate
# wrapper's cell is the only clock gate in use, and the tree builder buffers below it.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICGx1_ASAP7_75t_L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ*
export SYNTH_DONT_USE := $(DONT_USE) SDF* DLL* DHL*

# RTL
# Each level reads the files of its design description, in their order. RTL_ROOT may name an exported
# commit to run in place of the working tree.
RTL_ROOT ?= .
# Synthesis and the equivalence check read the clock gate wrapper as the kit's cell, which the simulators'
# latch and AND stand for.
design_files = $(patsubst %/rtl/common/clock_gate.sv,flow/cells/clock_gate.sv,$(addprefix $(RTL_ROOT)/,$(shell \
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_ROOT)/$(1))))

# LEVELS
snoop_slice_RTL = $(call design_files,designs/snoop_slice.json)
snoop_slice_SDC = constraints/snoop_slice.sdc
snoop_slice_MODES = func bist shift
snoop_slice_CLOCKS = clk
snoop_slice_MACROS = fakeram_256x64 fakeram7_64x28
snoop_slice_BLOCKS =
snoop_slice_RESETS =
snoop_slice_LAYERS = M2-M6
snoop_slice_CLOCK_LAYERS = M4-M6
snoop_slice_CLOCK_SKEW = 25
snoop_slice_HOLD_MARGIN = 10
snoop_slice_IMAGE_RESOLUTION = 0.25
snoop_slice_PLACE_PADDING = 0

snoop_filter_RTL = $(call design_files,design.json)
snoop_filter_SDC = constraints/snoop_filter.sdc
snoop_filter_MODES = func bist shift
snoop_filter_CLOCKS = clk pclk
snoop_filter_MACROS = fakeregfile_128x64 fakeregfile_64x64
snoop_filter_BLOCKS = snoop_slice
snoop_filter_RESETS = rst_n presetn
snoop_filter_LAYERS = M2-M7
snoop_filter_CLOCK_LAYERS = M4-M7
snoop_filter_CLOCK_SKEW = 25
snoop_filter_HOLD_MARGIN = 10
snoop_filter_IMAGE_RESOLUTION = 0.5
snoop_filter_PLACE_PADDING = 1

macro_lefs = $(foreach macro,$($(1)_MACROS),$(KIT_DIR)/lef/$(macro).lef) \
  $(foreach block,$($(1)_BLOCKS),build/$(block)/views/abstract.lef)
macro_libs = $(foreach macro,$($(1)_MACROS),$(KIT_LIB)/$(macro).lib) \
  $(foreach block,$($(1)_BLOCKS),build/$(block)/views/$(2).lib)
block_gds = $(foreach block,$($(1)_BLOCKS),build/$(block)/6_final.gds)
mode_sdcs = $(foreach mode,$($(1)_MODES),constraints/$(1)/$(mode).sdc)
# Every file of a level's constraints, those that the others source included.
level_sdcs = constraints/$(1).sdc $(sort $(wildcard constraints/$(1)/*.sdc))

level_env = DESIGN=$(1) RESULTS=build/$(1) REPORTS=build/$(1)/reports \
  RTL_FILES="$($(1)_RTL)" SDC_FILE=$($(1)_SDC) CLOCKS="$($(1)_CLOCKS)" HARD_BLOCKS="$($(1)_BLOCKS)" \
  RESET_PORTS="$($(1)_RESETS)" \
  MACRO_LEF="$(call macro_lefs,$(1))" MACRO_LIB_SLOW="$(call macro_libs,$(1),slow)" \
  MACRO_LIB_FAST="$(call macro_libs,$(1),fast)" MACRO_LIB_TYPICAL="$(call macro_libs,$(1),typical)" \
  SIGNAL_LAYERS=$($(1)_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
  CLOCK_SKEW=$($(1)_CLOCK_SKEW) HOLD_MARGIN=$($(1)_HOLD_MARGIN) PLACE_PADDING=$($(1)_PLACE_PADDING)

# Runs one stage with its log and run time in build/LEVEL/logs; the log's tail shows on a failure.
define run_stage
@mkdir -p build/$*/logs build/$*/reports
@echo "== $* $(1)"
@start=$$(date +%s); \
  $(call level_env,$*) $(2) > build/$*/logs/$(1).log 2>&1 \
  || { tail -40 build/$*/logs/$(1).log; exit 1; }; \
  echo "$$(( $$(date +%s) - start )) s" > build/$*/logs/$(1).time
endef

# Every layout stage reads the kit script and the tools' own settings.
layout_kit = flow/kit.tcl $(LAYOUT_SETTINGS)
kit_settings = $(TECH_LEF) $(SC_LEF) $(LIB_SLOW) $(LIB_FAST) $(LIB_TYPICAL) $(RC_TCL) $(RCX_RULES) $(FILL_CELLS) $(MAKE_TRACKS) $(DONT_USE) $(SYNTH_DONT_USE)
STAMPS := synth floorplan scan pdn spares gpl place cts grt route fill final gds timing final_timing clocks routed_image assembly_image ir views image checks \
  equivalence
CHECK_REPORTS = $(foreach check,layout flow func bist shift,build/%/reports/check_$(check).txt)
.PRECIOUS: $(addprefix build/%/stamps/,$(STAMPS)) $(CHECK_REPORTS) build/%/1_synth.v build/%/2_1_floorplan.odb build/%/2_2_scan.odb \
  build/%/2_3_pdn.odb build/%/2_4_spares.odb build/%/3_1_place_gp.odb build/%/3_2_place.odb build/%/4_1_cts.odb build/%/5_1_grt.odb build/%/5_2_route.odb \
  build/%/5_3_fill.odb build/%/6_final.odb build/%/6_final.def build/%/6_final.v build/%/6_final.spef \
  build/%/6_final.gds build/%/views/abstract.lef build/%/views/slow.lib build/%/views/typical.lib build/%/views/fast.lib
stamp = flow/stamp.py $@ --text '$(call level_env,$*) $(kit_settings)' $(filter-out FORCE,$^)
FORCE:

# SYNTHESIS
build/%/stamps/synth: $$($$*_RTL) $$(call level_sdcs,$$*) $$(call macro_libs,$$*,slow) \
    $(SYNTH_SCRIPTS) FORCE
	@$(stamp)
build/%/1_synth.v: build/%/stamps/synth
	$(call run_stage,1_synth,$(SYNTHESIZE))

# FLOORPLAN
build/%/stamps/floorplan: build/%/1_synth.v $(layout_kit) flow/$$*/floorplan.tcl $$(call macro_lefs,$$*) FORCE
	@$(stamp)
build/%/2_1_floorplan.odb: build/%/stamps/floorplan
	$(call run_stage,2_1_floorplan,$(LAYOUT) flow/$*/floorplan.tcl)

# SCAN REPLACEMENT
build/%/stamps/scan: build/%/2_1_floorplan.odb $(layout_kit) flow/scan_replace.tcl FORCE
	@$(stamp)
build/%/2_2_scan.odb: build/%/stamps/scan
	$(call run_stage,2_2_scan,$(LAYOUT) flow/scan_replace.tcl)

# POWER GRID
build/%/stamps/pdn: build/%/2_2_scan.odb $(layout_kit) flow/$$*/pdn.tcl FORCE
	@$(stamp)
build/%/2_3_pdn.odb: build/%/stamps/pdn
	$(call run_stage,2_3_pdn,$(LAYOUT) flow/$*/pdn.tcl)

# SPARE CELLS
# The top's spare groups stand fixed in its band before placement. The slice has none, and its placement
# starts from the power grid.
snoop_slice_PLACE_START = 2_3_pdn
snoop_filter_PLACE_START = 2_4_spares
build/%/stamps/spares: build/%/2_3_pdn.odb $(layout_kit) flow/$$*/spares.tcl FORCE
	@$(stamp)
build/%/2_4_spares.odb: build/%/stamps/spares
	$(call run_stage,2_4_spares,$(LAYOUT) flow/$*/spares.tcl)
	@grep -h "^SPARES" build/$*/logs/2_4_spares.log > build/$*/reports/spares.txt

# GLOBAL PLACEMENT, PORTS AND SCAN CHAINS
build/%/stamps/gpl: build/%/$$($$*_PLACE_START).odb $(layout_kit) flow/place_global.tcl flow/scan_stitch.tcl \
    flow/$$*/pins.tcl flow/released_pins.tcl $$(wildcard flow/$$*/pins_released.tsv) FORCE
	@$(stamp)
build/%/3_1_place_gp.odb: build/%/stamps/gpl
	$(call run_stage,3_1_place_gp,PLACE_START=$($*_PLACE_START) $(LAYOUT) flow/place_global.tcl)

# DETAILED PLACEMENT
build/%/stamps/place: build/%/3_1_place_gp.odb $(layout_kit) flow/place_detail.tcl FORCE
	@$(stamp)
build/%/3_2_place.odb: build/%/stamps/place
	$(call run_stage,3_2_place,$(LAYOUT) flow/place_detail.tcl)
	@grep -h "^CELLS" build/$*/logs/3_2_place.log > build/$*/reports/cells.txt

# CLOCK TREE
# From here on each stage times the slow and the fast corner together, and the fast views of the macros
# count among its inputs.
corner_libs = $(call macro_libs,$(1),slow) $(call macro_libs,$(1),fast)
build/%/stamps/cts: build/%/3_2_place.odb $(layout_kit) flow/cts.tcl $$(call level_sdcs,$$*) $$(call corner_libs,$$*) FORCE
	@$(stamp)
build/%/4_1_cts.odb: build/%/stamps/cts
	$(call run_stage,4_1_cts,TIMING_CORNERS="slow fast" $(LAYOUT) flow/cts.tcl)

# GLOBAL ROUTE, REPAIR AND ANTENNAS
build/%/stamps/grt: build/%/4_1_cts.odb $(layout_kit) flow/route_global.tcl $$(call level_sdcs,$$*) \
    $$(call corner_libs,$$*) FORCE
	@$(stamp)
build/%/5_1_grt.odb: build/%/stamps/grt
	$(call run_stage,5_1_grt,TIMING_CORNERS="slow fast" $(LAYOUT) flow/route_global.tcl)

# DETAILED ROUTE
build/%/stamps/route: build/%/5_1_grt.odb $(layout_kit) flow/route_detail.tcl $$(call corner_libs,$$*) FORCE
	@$(stamp)
build/%/5_2_route.odb: build/%/stamps/route
	$(call run_stage,5_2_route,TIMING_CORNERS="slow fast" $(LAYOUT) flow/route_detail.tcl)

# FILL
build/%/stamps/fill: build/%/5_2_route.odb $(layout_kit) flow/fill.tcl FORCE
	@$(stamp)
build/%/5_3_fill.odb: build/%/stamps/fill
	$(call run_stage,5_3_fill,TIMING_CORNERS="slow fast" $(LAYOUT) flow/fill.tcl)

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
build/%/stamps/final: build/%/5_3_fill.odb $(layout_kit) flow/final.tcl $$(call level_sdcs,$$*) $$(call corner_libs,$$*) \
    FORCE
	@$(stamp)
build/%/6_final.odb: build/%/stamps/final
	$(call run_stage,6_final,TIMING_CORNERS="slow fast" $(LAYOUT) flow/final.tcl)
build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb
	@test -f $@

# GDS
# KLayout merges the kit's cell layouts and each hardened block's GDS into the final DEF.
build/%/stamps/gds: build/%/6_final.def flow/gds.py $(KLAYOUT_TECH) $(KIT_GDS) $$(call macro_lefs,$$*) $$(call block_gds,$$*) \
    FORCE
	@$(stamp)
build/%/6_final.gds: build/%/stamps/gds
	$(call run_stage,gds,BLOCK_GDS="$(call block_gds,$*)" python3 flow/gds.py build/$*/6_final.def $@)

# TIMING BY MODE
# Each mode's constraints on the placed design at the slow corner, and on the routed one at both.
build/%/stamps/timing: build/%/3_2_place.odb $(layout_kit) flow/report_timing.tcl $$(call level_sdcs,$$*) FORCE
	@$(stamp)
build/%/reports/timing.txt: build/%/stamps/timing
	$(call run_stage,timing_func,TIMING_STAGE=3_2_place MODE=func $(LAYOUT) flow/report_timing.tcl)
	$(call run_stage,timing_bist,TIMING_STAGE=3_2_place MODE=bist $(LAYOUT) flow/report_timing.tcl)
	$(call run_stage,timing_shift,TIMING_STAGE=3_2_place MODE=shift $(LAYOUT) flow/report_timing.tcl)
	@grep -h "^TIMING" build/$*/logs/timing_*.log > $@

build/%/stamps/final_timing: build/%/6_final.odb build/%/6_final.spef $(layout_kit) flow/report_timing.tcl \
    $$(call level_sdcs,$$*) $$(call corner_libs,$$*) FORCE
	@$(stamp)
build/%/reports/final_timing.txt: build/%/stamps/final_timing
	$(call run_stage,final_timing_func,TIMING_STAGE=6_final TIMING_CORNERS="slow fast" MODE=func \
	  $(LAYOUT) flow/report_timing.tcl)
	$(call run_stage,final_timing_bist,TIMING_STAGE=6_final TIMING_CORNERS="slow fast" MODE=bist \
	  $(LAYOUT) flow/report_timing.tcl)
	$(call run_stage,final_timing_shift,TIMING_STAGE=6_final TIMING_CORNERS="slow fast" MODE=shift \
	  $(LAYOUT) flow/report_timing.tcl)
	@grep -h "^TIMING" build/$*/logs/final_timing_*.log > $@

# SUPPLY DROP
# An estimate of the flow's own at the typical corner; the slice is fed along its pins and the top at the
# bumps that its sign-off configuration lists.
snoop_slice_IR_SOURCES =
snoop_filter_IR_SOURCES = signoff/snoop_filter_bumps.toml
build/%/stamps/ir: build/%/6_final.odb build/%/6_final.spef $(layout_kit) flow/ir_drop.tcl signoff/%.limits.toml \
    $$($$*_IR_SOURCES) $$(call level_sdcs,$$*) FORCE
	@$(stamp)
build/%/reports/ir.txt: build/%/stamps/ir
	$(call run_stage,ir_drop,VIEW_CORNER=typical IR_SOURCES=$($*_IR_SOURCES) $(LAYOUT) flow/ir_drop.tcl)
	@grep -h "^IR" build/$*/logs/ir_drop.log > $@

# FLAT TIMING
# The top with each slice copy's own routed netlist and parasitics, in every mode at both corners. The
# kit's macros of both levels are read; the slice's own views are not.
FLAT_MACROS = $(sort $(foreach level,$(LEVELS),$($(level)_MACROS)))
flat_env = FLAT_TOP=snoop_filter FLAT_BLOCK=snoop_slice \
  FLAT_MACRO_LIB="$(foreach macro,$(FLAT_MACROS),$(KIT_LIB)/$(macro).lib)"
build/flat/stamp: $(foreach level,$(LEVELS),build/$(level)/6_final.v build/$(level)/6_final.spef) \
    flow/flat_timing.tcl flow/flat_reference.tcl $(call level_sdcs,snoop_filter) FORCE
	@flow/stamp.py $@ --text '$(flat_env) $(kit_settings)' $(filter-out FORCE,$^)
build/flat/timing.txt: build/flat/stamp
	@mkdir -p build/flat/logs
	@for mode in $(snoop_filter_MODES); do \
	  echo "== flat $$mode"; \
	  $(flat_env) MODE=$$mode $(LAYOUT) flow/flat_timing.tcl > build/flat/logs/$$mode.log 2>&1 \
	    || { tail -20 build/flat/logs/$$mode.log; exit 1; }; \
	done
	@grep -h "^FLAT" $(foreach mode,$(snoop_filter_MODES),build/flat/logs/$(mode).log) > $@
flat: build/flat/timing.txt
.PHONY: flat

# ABSTRACT
# The routed block's LEF and one timing view a corner, each corner in a session of its own, since with
# several corners loaded the fast view would take the slow clock-to-output.
build/%/stamps/views: build/%/6_final.odb build/%/6_final.spef $(layout_kit) flow/views.tcl $$(call level_sdcs,$$*) FORCE
	@$(stamp)
build/%/views/abstract.lef: build/%/stamps/views
	@mkdir -p build/$*/views
	$(call run_stage,views_slow,VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	$(call run_stage,views_typical,VIEW_CORNER=typical $(LAYOUT) flow/views.tcl)
	$(call run_stage,views_fast,VIEW_CORNER=fast $(LAYOUT) flow/views.tcl)
build/%/views/slow.lib build/%/views/typical.lib build/%/views/fast.lib: build/%/views/abstract.lef
	@test -f $@

# PICTURES
# Insertion delay and spread of free and gated registers, and the worst paths' skew, on the routed level.
# Shift holds the gates open by their test enable, and a register left without a clock there stops it.
build/%/stamps/clocks: build/%/6_final.odb build/%/6_final.spef $(layout_kit) flow/clock_report.tcl \
    $$(call level_sdcs,$$*) FORCE
	@$(stamp)
build/%/reports/clocks.txt: build/%/stamps/clocks
	$(call run_stage,clocks_func,TIMING_CORNERS="slow fast" MODE=func $(LAYOUT) flow/clock_report.tcl)
	$(call run_stage,clocks_shift,TIMING_CORNERS="slow fast" MODE=shift $(LAYOUT) flow/clock_report.tcl)
	@grep -h "^CLOCKS" build/$*/logs/clocks_func.log build/$*/logs/clocks_shift.log > $@

# The placement at a tenth of a micron a pixel, and the routed level small enough for the README.
build/%/stamps/image: build/%/3_2_place.odb flow/image.tcl FORCE
	@$(stamp)
build/%/placed.png: build/%/stamps/image
	$(call run_stage,image,IMAGE_DEF=build/$*/3_2_place.def IMAGE_PNG=$(CURDIR)/$@ IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl)

build/%/stamps/routed_image: build/%/6_final.def flow/image.tcl FORCE
	@$(stamp)
build/%/routed.png: build/%/stamps/routed_image
	$(call run_stage,routed_image,IMAGE_DEF=build/$*/6_final.def IMAGE_PNG=$(CURDIR)/$@ \
	  IMAGE_RESOLUTION=$($*_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl)

# The merged GDS of a level, slices and cells drawn, on the signal metals.
KLAYOUT_LAYERS := $(KIT_DIR)/KLayout/asap7.lyp
build/%/stamps/assembly_image: build/%/6_final.gds flow/gds_image.py FORCE
	@$(stamp)
build/%/assembly.png: build/%/stamps/assembly_image
	$(call run_stage,assembly_image,python3 flow/gds_image.py build/$*/6_final.gds $(KLAYOUT_LAYERS) $(CURDIR)/$@ 900)

# CHECKS AT GLOBAL PLACEMENT
# Macros out of place, open supply pins and scan chains out of bounds; then, for the flow's constraints
# and each mode's, names that match nothing and unconstrained endpoints. Each check has a report of its
# own, so make -k shows every fault at once.
build/%/stamps/checks: build/%/3_1_place_gp.odb $(layout_kit) flow/check_layout.tcl flow/check_constraints.tcl \
    $$($$*_SDC) $$(call mode_sdcs,$$*) FORCE
	@$(stamp)
build/%/reports/check_layout.txt: build/%/stamps/checks
	$(call run_stage,check_layout,CHECK_STAGE=3_1_place_gp $(LAYOUT) flow/check_layout.tcl)
	@grep -h "^CHECK" build/$*/logs/check_layout.log > $@
build/%/reports/check_flow.txt: build/%/stamps/checks
	$(call run_stage,check_flow,CHECK_STAGE=3_1_place_gp CHECK_SDC=$($*_SDC) $(LAYOUT) flow/check_constraints.tcl)
	@grep -h "^CHECK" build/$*/logs/check_flow.log > $@
build/%/reports/check_func.txt: build/%/stamps/checks
	$(call run_stage,check_func,CHECK_STAGE=3_1_place_gp CHECK_SDC=constraints/$*/func.sdc \
	  $(LAYOUT) flow/check_constraints.tcl)
	@grep -h "^CHECK" build/$*/logs/check_func.log > $@
build/%/reports/check_bist.txt: build/%/stamps/checks
	$(call run_stage,check_bist,CHECK_STAGE=3_1_place_gp CHECK_SDC=constraints/$*/bist.sdc \
	  $(LAYOUT) flow/check_constraints.tcl)
	@grep -h "^CHECK" build/$*/logs/check_bist.log > $@
build/%/reports/check_shift.txt: build/%/stamps/checks
	$(call run_stage,check_shift,CHECK_STAGE=3_1_place_gp CHECK_SDC=constraints/$*/shift.sdc \
	  $(LAYOUT) flow/check_constraints.tcl)
	@grep -h "^CHECK" build/$*/logs/check_shift.log > $@
CHECKS := layout flow func bist shift
build/%/reports/checks.txt: $$(foreach check,$$(CHECKS),build/%/reports/check_$$(check).txt)
	@cat $^ > $@

# EQUIVALENCE
build/%/stamps/equivalence: build/%/3_1_place_gp.odb build/%/1_synth.v $$($$*_RTL) $(EQUIVALENCE_SCRIPTS) FORCE
	@$(stamp)
build/%/reports/equivalence.txt: build/%/stamps/equivalence
	$(call run_stage,equivalence,NETLIST=build/$*/3_1_place_gp.v $(EQUIVALENCE))
	@grep -h "^EQUIVALENCE" build/$*/logs/equivalence.log > $@

# TARGETS
$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/2_1_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan: build/$(level)/2_2_scan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn: build/$(level)/2_3_pdn.odb))
snoop_filter-spares: build/snoop_filter/2_4_spares.odb
.PHONY: snoop_filter-spares
$(foreach level,$(LEVELS),$(eval $(level)-gpl: build/$(level)/3_1_place_gp.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/3_2_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: build/$(level)/4_1_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grt: build/$(level)/5_1_grt.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: build/$(level)/5_2_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-fill: build/$(level)/5_3_fill.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: build/$(level)/6_final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: build/$(level)/6_final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-timing: build/$(level)/reports/timing.txt))
$(foreach level,$(LEVELS),$(eval $(level)-final_timing: build/$(level)/reports/final_timing.txt))
$(foreach level,$(LEVELS),$(eval $(level)-clocks: build/$(level)/reports/clocks.txt))
$(foreach level,$(LEVELS),$(eval $(level)-views: build/$(level)/views/abstract.lef))
$(foreach level,$(LEVELS),$(eval $(level)-image: build/$(level)/placed.png))
$(foreach level,$(LEVELS),$(eval $(level)-routed_image: build/$(level)/routed.png))
$(foreach level,$(LEVELS),$(eval $(level)-assembly_image: build/$(level)/assembly.png))
$(foreach level,$(LEVELS),$(eval $(level)-ir: build/$(level)/reports/ir.txt))
$(foreach level,$(LEVELS),$(eval $(level)-checks: build/$(level)/reports/checks.txt))
$(foreach level,$(LEVELS),$(eval $(level)-equivalence: build/$(level)/reports/equivalence.txt))
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) checks equivalence clocks))

# Both levels to GDS with their timing by mode, clock report, pictures and supply drop, the slice's views, and the
# flat timing of the assembly.
flow: $(foreach level,$(LEVELS),$(addprefix $(level)-,timing image gds final_timing clocks routed_image ir)) \
  snoop_slice-views snoop_filter-assembly_image flat

# The slice from synthesis through global placement, its checks, and the proof of its netlist.
ci-flow: snoop_slice-checks snoop_slice-equivalence
