# 1.1 GHZ GRADE
# Revision 1.1's RTL laid out again at a 909 ps clock, as omu_tile_1100 and
# omu_1100. The same stage scripts run as for release 1.0. LEVEL names the
# level, whose constraints set the period and whose settings are in
# flow/levels.tcl, and BUILD its folder. The top reads the grade's tile views.
GRADE_TILE := omu_tile_1100
GRADE_TOP := omu_1100
GRADE_TILE_BUILD := build/$(GRADE_TILE)
GRADE_TOP_BUILD := build/$(GRADE_TOP)
GRADE_TILE_VIEWS := $(GRADE_TILE_BUILD)/views/omu_tile.lef $(foreach corner,ss tt ff,$(GRADE_TILE_BUILD)/views/omu_tile_$(corner).lib)
LEVELS := flow/levels.tcl

.PHONY: grade grade-tile grade-top

grade: grade-tile grade-top
grade-tile: $(GRADE_TILE_BUILD)/route.def $(GRADE_TILE_BUILD)/omu_tile.gds $(GRADE_TILE_VIEWS)
grade-top: $(GRADE_TOP_BUILD)/final.def $(GRADE_TOP_BUILD)/omu.gds $(GRADE_TOP_BUILD)/views/omu.lef

# TILE
GRADE_TILE_SDC := constraints/$(GRADE_TILE).func.sdc
$(eval $(call content_stamp,$(GRADE_TILE_BUILD)/synth/inputs.sha256,$(ECO_RTL) $(GRADE_TILE_SDC) tools/synth.tcl))
$(GRADE_TILE_BUILD)/synth/synth.v: $(GRADE_TILE_BUILD)/synth/inputs.sha256
	$(call synthesize,omu_tile,$(GRADE_TILE_BUILD)/synth,$(GRADE_TILE_SDC),$(ECO_RTL))

GRADE_TILE_SETUP := $(FLOW_LIB) $(LEVELS) flow/levels/$(GRADE_TILE).tcl flow/omu_tile/setup.tcl $(GRADE_TILE_SDC)
$(eval $(call content_stamp,$(GRADE_TILE_BUILD)/floorplan.sha256,$(GRADE_TILE_BUILD)/synth/synth.v $(GRADE_TILE_SETUP) flow/omu_tile/floorplan.tcl flow/omu_tile/pdn.tcl))
$(eval $(call content_stamp,$(GRADE_TILE_BUILD)/place.sha256,$(GRADE_TILE_BUILD)/floorplan.odb $(GRADE_TILE_SETUP) flow/omu_tile/place.tcl))
$(eval $(call content_stamp,$(GRADE_TILE_BUILD)/cts.sha256,$(GRADE_TILE_BUILD)/place.odb $(GRADE_TILE_SETUP) flow/omu_tile/cts.tcl))
$(eval $(call content_stamp,$(GRADE_TILE_BUILD)/route.sha256,$(GRADE_TILE_BUILD)/cts.odb $(GRADE_TILE_SETUP) flow/omu_tile/route.tcl))
$(eval $(call content_stamp,$(GRADE_TILE_BUILD)/views/inputs.sha256,$(GRADE_TILE_BUILD)/route.odb $(GRADE_TILE_SETUP) flow/omu_tile/views.tcl))

$(GRADE_TILE_BUILD)/%.odb: $(GRADE_TILE_BUILD)/%.sha256
	LEVEL=$(GRADE_TILE) $(call layout,flow/omu_tile/$*.tcl,$(GRADE_TILE_BUILD),$(GRADE_TILE_BUILD)/$*.log)

$(GRADE_TILE_VIEWS) &: $(GRADE_TILE_BUILD)/views/inputs.sha256
	$(foreach corner,SS TT FF,LEVEL=$(GRADE_TILE) VIEW_CORNER=$(corner) \
	    $(call layout,flow/omu_tile/views.tcl,$(GRADE_TILE_BUILD),$(GRADE_TILE_BUILD)/views/views_$(corner).log) &&) true

