include tools/tools.mk
include models/model.mk
include checks.mk
include tools/sim.mk

TILE_BUILD := build/omu_tile
TOP_BUILD := build/omu

PACKAGE := rtl/omu_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

TILE_VIEWS := $(TILE_BUILD)/views/omu_tile.lef $(foreach corner,ss tt ff,$(TILE_BUILD)/views/omu_tile_$(corner).lib)
STREAM := python3 flow/lib/stream_gds.py

.PHONY: synth floorplan place cts route eco trim views gds pictures ir-maps signoff hotspot-power check-floorplan check-clock-taps scan-check clean FORCE
.DELETE_ON_ERROR:

synth: $(TILE_BUILD)/synth/synth.v $(TOP_BUILD)/synth/synth.v
floorplan: $(TILE_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.odb
place: $(TILE_BUILD)/place.odb $(TOP_BUILD)/place.odb
cts: $(TILE_BUILD)/cts.odb $(TOP_BUILD)/cts.odb
route: $(TILE_BUILD)/route.odb $(TOP_BUILD)/route.odb
eco: $(TOP_BUILD)/close.odb
trim: $(TOP_BUILD)/final.def
views: $(TILE_VIEWS) $(TOP_BUILD)/views/omu.lef
gds: $(TILE_BUILD)/omu_tile.gds $(TOP_BUILD)/omu.gds

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes. Each
# stamp holds the hashes of the inputs and is rewritten only when they differ,
# so a touched but unchanged file starts nothing.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# TILE
TILE_SYNTH_INPUTS := $(RTL) constraints/omu_tile.func.sdc tools/synth.tcl
$(eval $(call content_stamp,$(TILE_BUILD)/synth/inputs.sha256,$(TILE_SYNTH_INPUTS)))
$(TILE_BUILD)/synth/synth.v: $(TILE_BUILD)/synth/inputs.sha256
	$(call synthesize,omu_tile,$(TILE_BUILD)/synth,constraints/omu_tile.func.sdc,$(RTL))

TILE_SETUP := $(FLOW_LIB) flow/levels.tcl flow/omu_tile/setup.tcl constraints/omu_tile.func.sdc
TILE_FLOORPLAN_INPUTS := $(TILE_BUILD)/synth/synth.v $(TILE_SETUP) flow/omu_tile/floorplan.tcl flow/omu_tile/pdn.tcl
TILE_PLACE_INPUTS := $(TILE_BUILD)/floorplan.odb $(TILE_SETUP) flow/omu_tile/place.tcl
TILE_CTS_INPUTS := $(TILE_BUILD)/place.odb $(TILE_SETUP) flow/omu_tile/cts.tcl
TILE_ROUTE_INPUTS := $(TILE_BUILD)/cts.odb $(TILE_SETUP) flow/omu_tile/route.tcl
TILE_VIEWS_INPUTS := $(TILE_BUILD)/route.odb $(TILE_SETUP) flow/omu_tile/views.tcl

$(eval $(call content_stamp,$(TILE_BUILD)/floorplan.sha256,$(TILE_FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,$(TILE_BUILD)/place.sha256,$(TILE_PLACE_INPUTS)))
$(eval $(call content_stamp,$(TILE_BUILD)/cts.sha256,$(TILE_CTS_INPUTS)))
$(eval $(call content_stamp,$(TILE_BUILD)/route.sha256,$(TILE_ROUTE_INPUTS)))
$(eval $(call content_stamp,$(TILE_BUILD)/views/inputs.sha256,$(TILE_VIEWS_INPUTS)))

$(TILE_BUILD)/%.odb: $(TILE_BUILD)/%.sha256
	$(call layout,flow/omu_tile/$*.tcl,$(TILE_BUILD),$(TILE_BUILD)/$*.log)

# One session for each corner, so no view takes another corner's delays.
$(TILE_VIEWS) &: $(TILE_BUILD)/views/inputs.sha256
	$(foreach corner,SS TT FF,VIEW_CORNER=$(corner) $(call layout,flow/omu_tile/views.tcl,$(TILE_BUILD),$(TILE_BUILD)/views/views_$(corner).log) &&) true

# GDS by merging the kit's cell layouts into the routed DEF.
$(TILE_BUILD)/route.def: $(TILE_BUILD)/route.odb
$(TILE_BUILD)/omu_tile.gds: $(TILE_BUILD)/route.def flow/lib/stream_gds.py
	$(STREAM) omu_tile $< $@ > $(TILE_BUILD)/stream.log 2>&1

# TOP
TOP_SYNTH_INPUTS := $(RTL) constraints/omu.func.sdc tools/synth.tcl
$(eval $(call content_stamp,$(TOP_BUILD)/synth/inputs.sha256,$(TOP_SYNTH_INPUTS)))
$(TOP_BUILD)/synth/synth.v: $(TOP_BUILD)/synth/inputs.sha256
	$(call synthesize,omu,$(TOP_BUILD)/synth,constraints/omu.func.sdc,$(RTL),omu_tile)

TOP_SETUP := $(FLOW_LIB) flow/levels.tcl flow/omu/setup.tcl constraints/omu.func.sdc $(TILE_VIEWS)
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth/synth.v $(TOP_SETUP) flow/omu/floorplan.tcl flow/omu/pdn.tcl flow/omu/ports.tcl
TOP_PLACE_INPUTS := $(TOP_BUILD)/floorplan.odb $(TOP_SETUP) flow/omu/place.tcl
TOP_CTS_INPUTS := $(TOP_BUILD)/place.odb $(TOP_SETUP) flow/omu/cts.tcl
TOP_ROUTE_INPUTS := $(TOP_BUILD)/cts.odb $(TOP_SETUP) flow/omu/route.tcl
TOP_ECO_INPUTS := $(TOP_BUILD)/route.odb $(TOP_SETUP) flow/omu/eco.tcl flow/omu/ports.tcl
TOP_CLOSE_INPUTS := $(TOP_BUILD)/eco.odb $(TOP_SETUP) flow/omu/close.tcl flow/omu/ports.tcl

$(eval $(call content_stamp,$(TOP_BUILD)/floorplan.sha256,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,$(TOP_BUILD)/place.sha256,$(TOP_PLACE_INPUTS)))
$(eval $(call content_stamp,$(TOP_BUILD)/cts.sha256,$(TOP_CTS_INPUTS)))
$(eval $(call content_stamp,$(TOP_BUILD)/route.sha256,$(TOP_ROUTE_INPUTS)))
$(eval $(call content_stamp,$(TOP_BUILD)/eco.sha256,$(TOP_ECO_INPUTS)))
$(eval $(call content_stamp,$(TOP_BUILD)/close.sha256,$(TOP_CLOSE_INPUTS)))

$(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sha256
	$(call layout,flow/omu/$*.tcl,$(TOP_BUILD),$(TOP_BUILD)/$*.log)

# The ECO on the routed database, a closing route of the violations that it
# left, then the tap trim, which measures each trunk cell's other flavour on
# the sign-off extraction at SS, TT and FF, one corner a session, takes the
# swaps that keep the taps closest at all three and writes the top's final
# DEF. OpenROAD runs the trim: see flow/omu/trim.tcl.
$(TOP_BUILD)/close.def: $(TOP_BUILD)/close.odb
TOP_TRIM_INPUTS := $(TOP_BUILD)/close.def $(TOP_SETUP) flow/omu/trim.tcl flow/omu/trim_choose.py flow/omu/trim_write.tcl
$(eval $(call content_stamp,$(TOP_BUILD)/trim.sha256,$(TOP_TRIM_INPUTS)))
$(TOP_BUILD)/final.def: $(TOP_BUILD)/trim.sha256
	$(foreach corner,SS TT FF,CORNER=$(corner) BUILD=$(TOP_BUILD) openroad -no_splash -exit flow/omu/trim.tcl > $(TOP_BUILD)/trim_$(corner).log 2>&1 &&) true
	python3 flow/omu/trim_choose.py $(TOP_BUILD) SS TT FF > $(TOP_BUILD)/trim.log
	BUILD=$(TOP_BUILD) openroad -no_splash -exit flow/omu/trim_write.tcl > $(TOP_BUILD)/trim_write.log 2>&1

$(TOP_BUILD)/omu.gds: $(TOP_BUILD)/final.def $(TILE_BUILD)/views/omu_tile.lef $(TILE_BUILD)/omu_tile.gds flow/lib/stream_gds.py
	$(STREAM) omu $< $@ $(TILE_BUILD)/views/omu_tile.lef $(TILE_BUILD)/omu_tile.gds > $(TOP_BUILD)/stream.log 2>&1

$(TOP_BUILD)/views/omu.lef: $(TOP_BUILD)/close.odb flow/omu/views.tcl
	$(call layout,flow/omu/views.tcl,$(TOP_BUILD),$(TOP_BUILD)/views.log)

# REVISION 1.1
# The patch under eco/ applies to copies of rtl/ and tb/ in the build folder,
# whose sources release 1.0 keeps. The change reaches the layout as an ECO on
# release 1.0's final top: the patch module, synthesized alone, is placed,
# joined to the release's nets and routed by flow/omu/eco1.tcl. The full
# synthesis of the patched RTL is what equivalence compares against.
ECO_SOURCE := build/eco1
ECO_BUILD := build/omu-eco1
ECO_PATCH := eco/revision-1.1.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_BENCH := $(ECO_SOURCE)/tb/omu_ref.sv $(ECO_SOURCE)/tb/omu_tb.sv

ECO_RELEASE_BENCH := tb/omu_ref.sv tb/omu_tb.sv
$(eval $(call content_stamp,$(ECO_SOURCE)/inputs.sha256,$(RTL) $(ECO_RELEASE_BENCH) $(ECO_PATCH)))
$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)/tb
	cp -r rtl $(ECO_SOURCE)/
	cp $(ECO_RELEASE_BENCH) $(ECO_SOURCE)/tb/
	patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@
$(ECO_RTL) $(ECO_BENCH): $(ECO_SOURCE)/applied

ECO_SYNTH_INPUTS := $(ECO_RTL) constraints/omu.func.sdc tools/synth.tcl
$(eval $(call content_stamp,$(ECO_BUILD)/synth/inputs.sha256,$(ECO_SYNTH_INPUTS)))
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/inputs.sha256
	$(call synthesize,omu,$(ECO_BUILD)/synth,constraints/omu.func.sdc,$(ECO_RTL),omu_tile)

ECO_PATCH_SOURCES := $(ECO_SOURCE)/rtl/omu_pkg.sv eco/omu_config_patch.sv
$(eval $(call content_stamp,$(ECO_BUILD)/patch/inputs.sha256,$(ECO_PATCH_SOURCES) eco/omu_config_patch.sdc tools/synth.tcl))
$(ECO_BUILD)/patch/synth.v: $(ECO_BUILD)/patch/inputs.sha256
	$(call synthesize,omu_config_patch,$(ECO_BUILD)/patch,eco/omu_config_patch.sdc,$(ECO_PATCH_SOURCES))

$(ECO_BUILD)/patch/edits.tcl: $(ECO_BUILD)/patch/synth.v $(ECO_BUILD)/synth/synth.v flow/omu/eco1_edits.py
	python3 flow/omu/eco1_edits.py $(ECO_BUILD)/patch/synth.v $(ECO_BUILD)/synth/synth.v u_config $@

ECO_INPUTS := $(TOP_BUILD)/final.def $(TOP_BUILD)/scan_chains.txt $(ECO_BUILD)/patch/edits.tcl $(TOP_SETUP) \
    flow/omu/eco1.tcl tools/edits.tcl
$(eval $(call content_stamp,$(ECO_BUILD)/eco1.sha256,$(ECO_INPUTS)))
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco1.sha256
	START=$(TOP_BUILD)/final.def EDITS=$(ECO_BUILD)/patch/edits.tcl CHAINS_IN=$(TOP_BUILD)/scan_chains.txt \
	    $(call layout,flow/omu/eco1.tcl,$(ECO_BUILD),$(ECO_BUILD)/eco1.log)
$(ECO_BUILD)/eco1.odb $(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final.def
$(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/place.odb

$(ECO_BUILD)/omu.gds: $(ECO_BUILD)/final.def $(TILE_BUILD)/views/omu_tile.lef $(TILE_BUILD)/omu_tile.gds flow/lib/stream_gds.py
	$(STREAM) omu $< $@ $(TILE_BUILD)/views/omu_tile.lef $(TILE_BUILD)/omu_tile.gds > $(ECO_BUILD)/stream.log 2>&1

.PHONY: eco1
eco1: $(ECO_BUILD)/final.def $(ECO_BUILD)/omu.gds $(ECO_BUILD)/synth/synth.v

# CHECKS
# The scan shift runs on the routed netlists, the top's with the tiles inside.
scan-check: $(TILE_BUILD)/route.def $(TOP_BUILD)/final.def $(TILE_VIEWS)
	DEF=$(TILE_BUILD)/route.def scripts/scan_shift.sh omu_tile
	DEF=$(TOP_BUILD)/final.def TILE_DEF=$(TILE_BUILD)/route.def scripts/scan_shift.sh omu

# The top's clock taps on the routed wires, at most 10 ps apart at every corner.
check-clock-taps: $(TOP_BUILD)/final.def $(TILE_VIEWS)
	@mkdir -p build/checks/taps
	@failed=0; for corner in SS TT FF; do \
	    DEF=$< CORNER=$$corner openroad -no_splash -exit scripts/check_clock_taps.tcl > build/checks/taps/$$corner.log 2>&1 || failed=1; \
	    tail -n 14 build/checks/taps/$$corner.log; \
	done; test $$failed -eq 0

check-floorplan: $(TILE_BUILD)/place.def $(TOP_BUILD)/place.def
	LEVEL=omu_tile DEF=$(TILE_BUILD)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=omu DEF=$(TOP_BUILD)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl

$(TILE_BUILD)/place.def: $(TILE_BUILD)/place.odb
$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.odb

# PICTURES
pictures: doc/omu_tile.png doc/omu.png
doc/omu_tile.png: $(TILE_BUILD)/route.def scripts/layout_picture.tcl
	LEVEL=omu_tile DEF=$< WIDTH=240 OUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(TILE_BUILD)/picture.log 2>&1
doc/omu.png: $(TOP_BUILD)/final.def $(TILE_VIEWS) scripts/layout_picture.tcl
	LEVEL=omu DEF=$< WIDTH=960 OUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# SIGN-OFF
# The tile's run starts as soon as its GDS and views exist and goes on beside
# the top's layout; the top's run follows both, since it reads the tile's run
# on the same GDS, and revision 1.1's run follows the top's, so one top run
# goes at a time. The three hot-spot runs go beside them, and the own checks
# of both top layouts come after, three at a time. A level's run is redone only when the content
# of one of its inputs changes or its last run failed. Every level and check
# runs even where one fails, and the target fails at the end. SIGNOFF_FLAGS =
# --record writes the figures to runs/signoff.csv. Threads: the layout 8, the
# tile's run 6, the top's 11, each hot-spot run HOTSPOT_CORES (3).
SIGNOFF_FLAGS ?=
SIGNOFF_TILE_CORES ?= 6
SIGNOFF_TOP_CORES ?= 11
.PHONY: signoff-runs signoff-release

# make signoff signs off both speed grades, one after the other: release 1.0
# and revision 1.1 at 1.0 GHz here, the 1.1 GHz grade in grade.mk. Each
# target can also run alone, from its own clean checkout.
signoff:
	-$(MAKE) signoff-release; echo $$? > build/signoff.release
	-$(MAKE) signoff-1100; echo $$? > build/signoff.1100
	! cat build/signoff.release build/signoff.1100 | grep -qv '^0$$'

signoff-release:
	@mkdir -p build/signoff
	@for level in omu_tile omu omu-eco1; do \
	    grep -qx 0 build/signoff/$$level.status 2> /dev/null || rm -f build/signoff/$$level.status; \
	done
	-$(MAKE) -k -j 4 signoff-runs tile-hotspot-power hotspot-power hotspot-power-eco1; echo $$? > build/signoff.runs
	-$(MAKE) -k -j 3 scan-check check-clock-taps check-floorplan layout-checks bench-4state $(ECO_CHECK_TARGETS); \
	    echo $$? > build/signoff.checks
	cat build/signoff/omu_tile.status build/signoff/omu.status build/signoff/omu-eco1.status build/signoff.runs build/signoff.checks
	! cat build/signoff/omu_tile.status build/signoff/omu.status build/signoff/omu-eco1.status build/signoff.runs build/signoff.checks | grep -qv '^0$$'

signoff-runs: build/signoff/omu_tile.status build/signoff/omu.status build/signoff/omu-eco1.status

# What each level's run reads: its configuration, design, bench and models,
# constraints, the built views, and the sign-off command's version. The
# bench's and models' notes (*.rst) are read by no run, so an edit to them
# signs nothing off again.
build/signoff/version.txt: FORCE
	@mkdir -p $(@D)
	@signoff --version > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
SIGNOFF_COMMON := build/signoff/version.txt $(RTL) $(filter-out %.rst,$(sort $(wildcard tb/* models/*)))
SIGNOFF_TILE_INPUTS := $(SIGNOFF_COMMON) signoff/omu_tile.toml signoff/omu_tile.limits.toml designs/omu_tile.json \
    $(wildcard constraints/omu_tile.*.sdc) $(TILE_BUILD)/synth/synth.v $(TILE_BUILD)/route.def $(TILE_BUILD)/omu_tile.gds $(TILE_VIEWS)
SIGNOFF_TOP_INPUTS := $(SIGNOFF_COMMON) signoff/omu.toml signoff/omu.common.toml signoff/omu.limits.toml designs/omu.json \
    $(wildcard constraints/omu.*.sdc) $(TOP_BUILD)/synth/synth.v $(TOP_BUILD)/final.def $(TOP_BUILD)/omu.gds \
    $(TILE_BUILD)/omu_tile.gds $(TILE_VIEWS) build/signoff/omu_tile.status
$(eval $(call content_stamp,build/signoff/omu_tile.sha256,$(SIGNOFF_TILE_INPUTS)))
$(eval $(call content_stamp,build/signoff/omu.sha256,$(SIGNOFF_TOP_INPUTS)))
SIGNOFF_ECO_INPUTS := build/signoff/version.txt $(ECO_RTL) $(ECO_BENCH) $(filter-out %.rst,$(sort $(wildcard models/*))) \
    signoff/omu-eco1.toml signoff/omu.common.toml signoff/omu.limits.toml designs/omu-eco1.json \
    $(wildcard constraints/omu.*.sdc) $(ECO_BUILD)/synth/synth.v $(ECO_BUILD)/final.def $(ECO_BUILD)/omu.gds \
    $(TOP_BUILD)/final.def $(TILE_BUILD)/omu_tile.gds $(TILE_VIEWS) build/signoff/omu.status
$(eval $(call content_stamp,build/signoff/omu-eco1.sha256,$(SIGNOFF_ECO_INPUTS)))

# The sign-off runs stay off the line that calls make, which make -n would run.
build/signoff/omu_tile.status: build/signoff/omu_tile.sha256
	signoff run -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_FLAGS) signoff/omu_tile.toml > build/signoff_omu_tile.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_omu_tile.log

build/signoff/omu.status: build/signoff/omu.sha256 $(TOP_BUILD)/views/omu.lef
	signoff run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/omu.toml > build/signoff_omu.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_omu.log

# Revision 1.1 follows release 1.0's top, so one top run goes at a time.
build/signoff/omu-eco1.status: build/signoff/omu-eco1.sha256
	signoff run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/omu-eco1.toml > build/signoff_omu-eco1.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_omu-eco1.log

# HOT SPOT
# The top's power and IR on the bench's hot-spot west window, in which four
# adjacent tiles take two records a cycle with fills back to back. Every tile
# copy adds the power that the tile drew in that window (runs/omu_tile-hotspot.rst),
# a bound for the four tiles outside it. A partial run, in a folder of its own.
HOTSPOT_TILE_MW := 8.15
HOTSPOT_CORES ?= 3
hotspot-power: gds build/signoff/omu_tile.status
	python3 scripts/hotspot_config.py signoff/omu.toml west omu_tile=$(HOTSPOT_TILE_MW) > build/omu_hotspot.toml
	signoff run -j $(HOTSPOT_CORES) --only power,ir --out build/signoff/omu-hotspot build/omu_hotspot.toml

clean:
	rm -rf $(TILE_BUILD) $(TOP_BUILD)

FORCE:

include ci.mk
include handoff.mk
include eco1.mk
include grade.mk
