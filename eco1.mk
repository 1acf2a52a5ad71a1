# REVISION 1.1 AT 1.0 GHZ
# Revision 1.1 is laid out from its patched RTL at 1.0 GHz, as omu-eco1, with
# the release's constraints and limits. Its tiles are the 1.1 GHz grade's
# (omu_tile_1100), laid out from the same RTL, whose 909 ps layout also meets
# 1.0 GHz, so the tile's sign-off run is the grade's. The top runs the same
# stage scripts as the release's and the grade's, with its settings in
# flow/levels/omu-eco1.tcl. Its own checks, hot-spot run, IR maps and hand-off
# follow the grade's. The ECO on release 1.0's top that revision 1.1 was
# before the repairs (flow/omu/eco1.tcl) is no longer built.
ECO_LEVEL := omu-eco1
ECO_BUILD := build/$(ECO_LEVEL)
ECO_LAYOUT := $(ECO_BUILD)/final.def
ECO_CHAINS := $(ECO_BUILD)/scan_chains.txt
ECO_CHECKS := $(CHECKS_BUILD)/$(ECO_LEVEL)
ECO_SDC := constraints/omu.func.sdc

ECO_CHECK_TARGETS := scan-check-eco1 check-clock-taps-eco1 check-floorplan-eco1 \
	check-flat-timing-eco1 check-clock-tree-eco1 check-slvt-eco1 bench-4state-eco1

.PHONY: eco1 eco1-checks $(ECO_CHECK_TARGETS) hotspot-power-eco1 picture-eco1 ir-maps-eco1 handoff-eco1

eco1: $(ECO_LAYOUT) $(ECO_BUILD)/omu.gds $(ECO_BUILD)/views/omu.lef

# LEVEL
# The module, constraints and tile of the level, for the exports and flat
# sessions of checks.mk.
CHECK_STAGE_$(ECO_LEVEL) ?= final
LEVEL_DESIGN_$(ECO_LEVEL) := omu
LEVEL_TILE_$(ECO_LEVEL) := $(GRADE_TILE)

# SYNTHESIS
$(eval $(call content_stamp,$(ECO_BUILD)/synth/inputs.sha256,$(ECO_RTL) $(ECO_SDC) tools/synth.tcl))
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/inputs.sha256
	$(call synthesize,omu,$(ECO_BUILD)/synth,$(ECO_SDC),$(ECO_RTL),omu_tile)

# LAYOUT
ECO_SETUP := $(FLOW_LIB) $(LEVELS) flow/levels/$(ECO_LEVEL).tcl flow/omu/setup.tcl $(ECO_SDC) $(GRADE_TILE_VIEWS)
$(eval $(call content_stamp,$(ECO_BUILD)/floorplan.sha256,$(ECO_BUILD)/synth/synth.v $(ECO_SETUP) flow/omu/floorplan.tcl flow/omu/pdn.tcl flow/omu/ports.tcl $(TOP_BUILD)/floorplan.def))
$(eval $(call content_stamp,$(ECO_BUILD)/place.sha256,$(ECO_BUILD)/floorplan.odb $(ECO_SETUP) flow/omu/place.tcl))
$(eval $(call content_stamp,$(ECO_BUILD)/cts.sha256,$(ECO_BUILD)/place.odb $(ECO_SETUP) flow/omu/cts.tcl))
$(eval $(call content_stamp,$(ECO_BUILD)/route.sha256,$(ECO_BUILD)/cts.odb $(ECO_SETUP) flow/omu/route.tcl tools/nets.tcl tools/repair.tcl))
$(eval $(call content_stamp,$(ECO_BUILD)/eco.sha256,$(ECO_BUILD)/route.odb $(ECO_SETUP) flow/omu/eco.tcl flow/omu/ports.tcl tools/edits.tcl))
$(eval $(call content_stamp,$(ECO_BUILD)/close.sha256,$(ECO_BUILD)/eco.odb $(ECO_SETUP) flow/omu/close.tcl flow/omu/ports.tcl tools/edits.tcl))