$(GRADE_TILE_BUILD)/route.def: $(GRADE_TILE_BUILD)/route.odb
$(GRADE_TILE_BUILD)/place.def: $(GRADE_TILE_BUILD)/place.odb
$(GRADE_TILE_BUILD)/scan_chains.txt: $(GRADE_TILE_BUILD)/place.odb
$(GRADE_TILE_BUILD)/omu_tile.gds: $(GRADE_TILE_BUILD)/route.def flow/lib/stream_gds.py
	$(STREAM) omu_tile $< $@ > $(GRADE_TILE_BUILD)/stream.log 2>&1

# TOP
GRADE_TOP_SDC := constraints/$(GRADE_TOP).func.sdc
$(eval $(call content_stamp,$(GRADE_TOP_BUILD)/synth/inputs.sha256,$(ECO_RTL) $(GRADE_TOP_SDC) tools/synth.tcl))
$(GRADE_TOP_BUILD)/synth/synth.v: $(GRADE_TOP_BUILD)/synth/inputs.sha256
	$(call synthesize,omu,$(GRADE_TOP_BUILD)/synth,$(GRADE_TOP_SDC),$(ECO_RTL),omu_tile)

GRADE_TOP_SETUP := $(FLOW_LIB) $(LEVELS) flow/levels/$(GRADE_TOP).tcl flow/omu/setup.tcl $(GRADE_TOP_SDC) $(GRADE_TILE_VIEWS)
$(eval $(call content_stamp,$(GRADE_TOP_BUILD)/floorplan.sha256,$(GRADE_TOP_BUILD)/synth/synth.v $(GRADE_TOP_SETUP) flow/omu/floorplan.tcl flow/omu/pdn.tcl flow/omu/ports.tcl $(TOP_BUILD)/floorplan.def))
$(eval $(call content_stamp,$(GRADE_TOP_BUILD)/place.sha256,$(GRADE_TOP_BUILD)/floorplan.odb $(GRADE_TOP_SETUP) flow/omu/place.tcl))
$(eval $(call content_stamp,$(GRADE_TOP_BUILD)/cts.sha256,$(GRADE_TOP_BUILD)/place.odb $(GRADE_TOP_SETUP) flow/omu/cts.tcl))
$(eval $(call content_stamp,$(GRADE_TOP_BUILD)/route.sha256,$(GRADE_TOP_BUILD)/cts.odb $(GRADE_TOP_SETUP) flow/omu/route.tcl tools/nets.tcl tools/repair.tcl))
$(eval $(call content_stamp,$(GRADE_TOP_BUILD)/eco.sha256,$(GRADE_TOP_BUILD)/route.odb $(GRADE_TOP_SETUP) flow/omu/eco.tcl flow/omu/ports.tcl tools/edits.tcl))
$(eval $(call content_stamp,$(GRADE_TOP_BUILD)/close.sha256,$(GRADE_TOP_BUILD)/eco.odb $(GRADE_TOP_SETUP) flow/omu/close.tcl flow/omu/ports.tcl tools/edits.tcl))

GRADE_TOP_ENV := LEVEL=$(GRADE_TOP) TILE_VIEWS=$(GRADE_TILE_BUILD)/views
$(GRADE_TOP_BUILD)/%.odb: $(GRADE_TOP_BUILD)/%.sha256
	$(GRADE_TOP_ENV) $(call layout,flow/omu/$*.tcl,$(GRADE_TOP_BUILD),$(GRADE_TOP_BUILD)/$*.log)

