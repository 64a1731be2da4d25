# FUNCTIONAL ECO
# A change after hand-off: its RTL and bench patches in eco/NAME are applied to a copy under
# build/snoop_filter_NAME/src, that copy is synthesized, and the ECO stage edits the released top's
# routed database into build/snoop_filter_NAME. The released RTL, constraints and stages stay as
# they are. ECOS names the changes to build, and NAME_SCAN_CHAIN_OF the register whose top chain takes a
# change's new registers.
.PHONY: eco

ECOS ?=
ECO_TOP := snoop_filter

eco_dir = build/$(ECO_TOP)_$(1)
eco_patches = $(sort $(wildcard eco/$(1)/*.patch))
eco_design = $(call eco_dir,$(1))/src/design.json
eco_rtl = $(addprefix $(call eco_dir,$(1))/src/,$(filter rtl/%,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)))

# PATCHED COPY
.PRECIOUS: build/$(ECO_TOP)_%/stamps/src build/$(ECO_TOP)_%/stamps/synth build/$(ECO_TOP)_%/src/design.json \
  build/$(ECO_TOP)_%/1_synth.v
build/$(ECO_TOP)_%/stamps/src: $$(call eco_patches,$$*) scripts/eco_source.py rtl tb design.json FORCE
	@flow/stamp.py $@ $(filter-out FORCE,$^)
build/$(ECO_TOP)_%/src/design.json: build/$(ECO_TOP)_%/stamps/src
	@echo "== $(ECO_TOP)_$* patched copy"
	@python3 scripts/eco_source.py --out build/$(ECO_TOP)_$*/src $(call eco_patches,$*)

# SYNTHESIS OF THE PATCHED RTL
# The released top's synthesis, settings and constraints, on the patched files.
eco_env = $(call level_env,$(ECO_TOP)) RESULTS=$(call eco_dir,$(1)) REPORTS=$(call eco_dir,$(1))/reports \
  RTL_FILES="$(call eco_rtl,$(1))"
build/$(ECO_TOP)_%/stamps/synth: build/$(ECO_TOP)_%/src/design.json $$(call level_sdcs,$(ECO_TOP)) \
    $$(call macro_libs,$(ECO_TOP),slow) $(SYNTH_SCRIPTS) FORCE
	@flow/stamp.py $@ --text '$(call eco_env,$*) $(kit_settings)' $(filter-out FORCE,$^) $(call eco_rtl,$*)
build/$(ECO_TOP)_%/1_synth.v: build/$(ECO_TOP)_%/stamps/synth
	@mkdir -p $(call eco_dir,$*)/logs $(call eco_dir,$*)/reports
	@echo "== $(ECO_TOP)_$* 1_synth"
	@$(call eco_env,$*) $(SYNTHESIZE) > $(call eco_dir,$*)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(call eco_dir,$*)/logs/1_synth.log; exit 1; }

$(foreach name,$(ECOS),$(eval eco-$(name)-synth: $(call eco_dir,$(name))/1_synth.v))

# NETLIST CHANGE
# The patched synthesis against the released routed netlist: the registers and macro pins whose input
# function changed, the new registers, and the gates of the patched netlist behind them back to nets
# that the released netlist already has.
eco_liberty = $(LIB_SLOW) $(call macro_libs,$(ECO_TOP),slow)
build/$(ECO_TOP)_%/stamps/change: build/$(ECO_TOP)_%/1_synth.v build/$(ECO_TOP)/6_final.v scripts/eco_netlist.py FORCE
	@flow/stamp.py $@ --text '$(eco_liberty)' $(filter-out FORCE,$^)
build/$(ECO_TOP)_%/eco_change.tcl: build/$(ECO_TOP)_%/stamps/change
	@echo "== $(ECO_TOP)_$* netlist change"
	@mkdir -p $(call eco_dir,$*)/reports
	@python3 scripts/eco_netlist.py --released build/$(ECO_TOP)/6_final.v --patched $(call eco_dir,$*)/1_synth.v \
	  --liberty $(eco_liberty) --prefix eco_$* --work $(call eco_dir,$*) --out $@ \
	  > $(call eco_dir,$*)/reports/eco_change.txt || { tail -20 $(call eco_dir,$*)/reports/eco_change.txt; exit 1; }
	@grep -v "^ECO reconnect\|^ECO register" $(call eco_dir,$*)/reports/eco_change.txt

# ECO STAGE
# From the released top's routed database to the ECO'd top's database, DEF, netlist and parasitics.
# New registers join the scan chain that holds the register that NAME_SCAN_CHAIN_OF names.
build/$(ECO_TOP)_%/stamps/eco: build/$(ECO_TOP)_%/eco_change.tcl build/$(ECO_TOP)/6_final.odb $(layout_kit) flow/eco.tcl \
    $$(call level_sdcs,$(ECO_TOP)) $$(call corner_libs,$(ECO_TOP)) FORCE
	@flow/stamp.py $@ --text '$(call eco_env,$*) $(kit_settings) $($*_SCAN_CHAIN_OF)' $(filter-out FORCE,$^)
build/$(ECO_TOP)_%/6_final.odb: build/$(ECO_TOP)_%/stamps/eco
	@mkdir -p $(call eco_dir,$*)/logs
	@echo "== $(ECO_TOP)_$* eco"
	@cp build/$(ECO_TOP)/6_final.odb $(call eco_dir,$*)/6_0_released.odb
	@$(call eco_env,$*) TIMING_CORNERS="slow fast" ECO_CHANGE=$(call eco_dir,$*)/eco_change.tcl \
	  ECO_SCAN_CHAIN_OF='$($*_SCAN_CHAIN_OF)' $(LAYOUT) flow/eco.tcl > $(call eco_dir,$*)/logs/eco.log 2>&1 \
	  || { tail -40 $(call eco_dir,$*)/logs/eco.log; exit 1; }
	@grep -h "^ECO cells\|^ECO scan\|^STAGE" $(call eco_dir,$*)/logs/eco.log
build/$(ECO_TOP)_%/6_final.def build/$(ECO_TOP)_%/6_final.v build/$(ECO_TOP)_%/6_final.spef: build/$(ECO_TOP)_%/6_final.odb
	@test -f $@

# GDS
build/$(ECO_TOP)_%/stamps/gds: build/$(ECO_TOP)_%/6_final.def flow/gds.py $(KLAYOUT_TECH) $(KIT_GDS) \
    $$(call macro_lefs,$(ECO_TOP)) $$(call block_gds,$(ECO_TOP)) FORCE
	@flow/stamp.py $@ $(filter-out FORCE,$^)
build/$(ECO_TOP)_%/6_final.gds: build/$(ECO_TOP)_%/stamps/gds
	@echo "== $(ECO_TOP)_$* gds"
	@$(call eco_env,$*) BLOCK_GDS="$(call block_gds,$(ECO_TOP))" python3 flow/gds.py $(call eco_dir,$*)/6_final.def $@ \
	  > $(call eco_dir,$*)/logs/gds.log 2>&1 || { tail -20 $(call eco_dir,$*)/logs/gds.log; exit 1; }

.PRECIOUS: build/$(ECO_TOP)_%/stamps/change build/$(ECO_TOP)_%/eco_change.tcl build/$(ECO_TOP)_%/stamps/eco \
  build/$(ECO_TOP)_%/6_final.odb build/$(ECO_TOP)_%/6_final.def build/$(ECO_TOP)_%/6_final.v \
  build/$(ECO_TOP)_%/6_final.spef build/$(ECO_TOP)_%/stamps/gds build/$(ECO_TOP)_%/6_final.gds

$(foreach name,$(ECOS),$(eval eco-$(name)-change: $(call eco_dir,$(name))/eco_change.tcl))
$(foreach name,$(ECOS),$(eval eco-$(name)-layout: $(call eco_dir,$(name))/6_final.odb))
$(foreach name,$(ECOS),$(eval eco-$(name)-gds: $(call eco_dir,$(name))/6_final.gds))
eco: $(foreach name,$(ECOS),eco-$(name)-gds eco-$(name)-final_timing eco-$(name)-image)

# TIMING BY MODE
# Each mode's constraints on the ECO'd top at both corners, as for the released top.
build/$(ECO_TOP)_%/stamps/final_timing: build/$(ECO_TOP)_%/6_final.odb build/$(ECO_TOP)_%/6_final.spef $(layout_kit) \
    flow/report_timing.tcl $$(call level_sdcs,$(ECO_TOP)) $$(call corner_libs,$(ECO_TOP)) FORCE
	@flow/stamp.py $@ --text '$(call eco_env,$*) $(kit_settings)' $(filter-out FORCE,$^)
build/$(ECO_TOP)_%/reports/final_timing.txt: build/$(ECO_TOP)_%/stamps/final_timing
	@for mode in $($(ECO_TOP)_MODES); do \
	  echo "== $(ECO_TOP)_$* final_timing_$$mode"; \
	  $(call eco_env,$*) TIMING_STAGE=6_final TIMING_CORNERS="slow fast" MODE=$$mode $(LAYOUT) flow/report_timing.tcl \
	    > $(call eco_dir,$*)/logs/final_timing_$$mode.log 2>&1 || { tail -20 $(call eco_dir,$*)/logs/final_timing_$$mode.log; exit 1; }; \
	done
	@grep -h "^TIMING" $(foreach mode,$($(ECO_TOP)_MODES),$(call eco_dir,$*)/logs/final_timing_$(mode).log) > $@
.PRECIOUS: build/$(ECO_TOP)_%/stamps/final_timing build/$(ECO_TOP)_%/reports/final_timing.txt
$(foreach name,$(ECOS),$(eval eco-$(name)-final_timing: $(call eco_dir,$(name))/reports/final_timing.txt))

# PICTURE
# The ECO'd top's GDS with the added cells in red and the removed ones in blue.
build/$(ECO_TOP)_%/stamps/image: build/$(ECO_TOP)_%/6_final.gds build/$(ECO_TOP)_%/6_final.def build/$(ECO_TOP)/6_final.def \
    flow/eco_image.py FORCE
	@flow/stamp.py $@ $(filter-out FORCE,$^)
build/$(ECO_TOP)_%/eco.png: build/$(ECO_TOP)_%/stamps/image
	@echo "== $(ECO_TOP)_$* image"
	@python3 flow/eco_image.py $(call eco_dir,$*)/6_final.gds $(KLAYOUT_LAYERS) build/$(ECO_TOP)/6_final.def \
	  $(call eco_dir,$*)/6_final.def $(CURDIR)/$@ 900
.PRECIOUS: build/$(ECO_TOP)_%/stamps/image build/$(ECO_TOP)_%/eco.png
$(foreach name,$(ECOS),$(eval eco-$(name)-image: $(call eco_dir,$(name))/eco.png))
