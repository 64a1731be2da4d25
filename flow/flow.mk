# LAYOUT FLOW
# Outputs go to build/LEVEL; build/LEVEL/stamps holds the digest of what each stage reads.

.SECONDEXPANSION:
.PHONY: FORCE flow ci-flow

LEVELS := snoop_slice snoop_filter
STAGES := synth floorplan scan pdn gpl place timing views image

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
export RC_TCL := $(KIT_DIR)/setRC.tcl
export MAKE_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export SIGNOFF_SDC_DIR := /opt/signoff

# Small cells crowd the pins, and the kit's flow bars them too. Flops without a scan twin and clock gates
# are left to the RTL; synthesis also keeps off scan flops and latches, which the scan step places itself.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*
export SYNTH_DONT_USE := $(DONT_USE) SDF* DLL* DHL*

# RTL
# Each level reads the files of its design description, in their order. RTL_ROOT may name an exported
# commit to run in place of the working tree.
RTL_ROOT ?= .
design_files = $(addprefix $(RTL_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_ROOT)/$(1)))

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

snoop_filter_RTL = $(call design_files,design.json)
snoop_filter_SDC = constraints/snoop_filter.sdc
snoop_filter_MODES = func bist shift
snoop_filter_CLOCKS = clk pclk
snoop_filter_MACROS = fakeregfile_128x64 fakeregfile_64x64
snoop_filter_BLOCKS = snoop_slice
snoop_filter_RESETS = rst_n presetn
snoop_filter_LAYERS = M2-M7
snoop_filter_CLOCK_LAYERS = M4-M7

macro_lefs = $(foreach macro,$($(1)_MACROS),$(KIT_DIR)/lef/$(macro).lef) \
  $(foreach block,$($(1)_BLOCKS),build/$(block)/views/abstract.lef)
macro_libs = $(foreach macro,$($(1)_MACROS),$(KIT_LIB)/$(macro).lib) \
  $(foreach block,$($(1)_BLOCKS),build/$(block)/views/$(2).lib)
mode_sdcs = $(foreach mode,$($(1)_MODES),constraints/$(1)/$(mode).sdc)

level_env = DESIGN=$(1) RESULTS=build/$(1) REPORTS=build/$(1)/reports \
  RTL_FILES="$($(1)_RTL)" SDC_FILE=$($(1)_SDC) CLOCKS="$($(1)_CLOCKS)" HARD_BLOCKS="$($(1)_BLOCKS)" \
  RESET_PORTS="$($(1)_RESETS)" \
  MACRO_LEF="$(call macro_lefs,$(1))" MACRO_LIB_SLOW="$(call macro_libs,$(1),slow)" \
  MACRO_LIB_FAST="$(call macro_libs,$(1),fast)" \
  SIGNAL_LAYERS=$($(1)_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS)

# Runs one stage with its log and run time in build/LEVEL/logs; the log's tail shows on a failure.
define run_stage
@mkdir -p build/$*/logs build/$*/reports
@echo "== $* $(1)"
@start=$$(date +%s); \
  $(call level_env,$*) $(2) > build/$*/logs/$(1).log 2>&1 \
  || { tail -40 build/$*/logs/$(1).log; exit 1; }; \
  echo "$$(( $$(date +%s) - start )) s" > build/$*/logs/$(1).time
endef

kit_settings = $(TECH_LEF) $(SC_LEF) $(LIB_SLOW) $(LIB_FAST) $(RC_TCL) $(MAKE_TRACKS) $(DONT_USE) $(SYNTH_DONT_USE)
STAMPS := synth floorplan scan pdn gpl place timing views image checks equivalence
CHECK_REPORTS = $(foreach check,layout flow func bist shift,build/%/reports/check_$(check).txt)
.PRECIOUS: $(addprefix build/%/stamps/,$(STAMPS)) $(CHECK_REPORTS) build/%/1_synth.v build/%/2_1_floorplan.odb build/%/2_2_scan.odb \
  build/%/2_3_pdn.odb build/%/3_1_place_gp.odb build/%/3_2_place.odb build/%/views/abstract.lef
stamp = flow/stamp.py $@ --text '$(call level_env,$*) $(kit_settings)' $(filter-out FORCE,$^)
FORCE:

# SYNTHESIS
build/%/stamps/synth: $$($$*_RTL) $$($$*_SDC) $$(call mode_sdcs,$$*) $$(call macro_libs,$$*,slow) \
    $(SYNTH_SCRIPTS) FORCE
	@$(stamp)
build/%/1_synth.v: build/%/stamps/synth
	$(call run_stage,1_synth,$(SYNTHESIZE))

# FLOORPLAN
build/%/stamps/floorplan: build/%/1_synth.v flow/kit.tcl flow/$$*/floorplan.tcl $$(call macro_lefs,$$*) FORCE
	@$(stamp)