ECO_ENV := LEVEL=$(ECO_LEVEL) TILE_VIEWS=$(GRADE_TILE_BUILD)/views
$(ECO_BUILD)/%.odb: $(ECO_BUILD)/%.sha256
	$(ECO_ENV) $(call layout,flow/omu/$*.tcl,$(ECO_BUILD),$(ECO_BUILD)/$*.log)

$(ECO_BUILD)/close.def: $(ECO_BUILD)/close.odb
$(ECO_BUILD)/place.def: $(ECO_BUILD)/place.odb
$(ECO_CHAINS): $(ECO_BUILD)/place.odb
$(eval $(call content_stamp,$(ECO_BUILD)/trim.sha256,$(ECO_BUILD)/close.def $(ECO_SETUP) flow/omu/trim.tcl flow/omu/trim_choose.py flow/omu/trim_write.tcl))
$(ECO_LAYOUT): $(ECO_BUILD)/trim.sha256
	$(foreach corner,SS TT FF,$(ECO_ENV) CORNER=$(corner) BUILD=$(ECO_BUILD) \
	    openroad -no_splash -exit flow/omu/trim.tcl > $(ECO_BUILD)/trim_$(corner).log 2>&1 &&) true
	python3 flow/omu/trim_choose.py $(ECO_BUILD) SS TT FF > $(ECO_BUILD)/trim.log
	$(ECO_ENV) BUILD=$(ECO_BUILD) openroad -no_splash -exit flow/omu/trim_write.tcl > $(ECO_BUILD)/trim_write.log 2>&1

$(ECO_BUILD)/omu.gds: $(ECO_LAYOUT) $(GRADE_TILE_BUILD)/views/omu_tile.lef $(GRADE_TILE_BUILD)/omu_tile.gds flow/lib/stream_gds.py
	$(STREAM) omu $< $@ $(GRADE_TILE_BUILD)/views/omu_tile.lef $(GRADE_TILE_BUILD)/omu_tile.gds > $(ECO_BUILD)/stream.log 2>&1

$(ECO_BUILD)/views/omu.lef: $(ECO_LAYOUT) flow/omu/views.tcl
	$(ECO_ENV) $(call layout,flow/omu/views.tcl,$(ECO_BUILD),$(ECO_BUILD)/views.log)

# SIGN-OFF RUN
# The run reads the grade's tile run, and goes beside the grade's top run.
SIGNOFF_ECO_INPUTS := $(GRADE_SIGNOFF_COMMON) signoff/$(ECO_LEVEL).toml signoff/omu.common.toml signoff/omu.limits.toml \
    designs/$(ECO_LEVEL).json $(wildcard constraints/omu.*.sdc) $(ECO_BUILD)/synth/synth.v $(ECO_LAYOUT) \
    $(ECO_BUILD)/omu.gds $(GRADE_TILE_BUILD)/omu_tile.gds $(GRADE_TILE_VIEWS) $(TOP_BUILD)/floorplan.def \
    build/signoff/$(GRADE_TILE).status
$(eval $(call content_stamp,build/signoff/$(ECO_LEVEL).sha256,$(SIGNOFF_ECO_INPUTS)))

build/signoff/$(ECO_LEVEL).status: build/signoff/$(ECO_LEVEL).sha256 $(ECO_BUILD)/views/omu.lef
	$(TOP_SLOT) signoff run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/$(ECO_LEVEL).toml > build/signoff_$(ECO_LEVEL).log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_$(ECO_LEVEL).log

# ALL CHECKS
eco1-checks:
	$(MAKE) -k -j 3 $(ECO_CHECK_TARGETS) hotspot-power-eco1

