# 1.1 GHZ GRADE: OWN CHECKS, HOT SPOT AND HAND-OFF
# The release's own checks on both levels of the grade. A level is read from
# its sign-off run where that run is newer than its DEF, else exported from
# the DEF, as the release's levels are. Each check keeps its log only where it
# passed, so it runs again once the content of an input changes or after a
# failure.
GRADE_TILE_CHECKS := $(CHECKS_BUILD)/$(GRADE_TILE)
GRADE_TOP_CHECKS := $(CHECKS_BUILD)/$(GRADE_TOP)
GRADE_TILE_LAYOUT := $(GRADE_TILE_BUILD)/route.def
GRADE_TOP_LAYOUT := $(GRADE_TOP_BUILD)/final.def
GRADE_TILE_CHAINS := $(GRADE_TILE_BUILD)/scan_chains.txt
GRADE_TOP_CHAINS := $(GRADE_TOP_BUILD)/scan_chains.txt
GRADE_VIEWS_FOLDER := $(GRADE_TILE_BUILD)/views

# LEVELS
# The module, constraints and tile of each grade level, for the exports and
# flat sessions of checks.mk.
CHECK_STAGE_$(GRADE_TILE) ?= route
CHECK_STAGE_$(GRADE_TOP) ?= final
LEVEL_DESIGN_$(GRADE_TILE) := omu_tile
LEVEL_DESIGN_$(GRADE_TOP) := omu
LEVEL_SDC_$(GRADE_TILE) := $(GRADE_TILE)
LEVEL_SDC_$(GRADE_TOP) := $(GRADE_TOP)
LEVEL_TILE_$(GRADE_TOP) := $(GRADE_TILE)

GRADE_CHECK_TARGETS := scan-check-1100 check-clock-taps-1100 check-floorplan-1100 \
	check-flat-timing-1100 check-clock-tree-1100 check-slvt-1100 bench-4state-1100

.PHONY: checks-1100 $(GRADE_CHECK_TARGETS) hotspot-power-1100 pictures-1100 ir-maps-1100 handoff-1100

# ALL CHECKS
checks-1100:
	$(MAKE) -k -j 3 $(GRADE_CHECK_TARGETS) hotspot-power-1100

# SCAN SHIFT
# The tile alone on its four chains, and the top on all 38 with the grade's
# routed tiles inside. The bench's closing count is required besides its exit
# status, so that a run that stops early never passes.
scan_passed = { grep -qx '$(1) passed, 0 failed' $(2)/shift.log || { echo "FAIL scan shift: $(2)/shift.log does not pass all $(1) chains"; false; }; }

GRADE_SCAN_SCRIPTS := scripts/scan_shift.sh scripts/scan_shift_tb.sv scripts/write_netlist.tcl
$(eval $(call content_stamp,$(GRADE_TILE_CHECKS)/scan.sha256,$(GRADE_TILE_LAYOUT) $(GRADE_TILE_CHAINS) $(GRADE_SCAN_SCRIPTS)))
$(GRADE_TILE_CHECKS)/scan.log: $(GRADE_TILE_CHECKS)/scan.sha256
	$(call keep_log,DEF=$(GRADE_TILE_LAYOUT) TILE_CHAINS=$(GRADE_TILE_CHAINS) SCAN_WORK=$(GRADE_TILE_CHECKS)/scan \
	    scripts/scan_shift.sh omu_tile && $(call scan_passed,4,$(GRADE_TILE_CHECKS)/scan))

GRADE_TOP_SCAN_INPUTS := $(GRADE_TOP_LAYOUT) $(GRADE_TOP_CHAINS) $(GRADE_TILE_LAYOUT) $(GRADE_TILE_CHAINS) \
	$(GRADE_VIEWS_FOLDER)/omu_tile.lef $(GRADE_SCAN_SCRIPTS)
