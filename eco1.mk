# REVISION 1.1
# The own checks, hot-spot run, IR maps and hand-off views of revision 1.1,
# the ECO made on release 1.0's final top layout. Its level is omu-eco1, whose
# last stage is the ECO's final DEF, and it is read from its sign-off run in
# build/signoff/omu-eco1 where that run is newer, as the release's levels are.
# Each check keeps its log only where it passed, so it runs again once the
# content of an input changes or after a failure.
ECO_LEVEL := $(notdir $(ECO_BUILD))
ECO_LAYOUT := $(ECO_BUILD)/final.def
ECO_CHAINS := $(ECO_BUILD)/scan_chains.txt
ECO_CHECKS := $(CHECKS_BUILD)/$(ECO_LEVEL)
CHECK_STAGE_$(ECO_LEVEL) ?= final

ECO_CHECK_TARGETS := scan-check-eco1 check-clock-taps-eco1 check-floorplan-eco1 \
	check-flat-timing-eco1 check-clock-tree-eco1 check-slvt-eco1 bench-4state-eco1

.PHONY: eco1-checks $(ECO_CHECK_TARGETS) hotspot-power-eco1 picture-eco1 ir-maps-eco1 handoff-eco1

# $(call keep_log,COMMAND): COMMAND's output goes to the target, which is
# kept only where COMMAND passed. A failed log is shown and left as .failed.
keep_log = { $(1); } > $@.new 2>&1 && mv $@.new $@ || { cat $@.new; mv $@.new $@.failed; false; }

# ALL CHECKS
# The own checks and the hot-spot run, three at a time as in the release's
# sign-off. Every one runs even where another fails.
eco1-checks:
	$(MAKE) -k -j 3 $(ECO_CHECK_TARGETS) hotspot-power-eco1

# SCAN SHIFT
# The ECO's top netlist with the routed tiles inside, against the ECO's own
# chain file.
ECO_SCAN_INPUTS := $(ECO_LAYOUT) $(ECO_CHAINS) $(TILE_BUILD)/route.def $(TILE_BUILD)/scan_chains.txt \
	$(TILE_BUILD)/views/omu_tile.lef scripts/scan_shift.sh scripts/scan_shift_tb.sv scripts/write_netlist.tcl
$(eval $(call content_stamp,$(ECO_CHECKS)/scan.sha256,$(ECO_SCAN_INPUTS)))
$(ECO_CHECKS)/scan.log: $(ECO_CHECKS)/scan.sha256
	$(call keep_log,DEF=$(ECO_LAYOUT) TILE_DEF=$(TILE_BUILD)/route.def TOP_CHAINS=$(ECO_CHAINS) \
	    SCAN_WORK=$(ECO_CHECKS)/scan scripts/scan_shift.sh omu)

scan-check-eco1: $(ECO_CHECKS)/scan.log
	@grep -v '^- ' $<

# CLOCK TAPS
ECO_TAPS_INPUTS := $(ECO_LAYOUT) $(TILE_VIEWS) constraints/omu.func.sdc scripts/check_clock_taps.tcl
$(eval $(call content_stamp,$(ECO_CHECKS)/taps.sha256,$(ECO_TAPS_INPUTS)))
$(ECO_CHECKS)/taps.log: $(ECO_CHECKS)/taps.sha256
	@mkdir -p $(ECO_CHECKS)/taps
	$(call keep_log,failed=0; for corner in SS TT FF; do \
	    DEF=$(ECO_LAYOUT) CORNER=$$corner WORK=$(ECO_CHECKS)/taps openroad -no_splash -exit scripts/check_clock_taps.tcl \
	        > $(ECO_CHECKS)/taps/$$corner.log 2>&1 || failed=1; \
	    tail -n 14 $(ECO_CHECKS)/taps/$$corner.log; \
	done; test $$failed -eq 0)

check-clock-taps-eco1: $(ECO_CHECKS)/taps.log
	@cat $<

