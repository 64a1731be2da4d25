# HAND-OFF
# The top as one hardened block, its four slices inside, in build/handoff. Every view is read back by
# the tool that will use it, and a view that fails its read-back fails the target. The same rules make
# an ECO's views when HANDOFF, HANDOFF_RESULTS and HANDOFF_REVISION name its folders (eco-NAME-handoff).
.PHONY: handoff handoff-views handoff-test handoff-pins-test

HANDOFF := build/handoff
HANDOFF_RESULTS := build/snoop_filter
HANDOFF_REVISION :=
# Only for an ECO: the released abstract whose pins the ECO's must keep
HANDOFF_PINS_REFERENCE :=
HANDOFF_RUN ?= unrecorded
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := $(snoop_filter_MODES)
HANDOFF_OBSTRUCTIONS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYERS := M8 M9
HANDOFF_COMMIT := $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/snoop_filter_$(corner).lib)
HANDOFF_SPEFS := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/snoop_filter_$(mode).sdc)
HANDOFF_NETLISTS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level).v)
HANDOFF_FILES := $(HANDOFF)/snoop_filter.gds $(HANDOFF)/snoop_filter.lef $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_CHECKS := $(HANDOFF)/reports/views.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/reports/sdc_$(mode).txt) \
  $(if $(HANDOFF_PINS_REFERENCE),$(HANDOFF)/reports/lef_pins.txt)

# Where each level's routed results are read
handoff_results = $(if $(filter snoop_filter,$(1)),$(HANDOFF_RESULTS),build/$(1))
handoff_eco_env = $(if $(filter-out build/snoop_filter,$(HANDOFF_RESULTS)),RESULTS=$(HANDOFF_RESULTS) \
  REPORTS=$(HANDOFF_RESULTS)/reports)

top_env = $(call level_env,snoop_filter)$(if $(handoff_eco_env), $(handoff_eco_env))
handoff_stamp = flow/stamp.py $@ --text '$(foreach level,$(LEVELS),$(call level_env,$(level))) $(kit_settings)$(if \
  $(handoff_eco_env), $(handoff_eco_env))' $(filter-out FORCE,$^)
top_routed = $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef
top_libs = $(foreach corner,$(HANDOFF_CORNERS),$(call macro_libs,snoop_filter,$(corner)))

# One step as a shell command, with its log in build/handoff/logs; the log's tail shows on a failure.
handoff_step = mkdir -p $(HANDOFF)/logs $(HANDOFF)/work $(HANDOFF)/reports; echo "== handoff $(1)"; \
  $(2) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1).log; exit 1; }

# LAYOUT
# The flow's GDS already holds the slices' layouts; the copy is checked for them.
$(HANDOFF)/stamps/gds: $(HANDOFF_RESULTS)/6_final.gds scripts/handoff_gds.py FORCE
	@$(handoff_stamp)
$(HANDOFF)/snoop_filter.gds: $(HANDOFF)/stamps/gds
	@$(call handoff_step,gds,python3 scripts/handoff_gds.py $(HANDOFF_RESULTS)/6_final.gds $@ --top snoop_filter \
	  --block snoop_slice --copies 4)

# ABSTRACT
$(HANDOFF)/stamps/lef: $(HANDOFF_RESULTS)/6_final.odb $(layout_kit) flow/handoff_lef.tcl scripts/mend_lef.py FORCE
	@$(handoff_stamp)
$(HANDOFF)/snoop_filter.lef: $(HANDOFF)/stamps/lef
	@$(call handoff_step,lef,$(top_env) LEF_OUT=$(HANDOFF)/work/abstract.lef STRAPS_OUT=$(HANDOFF)/work/straps.txt \
	  SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS)" $(LAYOUT) flow/handoff_lef.tcl)
	@$(call handoff_step,lef_mend,python3 scripts/mend_lef.py $(HANDOFF)/work/abstract.lef $(HANDOFF)/work/straps.txt $@ \
	  --obstructions $(HANDOFF_OBSTRUCTIONS) --supply-layers $(HANDOFF_SUPPLY_LAYERS))

# NETLISTS
$(HANDOFF)/stamps/netlists: $(foreach level,$(LEVELS),$(call handoff_results,$(level))/6_final.v) FORCE
	@$(handoff_stamp)