$(eval $(call content_stamp,$(GRADE_TOP_CHECKS)/scan.sha256,$(GRADE_TOP_SCAN_INPUTS)))
$(GRADE_TOP_CHECKS)/scan.log: $(GRADE_TOP_CHECKS)/scan.sha256
	$(call keep_log,DEF=$(GRADE_TOP_LAYOUT) TOP_CHAINS=$(GRADE_TOP_CHAINS) TILE_DEF=$(GRADE_TILE_LAYOUT) \
	    TILE_CHAINS=$(GRADE_TILE_CHAINS) TILE_VIEWS=$(GRADE_VIEWS_FOLDER) SCAN_WORK=$(GRADE_TOP_CHECKS)/scan \
	    scripts/scan_shift.sh omu && $(call scan_passed,38,$(GRADE_TOP_CHECKS)/scan))

scan-check-1100: $(GRADE_TILE_CHECKS)/scan.log $(GRADE_TOP_CHECKS)/scan.log
	@grep -hv '^- ' $^

# CLOCK TAPS
# The top's twelve taps on the routed wires with the grade's tile views, at
# most 10 ps apart at every corner. Each corner must print its own pass line.
GRADE_TAPS_INPUTS := $(GRADE_TOP_LAYOUT) $(GRADE_TILE_VIEWS) constraints/$(GRADE_TOP).func.sdc scripts/check_clock_taps.tcl
$(eval $(call content_stamp,$(GRADE_TOP_CHECKS)/taps.sha256,$(GRADE_TAPS_INPUTS)))
$(GRADE_TOP_CHECKS)/taps.log: $(GRADE_TOP_CHECKS)/taps.sha256
	@mkdir -p $(GRADE_TOP_CHECKS)/taps
	$(call keep_log,failed=0; for corner in SS TT FF; do \
	    DEF=$(GRADE_TOP_LAYOUT) CORNER=$$corner TILE_VIEWS=$(GRADE_VIEWS_FOLDER) SDC_LEVEL=$(GRADE_TOP) WORK=$(GRADE_TOP_CHECKS)/taps \
	        openroad -no_splash -exit scripts/check_clock_taps.tcl > $(GRADE_TOP_CHECKS)/taps/$$corner.log 2>&1 || failed=1; \
	    tail -n 14 $(GRADE_TOP_CHECKS)/taps/$$corner.log; \
	    grep -q "^PASS $$corner: 12 taps" $(GRADE_TOP_CHECKS)/taps/$$corner.log || failed=1; \
	done; test $$failed -eq 0)

check-clock-taps-1100: $(GRADE_TOP_CHECKS)/taps.log
	@cat $<