# SCAN SHIFT
# The top on all 38 chains with the grade's routed tiles inside.
ECO_SCAN_INPUTS := $(ECO_LAYOUT) $(ECO_CHAINS) $(GRADE_TILE_LAYOUT) $(GRADE_TILE_CHAINS) \
	$(GRADE_VIEWS_FOLDER)/omu_tile.lef $(GRADE_SCAN_SCRIPTS)
$(eval $(call content_stamp,$(ECO_CHECKS)/scan.sha256,$(ECO_SCAN_INPUTS)))
$(ECO_CHECKS)/scan.log: $(ECO_CHECKS)/scan.sha256
	$(call keep_log,DEF=$(ECO_LAYOUT) TOP_CHAINS=$(ECO_CHAINS) TILE_DEF=$(GRADE_TILE_LAYOUT) \
	    TILE_CHAINS=$(GRADE_TILE_CHAINS) TILE_VIEWS=$(GRADE_VIEWS_FOLDER) SCAN_WORK=$(ECO_CHECKS)/scan \
	    scripts/scan_shift.sh omu && $(call scan_passed,38,$(ECO_CHECKS)/scan))

scan-check-eco1: $(ECO_CHECKS)/scan.log
	@grep -hv '^- ' $<

# CLOCK TAPS
ECO_TAPS_INPUTS := $(ECO_LAYOUT) $(GRADE_TILE_VIEWS) $(ECO_SDC) scripts/check_clock_taps.tcl
$(eval $(call content_stamp,$(ECO_CHECKS)/taps.sha256,$(ECO_TAPS_INPUTS)))
$(ECO_CHECKS)/taps.log: $(ECO_CHECKS)/taps.sha256
	@mkdir -p $(ECO_CHECKS)/taps
	$(call keep_log,failed=0; for corner in SS TT FF; do \
	    DEF=$(ECO_LAYOUT) CORNER=$$corner TILE_VIEWS=$(GRADE_VIEWS_FOLDER) SDC_LEVEL=omu WORK=$(ECO_CHECKS)/taps \
	        openroad -no_splash -exit scripts/check_clock_taps.tcl > $(ECO_CHECKS)/taps/$$corner.log 2>&1 || failed=1; \
	    tail -n 14 $(ECO_CHECKS)/taps/$$corner.log; \
	    grep -q "^PASS $$corner: 12 taps" $(ECO_CHECKS)/taps/$$corner.log || failed=1; \
	done; test $$failed -eq 0)

check-clock-taps-eco1: $(ECO_CHECKS)/taps.log
	@cat $<