$(HANDOFF_NETLISTS): $(HANDOFF)/stamps/netlists
	@echo "== handoff $(notdir $@)"
	@cp $(call handoff_results,$(basename $(notdir $@)))/6_final.v $@

# PARASITICS
# The kit has one set of extraction rules, so every corner's file comes from the same rules. Each is
# still extracted in a session of its own with its corner's libraries, and the manifest compares them.
$(HANDOFF)/stamps/spef: $(foreach level,$(LEVELS),$(call handoff_results,$(level))/6_final.odb) $(layout_kit) \
    flow/handoff_spef.tcl FORCE
	@$(handoff_stamp)
$(HANDOFF_SPEFS) &: $(HANDOFF)/stamps/spef
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_step,spef_snoop_slice_$$corner,$(call level_env,snoop_slice) VIEW_CORNER=$$corner \
	    SPEF_OUT=$(HANDOFF)/snoop_slice_$$corner.spef $(LAYOUT) flow/handoff_spef.tcl); \
	  $(call handoff_step,spef_snoop_filter_$$corner,$(top_env) VIEW_CORNER=$$corner \
	    SPEF_OUT=$(HANDOFF)/snoop_filter_$$corner.spef $(LAYOUT) flow/handoff_spef.tcl); \
	done

# CONSTRAINTS
# One file a mode, followed by the slices' macro derates, since the hand-off's netlists hold the slices'
# SRAMs; and one from the flow's constraints without the driving cells for the timing models, since the
# top that takes the block drives its pins itself.
$(HANDOFF)/stamps/sdc: $(top_routed) $(layout_kit) flow/handoff_sdc.tcl $(call level_sdcs,snoop_filter) \
    $(call corner_libs,snoop_filter) FORCE
	@$(handoff_stamp)
$(HANDOFF_SDCS) $(HANDOFF)/work/model.sdc &: $(HANDOFF)/stamps/sdc
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_step,sdc_$$mode,$(top_env) TIMING_CORNERS="slow fast" \
	    SDC_SOURCE=constraints/snoop_filter/$$mode.sdc SDC_EXTRA=constraints/snoop_filter/slice_macros.sdc \
	    SDC_OUT=$(HANDOFF)/snoop_filter_$$mode.sdc \
	    $(LAYOUT) flow/handoff_sdc.tcl); \
	done
	@$(call handoff_step,sdc_model,$(top_env) TIMING_CORNERS="slow fast" SDC_SOURCE=$(snoop_filter_SDC) \
	  SDC_OUT=$(HANDOFF)/work/model.sdc SDC_DROP=set_driving_cell $(LAYOUT) flow/handoff_sdc.tcl)

# TIMING MODELS
# Each corner in a session of its own, since with several loaded the fast model would take the slow
# clock-to-output.
$(HANDOFF)/stamps/lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF)/work/model.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/snoop_filter_$(corner).spef) $(layout_kit) flow/handoff_model.tcl \
    $(top_libs) FORCE
	@$(handoff_stamp)
$(HANDOFF_LIBS) &: $(HANDOFF)/stamps/lib
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_step,lib_$$corner,$(top_env) VIEW_CORNER=$$corner MODEL_SDC=$(HANDOFF)/work/model.sdc \
	    SPEF_FILE=$(HANDOFF)/snoop_filter_$$corner.spef LIB_OUT=$(HANDOFF)/snoop_filter_$$corner.lib \
	    $(LAYOUT) flow/handoff_model.tcl); \
	done

# READ-BACK
# The abstract and the models in the layout tool against the netlist's ports, and each mode's
# constraints in the timer on the routed netlists with their parasitics.
readback_views = $(top_env) CHECK_LEF=$(1) CHECK_LIBS="$(2)" CHECK_NETLIST=$(HANDOFF)/snoop_filter.v \
  CHECK_EDGES="left bottom" CHECK_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS)" CHECK_OBSTRUCTIONS="$(HANDOFF_OBSTRUCTIONS)" \
  $(LAYOUT) flow/handoff_check_views.tcl
readback_sdc = $(flat_env) CHECK_SDC=$(1) CHECK_DIR=$(HANDOFF) CORNERS="slow fast" $(LAYOUT) flow/handoff_check_sdc.tcl

$(HANDOFF)/stamps/check_views: $(HANDOFF)/snoop_filter.lef $(HANDOFF_LIBS) $(HANDOFF)/snoop_filter.v \
    $(call macro_lefs,snoop_filter) flow/handoff_check_views.tcl FORCE
	@$(handoff_stamp)