$(GRADE_TOP_BUILD)/close.def: $(GRADE_TOP_BUILD)/close.odb
$(GRADE_TOP_BUILD)/place.def: $(GRADE_TOP_BUILD)/place.odb
$(GRADE_TOP_BUILD)/scan_chains.txt: $(GRADE_TOP_BUILD)/place.odb
$(eval $(call content_stamp,$(GRADE_TOP_BUILD)/trim.sha256,$(GRADE_TOP_BUILD)/close.def $(GRADE_TOP_SETUP) flow/omu/trim.tcl flow/omu/trim_choose.py flow/omu/trim_write.tcl))
$(GRADE_TOP_BUILD)/final.def: $(GRADE_TOP_BUILD)/trim.sha256
	$(foreach corner,SS TT FF,$(GRADE_TOP_ENV) CORNER=$(corner) BUILD=$(GRADE_TOP_BUILD) \
	    openroad -no_splash -exit flow/omu/trim.tcl > $(GRADE_TOP_BUILD)/trim_$(corner).log 2>&1 &&) true
	python3 flow/omu/trim_choose.py $(GRADE_TOP_BUILD) SS TT FF > $(GRADE_TOP_BUILD)/trim.log
	$(GRADE_TOP_ENV) BUILD=$(GRADE_TOP_BUILD) openroad -no_splash -exit flow/omu/trim_write.tcl > $(GRADE_TOP_BUILD)/trim_write.log 2>&1

$(GRADE_TOP_BUILD)/omu.gds: $(GRADE_TOP_BUILD)/final.def $(GRADE_TILE_BUILD)/views/omu_tile.lef $(GRADE_TILE_BUILD)/omu_tile.gds flow/lib/stream_gds.py
	$(STREAM) omu $< $@ $(GRADE_TILE_BUILD)/views/omu_tile.lef $(GRADE_TILE_BUILD)/omu_tile.gds > $(GRADE_TOP_BUILD)/stream.log 2>&1

$(GRADE_TOP_BUILD)/views/omu.lef: $(GRADE_TOP_BUILD)/final.def flow/omu/views.tcl
	$(GRADE_TOP_ENV) $(call layout,flow/omu/views.tcl,$(GRADE_TOP_BUILD),$(GRADE_TOP_BUILD)/views.log)

# SIGN-OFF
# As the release's: the tile's run goes beside the top's layout, the top's
# run follows it, the hot-spot runs go beside them, and the own checks come
# after, three at a time. Revision 1.1's layout at 1.0 GHz and its run
# (eco1.mk) go beside the grade's top, and its checks beside the grade's. The
# release's top floorplan is built for the top's frozen check, and with it the
# release's tile views, which that floorplan reads.
.PHONY: signoff-1100 signoff-runs-1100
SIGNOFF_1100_LEVELS := $(GRADE_TILE) $(GRADE_TOP) omu-eco1
signoff-1100:
	@mkdir -p build/signoff
	@for level in $(SIGNOFF_1100_LEVELS); do \
	    grep -qx 0 build/signoff/$$level.status 2> /dev/null || rm -f build/signoff/$$level.status; \
	done
	-$(MAKE) -k -j 4 signoff-runs-1100 hotspot-power-1100 hotspot-power-eco1; echo $$? > build/signoff.runs-1100
	-$(MAKE) -k -j 3 $(GRADE_CHECK_TARGETS) $(ECO_CHECK_TARGETS); echo $$? > build/signoff.checks-1100
	cat $(foreach level,$(SIGNOFF_1100_LEVELS),build/signoff/$(level).status) build/signoff.runs-1100 build/signoff.checks-1100
	! cat $(foreach level,$(SIGNOFF_1100_LEVELS),build/signoff/$(level).status) build/signoff.runs-1100 build/signoff.checks-1100 \
	    | grep -qv '^0$$'

signoff-runs-1100: $(foreach level,$(SIGNOFF_1100_LEVELS),build/signoff/$(level).status)