# FLOORPLAN
# The ECO has no placed DEF of its own, so its final DEF is checked: the
# outline, utilization, pins, tile row, channels and halos as at placement,
# the layers of the routed wires as well, and the ECO's chains through the
# buffers that routing added.
ECO_FLOORPLAN_INPUTS := $(ECO_LAYOUT) $(ECO_CHAINS) $(TILE_BUILD)/views/omu_tile.lef signoff/omu.limits.toml \
	$(sort $(wildcard flow/omu/*.tcl)) scripts/check_floorplan.tcl
$(eval $(call content_stamp,$(ECO_CHECKS)/floorplan.sha256,$(ECO_FLOORPLAN_INPUTS)))
$(ECO_CHECKS)/floorplan.log: $(ECO_CHECKS)/floorplan.sha256
	$(call keep_log,LEVEL=omu DEF=$(ECO_LAYOUT) CHAINS=$(ECO_CHAINS) openroad -no_splash -exit scripts/check_floorplan.tcl)

check-floorplan-eco1: $(ECO_CHECKS)/floorplan.log
	@grep '^PASS\|^FAIL\|failed' $<

# FLAT TIMING AND CLOCK TREE
# The ECO's top with the release's tiles inside, at SS and FF.
ECO_FLAT_INPUTS := $(call level_netlist,omu_tile) $(call level_netlist,$(ECO_LEVEL)) \
	$(foreach corner,SS FF,$(call level_spef,omu_tile,$(corner)) $(call level_spef,$(ECO_LEVEL),$(corner))) \
	constraints/omu.func.sdc constraints/omu.shift.sdc scripts/flat_design.tcl
$(eval $(call content_stamp,$(ECO_CHECKS)/flat.sha256,$(ECO_FLAT_INPUTS) scripts/flat_timing.tcl))
$(eval $(call content_stamp,$(ECO_CHECKS)/clock.sha256,$(ECO_FLAT_INPUTS) scripts/clock_tree.tcl))

$(ECO_CHECKS)/flat.log: $(ECO_CHECKS)/flat.sha256
	@mkdir -p $(ECO_CHECKS)/flat
	$(call keep_log,failed=0; \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(call flat_session,scripts/flat_timing.tcl,$(mode),$(corner),$(ECO_LEVEL)/flat/$(mode)_$(corner),$(ECO_LEVEL)))) \
	    test $$failed -eq 0)

$(ECO_CHECKS)/clock.log: $(ECO_CHECKS)/clock.sha256
	@mkdir -p $(ECO_CHECKS)/clock
	$(call keep_log,failed=0; \
	    $(foreach corner,SS FF,$(call flat_session,scripts/clock_tree.tcl,func,$(corner),$(ECO_LEVEL)/clock/$(corner),$(ECO_LEVEL))) \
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
# As the release's hot-spot run, on the ECO's layout and its own copy of the
# configuration. The run is redone only when an input's content changes or
# its last run failed.
ECO_HOTSPOT_CONFIG := build/$(ECO_LEVEL)_hotspot.toml
ECO_HOTSPOT := build/signoff/$(ECO_LEVEL)-hotspot
$(ECO_HOTSPOT_CONFIG): signoff/$(ECO_LEVEL).toml signoff/omu.common.toml signoff/omu.limits.toml scripts/hotspot_config.py
	python3 scripts/hotspot_config.py $< west omu_tile=$(HOTSPOT_TILE_MW) > $@

ECO_HOTSPOT_INPUTS := build/signoff/version.txt $(ECO_RTL) $(ECO_BENCH) $(filter-out %.rst,$(sort $(wildcard models/*))) \
	$(ECO_HOTSPOT_CONFIG) designs/$(ECO_LEVEL).json $(wildcard constraints/omu.*.sdc) $(ECO_LAYOUT) \
	$(ECO_BUILD)/omu.gds $(TILE_BUILD)/omu_tile.gds $(TILE_VIEWS)
$(eval $(call content_stamp,$(ECO_HOTSPOT).sha256,$(ECO_HOTSPOT_INPUTS)))
$(ECO_HOTSPOT).status: $(ECO_HOTSPOT).sha256 build/signoff/omu_tile.status
	signoff run -j $(HOTSPOT_CORES) --only power,ir --out $(ECO_HOTSPOT) $(ECO_HOTSPOT_CONFIG) \
	    > build/signoff_$(ECO_LEVEL)-hotspot.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_$(ECO_LEVEL)-hotspot.log

hotspot-power-eco1: $(ECO_HOTSPOT).status
	@grep -qx 0 $< || { rm -f $<; echo "hot-spot run failed, see build/signoff_$(ECO_LEVEL)-hotspot.log"; false; }

# PICTURE
# The 208 new cells (named eco1_*) in the north band around u_config, the
# window that holds them all, beside the release's picture in doc/. The GUI
# waits for input after an error in its script, so a time-out ends it.
picture-eco1: doc/$(ECO_LEVEL).png
doc/$(ECO_LEVEL).png: $(ECO_LAYOUT) $(TILE_BUILD)/views/omu_tile.lef scripts/eco_picture.tcl
	DEF=$< AREA="110 160 380 185.49" HIGHLIGHT="eco1_*" WIDTH=1600 OUT=$@ QT_QPA_PLATFORM=offscreen timeout 600 \
	    openroad -gui -no_splash scripts/eco_picture.tcl > $(ECO_BUILD)/picture.log 2>&1

# IR MAPS
# Beside the release's pictures in doc/, named after the level.
ir-maps-eco1:
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)/ir doc/$(ECO_LEVEL)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)-hotspot/ir doc/$(ECO_LEVEL)_hotspot

# HAND-OFF
# The top's views of revision 1.1 in a folder of their own, named as the
# release's, since the top module is still omu. The tile's views are the
# release's. The abstract and the timing models are taken from the ECO's DEF,
# which the view scripts read from the build folder that they are given.
HANDOFF_ECO_BUILD := $(HANDOFF_SOURCE)/$(ECO_LEVEL)
HANDOFF_ECO_LAYOUT := $(HANDOFF_ECO_BUILD)/final.def
HANDOFF_ECO_HOTSPOT ?= $(HANDOFF_SIGNOFF)/$(ECO_LEVEL)-hotspot
HANDOFF_ECO := $(HANDOFF_OUT)/$(ECO_LEVEL)
HANDOFF_ECO_WORK := $(HANDOFF_WORK)/$(ECO_LEVEL)

handoff-eco1: $(HANDOFF_ECO)/SHA256SUMS

# make handoff writes and reads back both revisions' views.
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

$(HANDOFF_ECO)/omu.lef: $(HANDOFF_ECO_LAYOUT) $(HANDOFF_TILE_VIEWS)/omu_tile.lef flow/omu/views.tcl $(HANDOFF_WORK)/$(ECO_LEVEL).source
	@mkdir -p $(@D) $(HANDOFF_ECO_WORK)
	VIEW_OUT=$(@D) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) $(call layout,flow/omu/views.tcl,$(HANDOFF_ECO_BUILD),$(HANDOFF_ECO_WORK)/views.log)

$(HANDOFF_ECO)/omu_%.lib: $(HANDOFF_ECO_LAYOUT) $(HANDOFF_TILE_VIEWS)/omu_tile_%.lib flow/omu/liberty.tcl constraints/omu.func.sdc $(HANDOFF_WORK)/$(ECO_LEVEL).source
	@mkdir -p $(@D) $(HANDOFF_ECO_WORK)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_OUT=$(@D) VIEW_WORK=$(HANDOFF_ECO_WORK) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	    PARASITICS=$(HANDOFF_SIGNOFF)/$(ECO_LEVEL)/parasitics \
	    $(call layout,flow/omu/liberty.tcl,$(HANDOFF_ECO_BUILD),$(HANDOFF_ECO_WORK)/liberty_$*.log)

$(eval $(call handoff_level,omu,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO),$(ECO_LEVEL)))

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

HANDOFF_ECO_FILES := $(addprefix $(HANDOFF_ECO)/,omu.gds omu.lef omu.v omu.pg.v \
	omu.func.sdc omu.shift.sdc $(foreach corner,$(HANDOFF_CORNERS),omu_$(corner).lib omu_$(corner).spef) \
	activity/omu.virus.tcl activity/omu.hotspot.tcl ir/omu_virus_VDD.png ir/omu_hotspot_VDD.png)

$(eval $(call handoff_readback,omu,$(HANDOFF_ECO),8,$(HANDOFF_TILE_FILES) $(HANDOFF_ECO_FILES),$(ECO_LEVEL)))

.NOTINTERMEDIATE: $(HANDOFF_ECO_FILES) $(HANDOFF_WORK)/$(ECO_LEVEL).source $(HANDOFF_WORK)/$(ECO_LEVEL).readback \
	$(foreach part,$(handoff_parts),$(HANDOFF_ECO_WORK)/readback_$(part).log)