$(HANDOFF)/reports/views.txt: $(HANDOFF)/stamps/check_views
	@$(call handoff_step,check_views,$(call readback_views,$(HANDOFF)/snoop_filter.lef,$(HANDOFF_LIBS)))
	@grep -h "^LEF\|^LIBERTY\|^CHECK" $(HANDOFF)/logs/check_views.log > $@

$(HANDOFF)/stamps/check_sdc_%: $(HANDOFF)/snoop_filter_%.sdc $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) flow/handoff_check_sdc.tcl \
    FORCE
	@flow/stamp.py $@ --text '$(flat_env) $(kit_settings)' $(filter-out FORCE,$^)
$(HANDOFF)/reports/sdc_%.txt: $(HANDOFF)/stamps/check_sdc_%
	@$(call handoff_step,check_sdc_$*,$(call readback_sdc,$(HANDOFF)/snoop_filter_$*.sdc))
	@grep -h "^SDC\|^CHECK" $(HANDOFF)/logs/check_sdc_$*.log > $@

.PRECIOUS: $(HANDOFF)/stamps/check_sdc_%

# MANIFEST
# Written last, once every read-back has passed; the commit and the run come in through the stamp.
$(HANDOFF)/stamps/manifest: $(HANDOFF_FILES) $(HANDOFF_CHECKS) scripts/handoff_manifest.py FORCE
	@flow/stamp.py $@ --text '$(HANDOFF_COMMIT) $(HANDOFF_RUN)' $(filter-out FORCE,$^)
$(HANDOFF)/MANIFEST: $(HANDOFF)/stamps/manifest
	@echo "== handoff manifest"
	@python3 scripts/handoff_manifest.py --commit $(HANDOFF_COMMIT) --run '$(HANDOFF_RUN)' \
	  $(if $(HANDOFF_REVISION),--revision $(HANDOFF_REVISION)) --corners $(HANDOFF_CORNERS) --checks $(HANDOFF_CHECKS) \
	  --out $@ $(HANDOFF_FILES)

handoff-views: $(HANDOFF)/MANIFEST

# The released top's views, then each ECO's.
handoff: $(HANDOFF)/MANIFEST
	@status=0; \
	for name in $(ECOS); do $(MAKE) eco-$$name-handoff || status=1; done; \
	exit $$status

# ECO VIEWS
# The ECO'd top's views in build/handoff_NAME, read back as the released ones are. Its abstract must
# also keep the released abstract's pins, since the chip around the block is not routed again.
eco-%-handoff: $(HANDOFF)/snoop_filter.lef
	@$(MAKE) handoff-views HANDOFF=build/handoff_$* HANDOFF_RESULTS=build/$(ECO_TOP)_$* HANDOFF_REVISION=$* \
	  HANDOFF_PINS_REFERENCE=$(HANDOFF)/snoop_filter.lef

$(HANDOFF)/stamps/lef_pins: $(HANDOFF)/snoop_filter.lef $(HANDOFF_PINS_REFERENCE) scripts/compare_lef_pins.py FORCE
	@$(handoff_stamp)
$(HANDOFF)/reports/lef_pins.txt: $(HANDOFF)/stamps/lef_pins
	@$(call handoff_step,lef_pins,python3 scripts/compare_lef_pins.py $(HANDOFF_PINS_REFERENCE) \
	  $(HANDOFF)/snoop_filter.lef)
	@grep -h "^LEF\|^CHECK" $(HANDOFF)/logs/lef_pins.log > $@

# BROKEN VIEWS
# Each read-back on a copy broken on purpose must fail.
handoff-test: $(HANDOFF_FILES)
	@echo "== handoff test"
	@python3 scripts/handoff_test.py --out $(HANDOFF)/test --lef $(HANDOFF)/snoop_filter.lef --libs $(HANDOFF_LIBS) \
	  --sdcs $(HANDOFF_SDCS) --check-views '$(call readback_views,{lef},{libs})' --check-sdc '$(call readback_sdc,{sdc})'

# The pin comparison on broken copies of the released abstract, each of which must fail.
handoff-pins-test: $(HANDOFF)/snoop_filter.lef
	@echo "== handoff pins test"
	@python3 scripts/test_compare_lef_pins.py --lef $< --out $(HANDOFF)/test/pins