build/%/2_1_floorplan.odb: build/%/stamps/floorplan
	$(call run_stage,2_1_floorplan,$(LAYOUT) flow/$*/floorplan.tcl)

# SCAN REPLACEMENT
build/%/stamps/scan: build/%/2_1_floorplan.odb flow/kit.tcl flow/scan_replace.tcl FORCE
	@$(stamp)
build/%/2_2_scan.odb: build/%/stamps/scan
	$(call run_stage,2_2_scan,$(LAYOUT) flow/scan_replace.tcl)

# POWER GRID
build/%/stamps/pdn: build/%/2_2_scan.odb flow/kit.tcl flow/$$*/pdn.tcl FORCE
	@$(stamp)
build/%/2_3_pdn.odb: build/%/stamps/pdn
	$(call run_stage,2_3_pdn,$(LAYOUT) flow/$*/pdn.tcl)

# GLOBAL PLACEMENT, PORTS AND SCAN CHAINS
build/%/stamps/gpl: build/%/2_3_pdn.odb flow/kit.tcl flow/place_global.tcl flow/scan_stitch.tcl \
    flow/$$*/pins.tcl FORCE
	@$(stamp)
build/%/3_1_place_gp.odb: build/%/stamps/gpl
	$(call run_stage,3_1_place_gp,$(LAYOUT) flow/place_global.tcl)

# DETAILED PLACEMENT
build/%/stamps/place: build/%/3_1_place_gp.odb flow/kit.tcl flow/place_detail.tcl FORCE
	@$(stamp)
build/%/3_2_place.odb: build/%/stamps/place
	$(call run_stage,3_2_place,$(LAYOUT) flow/place_detail.tcl)
	@grep -h "^CELLS" build/$*/logs/3_2_place.log > build/$*/reports/cells.txt

# TIMING BY MODE
build/%/stamps/timing: build/%/3_2_place.odb flow/kit.tcl flow/report_timing.tcl $$(call mode_sdcs,$$*) FORCE
	@$(stamp)
build/%/reports/timing.txt: build/%/stamps/timing
	$(call run_stage,timing_func,MODE=func $(LAYOUT) flow/report_timing.tcl)
	$(call run_stage,timing_bist,MODE=bist $(LAYOUT) flow/report_timing.tcl)
	$(call run_stage,timing_shift,MODE=shift $(LAYOUT) flow/report_timing.tcl)
	@grep -h "^TIMING" build/$*/logs/timing_*.log > $@

# ABSTRACT
# Each corner's timing view is written in a session of its own, since with both corners loaded the fast
# view would take the slow clock-to-output.
build/%/stamps/views: build/%/3_2_place.odb flow/kit.tcl flow/views.tcl FORCE
	@$(stamp)
build/%/views/abstract.lef: build/%/stamps/views
	@mkdir -p build/$*/views
	$(call run_stage,views_slow,VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	$(call run_stage,views_fast,VIEW_CORNER=fast $(LAYOUT) flow/views.tcl)
build/%/views/slow.lib build/%/views/fast.lib: build/%/views/abstract.lef
	@test -f $@

# PICTURE
build/%/stamps/image: build/%/3_2_place.odb flow/image.tcl FORCE
	@$(stamp)
build/%/placed.png: build/%/stamps/image
	$(call run_stage,image,IMAGE_DEF=build/$*/3_2_place.def IMAGE_PNG=$(CURDIR)/$@ IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl)

# CHECKS AT GLOBAL PLACEMENT
# Macros out of place, open supply pins and scan chains out of bounds; then, for the flow's constraints
# and each mode's, names that match nothing and unconstrained endpoints. Each check has a report of its
# own, so make -k shows every fault at once.
build/%/stamps/checks: build/%/3_1_place_gp.odb flow/kit.tcl flow/check_layout.tcl flow/check_constraints.tcl \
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
$(foreach level,$(LEVELS),$(eval $(level)-gpl: build/$(level)/3_1_place_gp.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/3_2_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-timing: build/$(level)/reports/timing.txt))
$(foreach level,$(LEVELS),$(eval $(level)-views: build/$(level)/views/abstract.lef))
$(foreach level,$(LEVELS),$(eval $(level)-image: build/$(level)/placed.png))
$(foreach level,$(LEVELS),$(eval $(level)-checks: build/$(level)/reports/checks.txt))
$(foreach level,$(LEVELS),$(eval $(level)-equivalence: build/$(level)/reports/equivalence.txt))
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) checks equivalence))

flow: snoop_slice-timing snoop_slice-image snoop_filter-timing snoop_filter-image

# The slice from synthesis through global placement, its checks, and the proof of its netlist.
ci-flow: snoop_slice-checks snoop_slice-equivalence