# FLOORPLAN
# Each level's placed DEF against its own limits, with the flow scripts of its
# design, which the grade shares with the release.
GRADE_TILE_FLOORPLAN_INPUTS := $(GRADE_TILE_BUILD)/place.def $(GRADE_TILE_CHAINS) signoff/$(GRADE_TILE).limits.toml \
	$(sort $(wildcard flow/omu_tile/*.tcl)) scripts/check_floorplan.tcl
$(eval $(call content_stamp,$(GRADE_TILE_CHECKS)/floorplan.sha256,$(GRADE_TILE_FLOORPLAN_INPUTS)))
$(GRADE_TILE_CHECKS)/floorplan.log: $(GRADE_TILE_CHECKS)/floorplan.sha256
	$(call keep_log,LEVEL=$(GRADE_TILE) DESIGN=omu_tile DEF=$(GRADE_TILE_BUILD)/place.def CHAINS=$(GRADE_TILE_CHAINS) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl)

GRADE_TOP_FLOORPLAN_INPUTS := $(GRADE_TOP_BUILD)/place.def $(GRADE_TOP_CHAINS) $(GRADE_VIEWS_FOLDER)/omu_tile.lef \
	signoff/$(GRADE_TOP).limits.toml $(sort $(wildcard flow/omu/*.tcl)) scripts/check_floorplan.tcl
$(eval $(call content_stamp,$(GRADE_TOP_CHECKS)/floorplan.sha256,$(GRADE_TOP_FLOORPLAN_INPUTS)))
$(GRADE_TOP_CHECKS)/floorplan.log: $(GRADE_TOP_CHECKS)/floorplan.sha256
	$(call keep_log,LEVEL=$(GRADE_TOP) DESIGN=omu TILE_VIEWS=$(GRADE_VIEWS_FOLDER) DEF=$(GRADE_TOP_BUILD)/place.def \
	    CHAINS=$(GRADE_TOP_CHAINS) openroad -no_splash -exit scripts/check_floorplan.tcl)

check-floorplan-1100: $(GRADE_TILE_CHECKS)/floorplan.log $(GRADE_TOP_CHECKS)/floorplan.log
	@grep -h '^PASS\|^FAIL\|failed' $^

# FLAT TIMING AND CLOCK TREE
# The grade's top with the grade's tiles inside, at SS and FF, against the
# top's own constraints.
GRADE_FLAT_INPUTS := $(call level_netlist,$(GRADE_TILE)) $(call level_netlist,$(GRADE_TOP)) \
	$(foreach corner,SS FF,$(call level_spef,$(GRADE_TILE),$(corner)) $(call level_spef,$(GRADE_TOP),$(corner))) \
	constraints/$(GRADE_TOP).func.sdc constraints/$(GRADE_TOP).shift.sdc scripts/flat_design.tcl
$(eval $(call content_stamp,$(GRADE_TOP_CHECKS)/flat.sha256,$(GRADE_FLAT_INPUTS) scripts/flat_timing.tcl))
$(eval $(call content_stamp,$(GRADE_TOP_CHECKS)/clock.sha256,$(GRADE_FLAT_INPUTS) scripts/clock_tree.tcl))

$(GRADE_TOP_CHECKS)/flat.log: $(GRADE_TOP_CHECKS)/flat.sha256
	@mkdir -p $(GRADE_TOP_CHECKS)/flat
	$(call keep_log,failed=0; \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(call flat_session,scripts/flat_timing.tcl,$(mode),$(corner),$(GRADE_TOP)/flat/$(mode)_$(corner),$(GRADE_TOP),$(GRADE_TILE),$(GRADE_TOP)))) \
	    test $$failed -eq 0)

$(GRADE_TOP_CHECKS)/clock.log: $(GRADE_TOP_CHECKS)/clock.sha256
	@mkdir -p $(GRADE_TOP_CHECKS)/clock
	$(call keep_log,failed=0; \
	    $(foreach corner,SS FF,$(call flat_session,scripts/clock_tree.tcl,func,$(corner),$(GRADE_TOP)/clock/$(corner),$(GRADE_TOP),$(GRADE_TILE),$(GRADE_TOP))) \
	    test $$failed -eq 0)

check-flat-timing-1100: $(GRADE_TOP_CHECKS)/flat.log
	@cat $<

check-clock-tree-1100: $(GRADE_TOP_CHECKS)/clock.log
	@cat $<

# SLVT SHARE
$(eval $(call content_stamp,$(GRADE_TILE_CHECKS)/slvt.sha256,$(call level_netlist,$(GRADE_TILE)) scripts/slvt_share.py))
$(GRADE_TILE_CHECKS)/slvt.log: $(GRADE_TILE_CHECKS)/slvt.sha256
	$(call keep_log,python3 scripts/slvt_share.py $(GRADE_TILE)=$(call level_netlist,$(GRADE_TILE)))

$(eval $(call content_stamp,$(GRADE_TOP_CHECKS)/slvt.sha256,$(call level_netlist,$(GRADE_TOP)) scripts/slvt_share.py))
$(GRADE_TOP_CHECKS)/slvt.log: $(GRADE_TOP_CHECKS)/slvt.sha256
	$(call keep_log,python3 scripts/slvt_share.py $(GRADE_TOP)=$(call level_netlist,$(GRADE_TOP)))

check-slvt-1100: $(GRADE_TILE_CHECKS)/slvt.log $(GRADE_TOP_CHECKS)/slvt.log
	@cat $^

# FOUR-STATE RESET RUN
# The grade is laid out from revision 1.1's RTL and signed off with its bench
# (build/eco1/rtl and build/eco1/tb), so revision 1.1's run stands for it.
bench-4state-1100: bench-4state-eco1

# HOT SPOT
# Each level's power and IR on the bench's hot-spot west window, as in the
# release's runs. The tile runs first, and the top follows with every tile
# copy at the power that the grade's tile drew in that window, as read from
# the tile's hot-spot report. A failed run is done again by the next make.
GRADE_TILE_HOTSPOT := build/signoff/$(GRADE_TILE)-hotspot
GRADE_TOP_HOTSPOT := build/signoff/$(GRADE_TOP)-hotspot
GRADE_TILE_HOTSPOT_CONFIG := build/$(GRADE_TILE)_hotspot.toml
GRADE_TOP_HOTSPOT_CONFIG := build/$(GRADE_TOP)_hotspot.toml

$(GRADE_TILE_HOTSPOT_CONFIG): signoff/$(GRADE_TILE).toml signoff/$(GRADE_TILE).limits.toml scripts/hotspot_config.py
	python3 scripts/hotspot_config.py $< west > $@

$(GRADE_TOP_HOTSPOT_CONFIG): signoff/$(GRADE_TOP).toml signoff/omu.common.toml signoff/$(GRADE_TOP).limits.toml \
	scripts/hotspot_config.py $(GRADE_TILE_HOTSPOT).status
	@grep -qx 0 $(GRADE_TILE_HOTSPOT).status || { rm -f $(GRADE_TILE_HOTSPOT).status; \
	    echo "the tile's hot-spot run failed, see build/signoff_$(GRADE_TILE)-hotspot.log"; false; }
	python3 scripts/hotspot_config.py $< west omu_tile=$(GRADE_TILE_HOTSPOT)/report.json > $@
	@grep '^macro_mw' $@

GRADE_TILE_HOTSPOT_INPUTS := $(GRADE_SIGNOFF_COMMON) $(GRADE_TILE_HOTSPOT_CONFIG) signoff/$(GRADE_TILE).limits.toml \
	designs/$(GRADE_TILE).json $(wildcard constraints/$(GRADE_TILE).*.sdc) $(GRADE_TILE_BUILD)/synth/synth.v \
	$(GRADE_TILE_LAYOUT) $(GRADE_TILE_BUILD)/omu_tile.gds $(GRADE_TILE_VIEWS)
GRADE_TOP_HOTSPOT_INPUTS := $(GRADE_SIGNOFF_COMMON) $(GRADE_TOP_HOTSPOT_CONFIG) signoff/omu.common.toml \
	signoff/$(GRADE_TOP).limits.toml designs/$(GRADE_TOP).json $(wildcard constraints/$(GRADE_TOP).*.sdc) \
	$(GRADE_TOP_BUILD)/synth/synth.v $(GRADE_TOP_LAYOUT) $(GRADE_TOP_BUILD)/omu.gds $(GRADE_TILE_BUILD)/omu_tile.gds $(GRADE_TILE_VIEWS)
$(eval $(call content_stamp,$(GRADE_TILE_HOTSPOT).sha256,$(GRADE_TILE_HOTSPOT_INPUTS)))
$(eval $(call content_stamp,$(GRADE_TOP_HOTSPOT).sha256,$(GRADE_TOP_HOTSPOT_INPUTS)))

$(GRADE_TILE_HOTSPOT).status: $(GRADE_TILE_HOTSPOT).sha256
	signoff run -j $(HOTSPOT_CORES) --only power,ir --out $(GRADE_TILE_HOTSPOT) $(GRADE_TILE_HOTSPOT_CONFIG) \
	    > build/signoff_$(GRADE_TILE)-hotspot.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_$(GRADE_TILE)-hotspot.log

# The top's configuration names the tile's sign-off report, which must exist
# before the top's run reads it.
$(GRADE_TOP_HOTSPOT).status: $(GRADE_TOP_HOTSPOT).sha256 build/signoff/$(GRADE_TILE).status
	$(TOP_SLOT) signoff run -j $(HOTSPOT_CORES) --only power,ir --out $(GRADE_TOP_HOTSPOT) $(GRADE_TOP_HOTSPOT_CONFIG) \
	    > build/signoff_$(GRADE_TOP)-hotspot.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_$(GRADE_TOP)-hotspot.log

hotspot-power-1100: $(GRADE_TILE_HOTSPOT).status $(GRADE_TOP_HOTSPOT).status
	@failed=0; for level in $(GRADE_TILE) $(GRADE_TOP); do \
	    grep -qx 0 build/signoff/$$level-hotspot.status || { rm -f build/signoff/$$level-hotspot.status; \
	        echo "hot-spot run of $$level failed, see build/signoff_$$level-hotspot.log"; failed=1; }; \
	done; test $$failed -eq 0

# PICTURES
pictures-1100: doc/$(GRADE_TILE).png doc/$(GRADE_TOP).png

doc/$(GRADE_TILE).png: $(GRADE_TILE_LAYOUT) scripts/layout_picture.tcl
	@mkdir -p $(GRADE_TILE_CHECKS)
	LEVEL=omu_tile DEF=$< WIDTH=240 OUT=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(GRADE_TILE_CHECKS)/picture.log 2>&1

doc/$(GRADE_TOP).png: $(GRADE_TOP_LAYOUT) $(GRADE_TILE_VIEWS) scripts/layout_picture.tcl
	@mkdir -p $(GRADE_TOP_CHECKS)
	LEVEL=omu TILE_VIEWS=$(GRADE_VIEWS_FOLDER) DEF=$< WIDTH=960 OUT=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(GRADE_TOP_CHECKS)/picture.log 2>&1

# IR MAPS
# Beside the release's pictures in doc/, named after the level.
ir-maps-1100:
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(GRADE_TILE)/ir doc/$(GRADE_TILE)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(GRADE_TILE)-hotspot/ir doc/$(GRADE_TILE)_hotspot
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(GRADE_TOP)/ir doc/$(GRADE_TOP)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(GRADE_TOP)-hotspot/ir doc/$(GRADE_TOP)_hotspot

# HAND-OFF
# The grade's views in folders of their own, named after the modules as the
# release's are, since the modules are still omu_tile and omu. The top is
# written and read back with the grade's tile views.
HANDOFF_GRADE_TILE_BUILD := $(HANDOFF_SOURCE)/$(GRADE_TILE)
HANDOFF_GRADE_TOP_BUILD := $(HANDOFF_SOURCE)/$(GRADE_TOP)
HANDOFF_GRADE_VIEWS := $(HANDOFF_GRADE_TILE_BUILD)/views
HANDOFF_GRADE_TILE_LAYOUT := $(HANDOFF_GRADE_TILE_BUILD)/route.def
HANDOFF_GRADE_TOP_LAYOUT := $(HANDOFF_GRADE_TOP_BUILD)/final.def
HANDOFF_GRADE_TILE_HOTSPOT ?= $(HANDOFF_SIGNOFF)/$(GRADE_TILE)-hotspot
HANDOFF_GRADE_TOP_HOTSPOT ?= $(HANDOFF_SIGNOFF)/$(GRADE_TOP)-hotspot
HANDOFF_GRADE_TILE := $(HANDOFF_OUT)/$(GRADE_TILE)
HANDOFF_GRADE_TOP := $(HANDOFF_OUT)/$(GRADE_TOP)

handoff-1100: $(HANDOFF_GRADE_TILE)/SHA256SUMS $(HANDOFF_GRADE_TOP)/SHA256SUMS

# make handoff writes and reads back the grade's views as well.
handoff: handoff-1100

# Sign-off runs
$(HANDOFF_WORK)/$(GRADE_TILE).source: $(HANDOFF_GRADE_TILE_LAYOUT) $(HANDOFF_SIGNOFF)/$(GRADE_TILE)/report.json scripts/handoff_source.py
	@mkdir -p $(@D)
	$(HANDOFF_SOURCE_CHECK) $(HANDOFF_SIGNOFF)/$(GRADE_TILE) $(GRADE_TILE_LAYOUT) $< > $@

$(HANDOFF_WORK)/$(GRADE_TOP).source: $(HANDOFF_GRADE_TOP_LAYOUT) $(HANDOFF_SIGNOFF)/$(GRADE_TOP)/report.json scripts/handoff_source.py
	@mkdir -p $(@D)
	$(HANDOFF_SOURCE_CHECK) $(HANDOFF_SIGNOFF)/$(GRADE_TOP) $(GRADE_TOP_LAYOUT) $< > $@

# Tile
$(HANDOFF_GRADE_TILE)/omu_tile.gds: $(HANDOFF_GRADE_TILE_BUILD)/omu_tile.gds $(HANDOFF_WORK)/$(GRADE_TILE).source
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GRADE_TILE)/omu_tile.lef: $(HANDOFF_GRADE_VIEWS)/omu_tile.lef $(HANDOFF_WORK)/$(GRADE_TILE).source
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GRADE_TILE)/omu_tile_%.lib: $(HANDOFF_GRADE_VIEWS)/omu_tile_%.lib $(HANDOFF_WORK)/$(GRADE_TILE).source
	@mkdir -p $(@D)
	cp $< $@

# Top
$(HANDOFF_GRADE_TOP)/omu.gds: $(HANDOFF_GRADE_TOP_BUILD)/omu.gds $(HANDOFF_WORK)/$(GRADE_TOP).source
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GRADE_TOP)/omu.lef: $(HANDOFF_GRADE_TOP_LAYOUT) $(HANDOFF_GRADE_VIEWS)/omu_tile.lef flow/omu/views.tcl $(HANDOFF_WORK)/$(GRADE_TOP).source
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(GRADE_TOP)
	LEVEL=$(GRADE_TOP) VIEW_OUT=$(@D) TILE_VIEWS=$(HANDOFF_GRADE_VIEWS) \
	    $(call layout,flow/omu/views.tcl,$(HANDOFF_GRADE_TOP_BUILD),$(HANDOFF_WORK)/$(GRADE_TOP)/views.log)

$(HANDOFF_GRADE_TOP)/omu_%.lib: $(HANDOFF_GRADE_TOP_LAYOUT) $(HANDOFF_GRADE_VIEWS)/omu_tile_%.lib flow/omu/liberty.tcl \
	constraints/$(GRADE_TOP).func.sdc $(HANDOFF_WORK)/$(GRADE_TOP).source
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(GRADE_TOP)
	LEVEL=$(GRADE_TOP) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_OUT=$(@D) VIEW_WORK=$(HANDOFF_WORK)/$(GRADE_TOP) \
	    TILE_VIEWS=$(HANDOFF_GRADE_VIEWS) PARASITICS=$(HANDOFF_SIGNOFF)/$(GRADE_TOP)/parasitics \
	    $(call layout,flow/omu/liberty.tcl,$(HANDOFF_GRADE_TOP_BUILD),$(HANDOFF_WORK)/$(GRADE_TOP)/liberty_$*.log)

# Both levels
$(eval $(call handoff_level,omu_tile,$(HANDOFF_GRADE_TILE_LAYOUT),$(HANDOFF_GRADE_TILE),$(GRADE_TILE),$(GRADE_TILE),$(HANDOFF_GRADE_VIEWS)))
$(eval $(call handoff_level,omu,$(HANDOFF_GRADE_TOP_LAYOUT),$(HANDOFF_GRADE_TOP),$(GRADE_TOP),$(GRADE_TOP),$(HANDOFF_GRADE_VIEWS)))

# Activity
$(HANDOFF_GRADE_TILE)/activity/omu_tile.virus.tcl: $(HANDOFF_WORK)/$(GRADE_TILE).source scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_SIGNOFF)/$(GRADE_TILE) $(GRADE_TILE_LAYOUT) $(HANDOFF_GRADE_TILE_LAYOUT) $@

$(HANDOFF_GRADE_TILE)/activity/omu_tile.hotspot.tcl: $(HANDOFF_GRADE_TILE_HOTSPOT)/report.json scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_GRADE_TILE_HOTSPOT) $(GRADE_TILE_LAYOUT) $(HANDOFF_GRADE_TILE_LAYOUT) $@

$(HANDOFF_GRADE_TOP)/activity/omu.virus.tcl: $(HANDOFF_WORK)/$(GRADE_TOP).source scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_SIGNOFF)/$(GRADE_TOP) $(GRADE_TOP_LAYOUT) $(HANDOFF_GRADE_TOP_LAYOUT) $@

$(HANDOFF_GRADE_TOP)/activity/omu.hotspot.tcl: $(HANDOFF_GRADE_TOP_HOTSPOT)/report.json scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_GRADE_TOP_HOTSPOT) $(GRADE_TOP_LAYOUT) $(HANDOFF_GRADE_TOP_LAYOUT) $@

# IR maps
$(HANDOFF_GRADE_TILE)/ir/omu_tile_virus_VDD.png: $(HANDOFF_WORK)/$(GRADE_TILE).source scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(GRADE_TILE)/ir $(@D)/omu_tile_virus

$(HANDOFF_GRADE_TILE)/ir/omu_tile_hotspot_VDD.png: $(HANDOFF_GRADE_TILE_HOTSPOT)/report.json scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_GRADE_TILE_HOTSPOT)/ir $(@D)/omu_tile_hotspot

$(HANDOFF_GRADE_TOP)/ir/omu_virus_VDD.png: $(HANDOFF_WORK)/$(GRADE_TOP).source scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(GRADE_TOP)/ir $(@D)/omu_virus

$(HANDOFF_GRADE_TOP)/ir/omu_hotspot_VDD.png: $(HANDOFF_GRADE_TOP_HOTSPOT)/report.json scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_GRADE_TOP_HOTSPOT)/ir $(@D)/omu_hotspot

# Read-back
# $(call handoff_views,MODULE,FOLDER): the release's set of views of a level.
handoff_views = $(addprefix $(2)/,$(1).gds $(1).lef $(1).v $(1).pg.v $(1).func.sdc $(1).shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	activity/$(1).virus.tcl activity/$(1).hotspot.tcl ir/$(1)_virus_VDD.png ir/$(1)_hotspot_VDD.png)
HANDOFF_GRADE_TILE_FILES := $(call handoff_views,omu_tile,$(HANDOFF_GRADE_TILE))
HANDOFF_GRADE_TOP_FILES := $(call handoff_views,omu,$(HANDOFF_GRADE_TOP))

$(eval $(call handoff_readback,omu_tile,$(HANDOFF_GRADE_TILE),,$(HANDOFF_GRADE_TILE_FILES),$(GRADE_TILE)))
$(eval $(call handoff_readback,omu,$(HANDOFF_GRADE_TOP),8,$(HANDOFF_GRADE_TILE_FILES) $(HANDOFF_GRADE_TOP_FILES),$(GRADE_TOP),$(HANDOFF_GRADE_TILE)))

.NOTINTERMEDIATE: $(HANDOFF_GRADE_TILE_FILES) $(HANDOFF_GRADE_TOP_FILES) \
	$(foreach level,$(GRADE_TILE) $(GRADE_TOP),$(HANDOFF_WORK)/$(level).source $(HANDOFF_WORK)/$(level).readback \
		$(foreach part,$(handoff_parts),$(HANDOFF_WORK)/$(level)/readback_$(part).log))