# FLOORPLAN
ECO_FLOORPLAN_INPUTS := $(ECO_BUILD)/place.def $(ECO_CHAINS) $(GRADE_VIEWS_FOLDER)/omu_tile.lef \
	signoff/omu.limits.toml $(sort $(wildcard flow/omu/*.tcl)) scripts/check_floorplan.tcl
$(eval $(call content_stamp,$(ECO_CHECKS)/floorplan.sha256,$(ECO_FLOORPLAN_INPUTS)))
$(ECO_CHECKS)/floorplan.log: $(ECO_CHECKS)/floorplan.sha256
	$(call keep_log,LEVEL=omu DESIGN=omu TILE_VIEWS=$(GRADE_VIEWS_FOLDER) DEF=$(ECO_BUILD)/place.def \
	    CHAINS=$(ECO_CHAINS) openroad -no_splash -exit scripts/check_floorplan.tcl)

check-floorplan-eco1: $(ECO_CHECKS)/floorplan.log
	@grep -h '^PASS\|^FAIL\|failed' $<

# FLAT TIMING AND CLOCK TREE
# The top with the grade's tiles inside, at SS and FF, against the release's
# constraints.
ECO_FLAT_INPUTS := $(call level_netlist,$(GRADE_TILE)) $(call level_netlist,$(ECO_LEVEL)) \
	$(foreach corner,SS FF,$(call level_spef,$(GRADE_TILE),$(corner)) $(call level_spef,$(ECO_LEVEL),$(corner))) \
	constraints/omu.func.sdc constraints/omu.shift.sdc scripts/flat_design.tcl
$(eval $(call content_stamp,$(ECO_CHECKS)/flat.sha256,$(ECO_FLAT_INPUTS) scripts/flat_timing.tcl))
$(eval $(call content_stamp,$(ECO_CHECKS)/clock.sha256,$(ECO_FLAT_INPUTS) scripts/clock_tree.tcl))

$(ECO_CHECKS)/flat.log: $(ECO_CHECKS)/flat.sha256
	@mkdir -p $(ECO_CHECKS)/flat
	$(call keep_log,failed=0; \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(call flat_session,scripts/flat_timing.tcl,$(mode),$(corner),$(ECO_LEVEL)/flat/$(mode)_$(corner),$(ECO_LEVEL),$(GRADE_TILE)))) \
	    test $$failed -eq 0)

$(ECO_CHECKS)/clock.log: $(ECO_CHECKS)/clock.sha256
	@mkdir -p $(ECO_CHECKS)/clock
	$(call keep_log,failed=0; \
	    $(foreach corner,SS FF,$(call flat_session,scripts/clock_tree.tcl,func,$(corner),$(ECO_LEVEL)/clock/$(corner),$(ECO_LEVEL),$(GRADE_TILE))) \
	    test $$failed -eq 0)

check-flat-timing-eco1: $(ECO_CHECKS)/flat.log
	@cat $<

check-clock-tree-eco1: $(ECO_CHECKS)/clock.log
	@cat $<

# SLVT SHARE
$(eval $(call content_stamp,$(ECO_CHECKS)/slvt.sha256,$(call level_netlist,$(ECO_LEVEL)) scripts/slvt_share.py))
$(ECO_CHECKS)/slvt.log: $(ECO_CHECKS)/slvt.sha256
	$(call keep_log,python3 scripts/slvt_share.py $(ECO_LEVEL)=$(call level_netlist,$(ECO_LEVEL)))

check-slvt-eco1: $(ECO_CHECKS)/slvt.log
	@cat $<

# FOUR-STATE RESET RUN
# The patched RTL and bench, with the release's clock gate model.
ECO_SIM_BUILD := $(SIM_BUILD)/$(ECO_LEVEL)
$(eval $(call content_stamp,$(ECO_SIM_BUILD)/xreset.sha256,$(ECO_RTL) $(ECO_BENCH) $(ICG_MODEL)))
$(ECO_SIM_BUILD)/xreset.log: $(ECO_SIM_BUILD)/xreset.sha256
	$(call four_state,$(ECO_RTL),$(ECO_BENCH),$(ECO_SIM_BUILD)/xreset_4state.log)
	@cp $(ECO_SIM_BUILD)/xreset_4state.log $@

bench-4state-eco1: $(ECO_SIM_BUILD)/xreset.log
	@echo "xreset (four-state): $$(grep -v '^- ' $< | tail -n 1)"

# HOT SPOT
# As the grade's top: every tile copy at the power that the grade's tile drew
# in the hot-spot window at 1.1 GHz, read from the tile's hot-spot report.
ECO_HOTSPOT := build/signoff/$(ECO_LEVEL)-hotspot
ECO_HOTSPOT_CONFIG := build/$(ECO_LEVEL)_hotspot.toml
$(ECO_HOTSPOT_CONFIG): signoff/$(ECO_LEVEL).toml signoff/omu.common.toml signoff/omu.limits.toml \
	scripts/hotspot_config.py $(GRADE_TILE_HOTSPOT).status
	@grep -qx 0 $(GRADE_TILE_HOTSPOT).status || { rm -f $(GRADE_TILE_HOTSPOT).status; \
	    echo "the tile's hot-spot run failed, see build/signoff_$(GRADE_TILE)-hotspot.log"; false; }
	python3 scripts/hotspot_config.py $< west omu_tile=$(GRADE_TILE_HOTSPOT)/report.json > $@
	@grep '^macro_mw' $@

ECO_HOTSPOT_INPUTS := $(GRADE_SIGNOFF_COMMON) $(ECO_HOTSPOT_CONFIG) signoff/omu.common.toml signoff/omu.limits.toml \
	designs/$(ECO_LEVEL).json $(wildcard constraints/omu.*.sdc) $(ECO_BUILD)/synth/synth.v $(ECO_LAYOUT) \
	$(ECO_BUILD)/omu.gds $(GRADE_TILE_BUILD)/omu_tile.gds $(GRADE_TILE_VIEWS)
$(eval $(call content_stamp,$(ECO_HOTSPOT).sha256,$(ECO_HOTSPOT_INPUTS)))

$(ECO_HOTSPOT).status: $(ECO_HOTSPOT).sha256 build/signoff/$(GRADE_TILE).status
	$(TOP_SLOT) signoff run -j $(HOTSPOT_CORES) --only power,ir --out $(ECO_HOTSPOT) $(ECO_HOTSPOT_CONFIG) \
	    > build/signoff_$(ECO_LEVEL)-hotspot.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_$(ECO_LEVEL)-hotspot.log

hotspot-power-eco1: $(ECO_HOTSPOT).status
	@grep -qx 0 $< || { rm -f $<; echo "hot-spot run failed, see build/signoff_$(ECO_LEVEL)-hotspot.log"; false; }

# PICTURE
picture-eco1: doc/$(ECO_LEVEL).png
doc/$(ECO_LEVEL).png: $(ECO_LAYOUT) $(GRADE_TILE_VIEWS) scripts/layout_picture.tcl
	@mkdir -p $(ECO_CHECKS)
	LEVEL=omu TILE_VIEWS=$(GRADE_VIEWS_FOLDER) DEF=$< WIDTH=960 OUT=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(ECO_CHECKS)/picture.log 2>&1

# IR MAPS
# Beside the release's pictures in doc/, named after the level.
ir-maps-eco1:
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)/ir doc/$(ECO_LEVEL)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)-hotspot/ir doc/$(ECO_LEVEL)_hotspot

# HAND-OFF
# The top's views of revision 1.1 in a folder of their own, named as the
# release's, since the top module is still omu. The tile's views are the
# grade's, and the top is written and read back with them.
HANDOFF_ECO_BUILD := $(HANDOFF_SOURCE)/$(ECO_LEVEL)
HANDOFF_ECO_LAYOUT := $(HANDOFF_ECO_BUILD)/final.def
HANDOFF_ECO_HOTSPOT ?= $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)-hotspot
HANDOFF_ECO := $(HANDOFF_OUT)/$(ECO_LEVEL)
HANDOFF_ECO_WORK := $(HANDOFF_WORK)/$(ECO_LEVEL)

handoff-eco1: $(HANDOFF_ECO)/SHA256SUMS

# make handoff writes and reads back every level's views.
handoff: handoff-eco1

# How the top's timing models moved from release 1.0 to revision 1.1, per
# corner, for the chip team (doc/integration.rst). The comparison reads the
# release's hand-off models too, so it needs release 1.0's sign-off run in
# the same build: make handoff makes it, and make handoff-eco1, which needs
# only the runs of make signoff-1100, leaves it out.
HANDOFF_ECO_DIFFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_WORK)/liberty_diff_$(corner).txt)
.PHONY: liberty-diff-eco1
liberty-diff-eco1: $(HANDOFF_ECO_DIFFS)
handoff: liberty-diff-eco1
$(HANDOFF_ECO_WORK)/liberty_diff_%.txt: $(HANDOFF_TOP)/omu_%.lib $(HANDOFF_ECO)/omu_%.lib scripts/liberty_diff.py
	@mkdir -p $(@D)
	python3 scripts/liberty_diff.py $(HANDOFF_TOP)/omu_$*.lib $(HANDOFF_ECO)/omu_$*.lib > $@.new && mv $@.new $@
	cat $@

$(HANDOFF_WORK)/$(ECO_LEVEL).source: $(HANDOFF_ECO_LAYOUT) $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)/report.json scripts/handoff_source.py
	@mkdir -p $(@D)
	$(HANDOFF_SOURCE_CHECK) $(HANDOFF_SIGNOFF)/$(ECO_LEVEL) $(ECO_LAYOUT) $< > $@

$(HANDOFF_ECO)/omu.gds: $(HANDOFF_ECO_BUILD)/omu.gds $(HANDOFF_WORK)/$(ECO_LEVEL).source
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO)/omu.lef: $(HANDOFF_ECO_LAYOUT) $(HANDOFF_GRADE_VIEWS)/omu_tile.lef flow/omu/views.tcl $(HANDOFF_WORK)/$(ECO_LEVEL).source
	@mkdir -p $(@D) $(HANDOFF_ECO_WORK)
	LEVEL=$(ECO_LEVEL) VIEW_OUT=$(@D) TILE_VIEWS=$(HANDOFF_GRADE_VIEWS) \
	    $(call layout,flow/omu/views.tcl,$(HANDOFF_ECO_BUILD),$(HANDOFF_ECO_WORK)/views.log)

$(HANDOFF_ECO)/omu_%.lib: $(HANDOFF_ECO_LAYOUT) $(HANDOFF_GRADE_VIEWS)/omu_tile_%.lib flow/omu/liberty.tcl $(ECO_SDC) $(HANDOFF_WORK)/$(ECO_LEVEL).source
	@mkdir -p $(@D) $(HANDOFF_ECO_WORK)
	LEVEL=$(ECO_LEVEL) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_OUT=$(@D) VIEW_WORK=$(HANDOFF_ECO_WORK) \
	    TILE_VIEWS=$(HANDOFF_GRADE_VIEWS) PARASITICS=$(HANDOFF_SIGNOFF)/$(ECO_LEVEL)/parasitics \
	    $(call layout,flow/omu/liberty.tcl,$(HANDOFF_ECO_BUILD),$(HANDOFF_ECO_WORK)/liberty_$*.log)

$(eval $(call handoff_level,omu,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO),$(ECO_LEVEL),,$(HANDOFF_GRADE_VIEWS)))

$(HANDOFF_ECO)/activity/omu.virus.tcl: $(HANDOFF_WORK)/$(ECO_LEVEL).source scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_SIGNOFF)/$(ECO_LEVEL) $(ECO_LAYOUT) $(HANDOFF_ECO_LAYOUT) $@

$(HANDOFF_ECO)/activity/omu.hotspot.tcl: $(HANDOFF_ECO_HOTSPOT)/report.json scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_ECO_HOTSPOT) $(ECO_LAYOUT) $(HANDOFF_ECO_LAYOUT) $@

$(HANDOFF_ECO)/ir/omu_virus_VDD.png: $(HANDOFF_WORK)/$(ECO_LEVEL).source scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)/ir $(@D)/omu_virus

$(HANDOFF_ECO)/ir/omu_hotspot_VDD.png: $(HANDOFF_ECO_HOTSPOT)/report.json scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_ECO_HOTSPOT)/ir $(@D)/omu_hotspot

HANDOFF_ECO_FILES := $(call handoff_views,omu,$(HANDOFF_ECO))

$(eval $(call handoff_readback,omu,$(HANDOFF_ECO),8,$(HANDOFF_GRADE_TILE_FILES) $(HANDOFF_ECO_FILES),$(ECO_LEVEL),$(HANDOFF_GRADE_TILE)))

.NOTINTERMEDIATE: $(HANDOFF_ECO_FILES) $(HANDOFF_WORK)/$(ECO_LEVEL).source $(HANDOFF_WORK)/$(ECO_LEVEL).readback \
	$(foreach part,$(handoff_parts),$(HANDOFF_ECO_WORK)/readback_$(part).log)