GRADE_SIGNOFF_COMMON := build/signoff/version.txt $(ECO_RTL) $(ECO_BENCH) $(filter-out %.rst,$(sort $(wildcard models/*)))
GRADE_SIGNOFF_TILE_INPUTS := $(GRADE_SIGNOFF_COMMON) signoff/$(GRADE_TILE).toml signoff/$(GRADE_TILE).limits.toml designs/$(GRADE_TILE).json \
    $(wildcard constraints/$(GRADE_TILE).*.sdc) $(GRADE_TILE_BUILD)/synth/synth.v $(GRADE_TILE_BUILD)/route.def \
    $(GRADE_TILE_BUILD)/omu_tile.gds $(GRADE_TILE_VIEWS)
GRADE_SIGNOFF_TOP_INPUTS := $(GRADE_SIGNOFF_COMMON) signoff/$(GRADE_TOP).toml signoff/omu.common.toml signoff/$(GRADE_TOP).limits.toml \
    designs/$(GRADE_TOP).json $(wildcard constraints/$(GRADE_TOP).*.sdc) $(GRADE_TOP_BUILD)/synth/synth.v $(GRADE_TOP_BUILD)/final.def \
    $(GRADE_TOP_BUILD)/omu.gds $(GRADE_TILE_BUILD)/omu_tile.gds $(GRADE_TILE_VIEWS) $(TOP_BUILD)/floorplan.def \
    build/signoff/$(GRADE_TILE).status
$(eval $(call content_stamp,build/signoff/$(GRADE_TILE).sha256,$(GRADE_SIGNOFF_TILE_INPUTS)))
$(eval $(call content_stamp,build/signoff/$(GRADE_TOP).sha256,$(GRADE_SIGNOFF_TOP_INPUTS)))
$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.odb

build/signoff/$(GRADE_TILE).status: build/signoff/$(GRADE_TILE).sha256
	signoff run -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_FLAGS) signoff/$(GRADE_TILE).toml > build/signoff_$(GRADE_TILE).log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_$(GRADE_TILE).log

build/signoff/$(GRADE_TOP).status: build/signoff/$(GRADE_TOP).sha256 $(GRADE_TOP_BUILD)/views/omu.lef
	$(TOP_SLOT) signoff run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/$(GRADE_TOP).toml > build/signoff_$(GRADE_TOP).log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_$(GRADE_TOP).log


# CI
# The grade's tile through its views, with the early run of its placement,
# and the grade's top through synthesis, with its early run, which reads the
# grade's tile views. The release's top floorplan, which only the frozen
# check reads, is not built in CI.
GRADE_CI_STEPS := synth-tile-1100 place-tile-1100 views-tile-1100 early-tile-1100 synth-top-1100 early-top-1100
CI_OTHER_STEPS += $(GRADE_CI_STEPS)
.PHONY: $(addprefix ci-,$(GRADE_CI_STEPS))

ci-synth-tile-1100: $(GRADE_TILE_BUILD)/synth/synth.v
	@$(call ci_done,synth-tile-1100)

ci-place-tile-1100: $(GRADE_TILE_BUILD)/place.def ci-synth-tile-1100
	@$(call ci_done,place-tile-1100,synth-tile-1100)

ci-views-tile-1100: $(GRADE_TILE_VIEWS) ci-place-tile-1100
	@$(call ci_done,views-tile-1100,place-tile-1100)

ci-early-tile-1100: ci-place-tile-1100
	@signoff run signoff/$(GRADE_TILE).toml -j $(CI_EARLY_CORES) --early $(GRADE_TILE_BUILD)/place.def \
		--out build/signoff/ci-early-$(GRADE_TILE) $(call ci_log,early-tile-1100,place-tile-1100)
	@$(call ci_done,early-tile-1100,place-tile-1100)

ci-synth-top-1100: $(GRADE_TOP_BUILD)/synth/synth.v
	@$(call ci_done,synth-top-1100)

ci-early-top-1100: ci-synth-top-1100 ci-views-tile-1100
	@signoff run signoff/$(GRADE_TOP).toml -j $(CI_EARLY_CORES) --early $(GRADE_TOP_BUILD)/synth/synth.v \
		--out build/signoff/ci-early-$(GRADE_TOP) $(call ci_log,early-top-1100,synth-top-1100 views-tile-1100)
	@$(call ci_done,early-top-1100,synth-top-1100 views-tile-1100)

include grade_checks.mk
