# REVISION 1.1 AT 1.0 GHZ
# Revision 1.1 is handed off at 1.0 GHz on the 1.1 GHz grade's layout. Its
# level omu-eco1 signs off the grade's top, with the grade's tiles inside,
# against the release's constraints and limits. Its own checks are those that
# read the period or the constraints: flat timing and the clock tree across
# the hierarchy at 1.0 GHz. The scan shift, clock taps, floorplan and SLVT
# share of the layout are the grade's (grade_checks.mk), and the four-state
# reset run of the patched RTL, made here, stands for both. The grade's
# hot-spot run, at 1.1 GHz on the same layout, bounds the power and drop of
# the hot spot at 1.0 GHz, and its views are handed off here too.
ECO_LEVEL := omu-eco1
ECO_LAYOUT := $(GRADE_TOP_LAYOUT)
ECO_CHECKS := $(CHECKS_BUILD)/$(ECO_LEVEL)

ECO_CHECK_TARGETS := check-flat-timing-eco1 check-clock-tree-eco1 bench-4state-eco1

.PHONY: eco1-checks $(ECO_CHECK_TARGETS) ir-maps-eco1 handoff-eco1

# SIGN-OFF RUN
# The run reads the grade's tile run, and goes beside the grade's top run.
SIGNOFF_ECO_INPUTS := $(GRADE_SIGNOFF_COMMON) signoff/$(ECO_LEVEL).toml signoff/omu.common.toml signoff/omu.limits.toml \
    designs/$(ECO_LEVEL).json $(wildcard constraints/omu.*.sdc) $(GRADE_TOP_BUILD)/synth/synth.v $(GRADE_TOP_LAYOUT) \
    $(GRADE_TOP_BUILD)/omu.gds $(GRADE_TILE_BUILD)/omu_tile.gds $(GRADE_TILE_VIEWS) $(TOP_BUILD)/floorplan.def \
    build/signoff/$(GRADE_TILE).status
$(eval $(call content_stamp,build/signoff/$(ECO_LEVEL).sha256,$(SIGNOFF_ECO_INPUTS)))

build/signoff/$(ECO_LEVEL).status: build/signoff/$(ECO_LEVEL).sha256 $(GRADE_TOP_BUILD)/views/omu.lef
	$(TOP_SLOT) signoff run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/$(ECO_LEVEL).toml > build/signoff_$(ECO_LEVEL).log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_$(ECO_LEVEL).log

# ALL CHECKS
eco1-checks:
	$(MAKE) -k -j 3 $(ECO_CHECK_TARGETS)

# FLAT TIMING AND CLOCK TREE
# The grade's top with the grade's tiles inside, at SS and FF, against the
# release's constraints.
ECO_FLAT_INPUTS := $(call level_netlist,$(GRADE_TILE)) $(call level_netlist,$(GRADE_TOP)) \
	$(foreach corner,SS FF,$(call level_spef,$(GRADE_TILE),$(corner)) $(call level_spef,$(GRADE_TOP),$(corner))) \
	constraints/omu.func.sdc constraints/omu.shift.sdc scripts/flat_design.tcl
$(eval $(call content_stamp,$(ECO_CHECKS)/flat.sha256,$(ECO_FLAT_INPUTS) scripts/flat_timing.tcl))
$(eval $(call content_stamp,$(ECO_CHECKS)/clock.sha256,$(ECO_FLAT_INPUTS) scripts/clock_tree.tcl))

$(ECO_CHECKS)/flat.log: $(ECO_CHECKS)/flat.sha256
	@mkdir -p $(ECO_CHECKS)/flat
	$(call keep_log,failed=0; \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(call flat_session,scripts/flat_timing.tcl,$(mode),$(corner),$(ECO_LEVEL)/flat/$(mode)_$(corner),$(GRADE_TOP),$(GRADE_TILE)))) \
	    test $$failed -eq 0)

$(ECO_CHECKS)/clock.log: $(ECO_CHECKS)/clock.sha256
	@mkdir -p $(ECO_CHECKS)/clock
	$(call keep_log,failed=0; \
	    $(foreach corner,SS FF,$(call flat_session,scripts/clock_tree.tcl,func,$(corner),$(ECO_LEVEL)/clock/$(corner),$(GRADE_TOP),$(GRADE_TILE))) \
	    test $$failed -eq 0)

check-flat-timing-eco1: $(ECO_CHECKS)/flat.log
	@cat $<

check-clock-tree-eco1: $(ECO_CHECKS)/clock.log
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

# IR MAPS
# Beside the release's pictures in doc/, named after the level.
ir-maps-eco1:
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)/ir doc/$(ECO_LEVEL)

# HAND-OFF
# The top's views of revision 1.1 at 1.0 GHz in a folder of their own, named as
# the release's, since the top module is still omu. The tile's views are the
# grade's. The abstract and the timing models are taken from the grade's DEF,
# which the view scripts read from the build folder that they are given, with
# the release's constraints. The hot-spot activity and maps are the grade's.
HANDOFF_ECO_BUILD := $(HANDOFF_GRADE_TOP_BUILD)
HANDOFF_ECO_LAYOUT := $(HANDOFF_GRADE_TOP_LAYOUT)
HANDOFF_ECO_HOTSPOT ?= $(HANDOFF_GRADE_TOP_HOTSPOT)
HANDOFF_ECO := $(HANDOFF_OUT)/$(ECO_LEVEL)
HANDOFF_ECO_WORK := $(HANDOFF_WORK)/$(ECO_LEVEL)

handoff-eco1: $(HANDOFF_ECO)/SHA256SUMS

# make handoff writes and reads back every level's views.
handoff: handoff-eco1

# How the top's timing models moved from release 1.0 to revision 1.1, per
# corner, for the chip team (doc/integration.rst).
HANDOFF_ECO_DIFFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_WORK)/liberty_diff_$(corner).txt)
handoff-eco1: $(HANDOFF_ECO_DIFFS)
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
	VIEW_OUT=$(@D) TILE_VIEWS=$(HANDOFF_GRADE_VIEWS) $(call layout,flow/omu/views.tcl,$(HANDOFF_ECO_BUILD),$(HANDOFF_ECO_WORK)/views.log)

$(HANDOFF_ECO)/omu_%.lib: $(HANDOFF_ECO_LAYOUT) $(HANDOFF_GRADE_VIEWS)/omu_tile_%.lib flow/omu/liberty.tcl constraints/omu.func.sdc $(HANDOFF_WORK)/$(ECO_LEVEL).source
	@mkdir -p $(@D) $(HANDOFF_ECO_WORK)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_OUT=$(@D) VIEW_WORK=$(HANDOFF_ECO_WORK) TILE_VIEWS=$(HANDOFF_GRADE_VIEWS) \
	    PARASITICS=$(HANDOFF_SIGNOFF)/$(ECO_LEVEL)/parasitics \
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
