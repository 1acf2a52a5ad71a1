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
# so a touched but unchanged file starts nothing. The new hashes go to a file
# named after the shell's process, as two makes may check one stamp at once.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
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
TOP_ROUTE_INPUTS := $(TOP_BUILD)/cts.odb $(TOP_SETUP) flow/omu/route.tcl tools/nets.tcl tools/repair.tcl
TOP_ECO_INPUTS := $(TOP_BUILD)/route.odb $(TOP_SETUP) flow/omu/eco.tcl flow/omu/ports.tcl tools/edits.tcl
TOP_CLOSE_INPUTS := $(TOP_BUILD)/eco.odb $(TOP_SETUP) flow/omu/close.tcl flow/omu/ports.tcl tools/edits.tcl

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
# The patches under eco/ apply in order to copies of rtl/ and tb/ in the build
# folder, whose sources release 1.0 keeps: revision 1.1's CALL_COUNT register,
# then the repairs of the core reset, the result pick and the followers of the
# port slices. The patched RTL is laid out twice: at 1.0 GHz as revision 1.1
# (eco1.mk) and at 909 ps as the 1.1 GHz grade (grade.mk), on the grade's
# tiles in both.
ECO_SOURCE := build/eco1
ECO_PATCHES := eco/revision-1.1.patch eco/repairs.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_BENCH := $(ECO_SOURCE)/tb/omu_ref.sv $(ECO_SOURCE)/tb/omu_tb.sv

ECO_RELEASE_BENCH := tb/omu_ref.sv tb/omu_tb.sv
$(eval $(call content_stamp,$(ECO_SOURCE)/inputs.sha256,$(RTL) $(ECO_RELEASE_BENCH) $(ECO_PATCHES)))
$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)/tb
	cp -r rtl $(ECO_SOURCE)/
	cp $(ECO_RELEASE_BENCH) $(ECO_SOURCE)/tb/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(patch) &&) true
	touch $@
$(ECO_RTL) $(ECO_BENCH): $(ECO_SOURCE)/applied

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
# the top's layout, and the top's run follows both, since it reads the tile's
# run on the same GDS. The hot-spot runs go beside them, and the own checks of
# the top layout come after, three at a time. A level's run is redone only
# when the content of one of its inputs changes or its last run failed. Every
# level and check runs even where one fails, and the target fails at the end.
# SIGNOFF_FLAGS = --record writes the figures to runs/signoff.csv. Threads:
# the layout 8, the tile's run 6, the top's 8, each hot-spot run
# HOTSPOT_CORES (3).
SIGNOFF_FLAGS ?=
SIGNOFF_TILE_CORES ?= 6
SIGNOFF_TOP_CORES ?= 8
.PHONY: signoff-runs signoff-release

# Every run of a whole top, hot-spot runs and flat timing sessions included,
# holds one of TOP_SLOTS slots, whichever target started it, and takes a free
# slot only while SLOT_FREE_GB of memory are available. A top's sign-off
# process held 15.8 GB, and three such runs beside a top's layout ran the
# machine out of its 47 GB (runs/repairs.rst), so at most two go at once,
# and each starts only with 18 GB free.
TOP_SLOTS ?= 2
SLOT_FREE_GB ?= 18
TOP_SLOT := SLOT_FREE_GB=$(SLOT_FREE_GB) scripts/run_slot.sh build/signoff/slots $(TOP_SLOTS)

# make signoff signs off both speed grades side by side: release 1.0 here,
# and the 1.1 GHz grade with revision 1.1 at 1.0 GHz, which share its tile, in
# grade.mk and eco1.mk. What both
# read is made first, in one make: the release's tile views and top floorplan
# (the grade's frozen check reads the floorplan), the bench's clock gate model
# and the sign-off version, with the grade's tile laid out beside them. The
# release's target then runs at a lower priority, as the grade's is the
# longer. Each target can also run alone, from its own clean checkout.
signoff:
	@mkdir -p build/signoff
	-$(MAKE) -j 2 build/signoff/version.txt $(ICG_MODEL) $(TOP_BUILD)/floorplan.def $(GRADE_TILE_VIEWS) \
	    $(GRADE_TILE_BUILD)/omu_tile.gds; echo $$? > build/signoff.shared
	-{ nice -n 5 $(MAKE) signoff-release > build/signoff-release.log 2>&1; echo $$? > build/signoff.release; } & \
	{ $(MAKE) signoff-1100 > build/signoff-1100.log 2>&1; echo $$? > build/signoff.1100; }; wait
	tail -n 12 build/signoff-release.log build/signoff-1100.log
	! cat build/signoff.shared build/signoff.release build/signoff.1100 | grep -qv '^0$$'

signoff-release:
	@mkdir -p build/signoff
	@for level in omu_tile omu; do \
	    grep -qx 0 build/signoff/$$level.status 2> /dev/null || rm -f build/signoff/$$level.status; \
	done
	-$(MAKE) -k -j 4 signoff-runs tile-hotspot-power hotspot-power; echo $$? > build/signoff.runs
	-$(MAKE) -k -j 3 scan-check check-clock-taps check-floorplan layout-checks bench-4state; \
	    echo $$? > build/signoff.checks
	cat build/signoff/omu_tile.status build/signoff/omu.status build/signoff.runs build/signoff.checks
	! cat build/signoff/omu_tile.status build/signoff/omu.status build/signoff.runs build/signoff.checks | grep -qv '^0$$'

signoff-runs: build/signoff/omu_tile.status build/signoff/omu.status

# What each level's run reads: its configuration, design, bench and models,
# constraints, the built views, and the sign-off command's version. The
# bench's and models' notes (*.rst) are read by no run, so an edit to them
# signs nothing off again.
build/signoff/version.txt: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; signoff --version > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
SIGNOFF_COMMON := build/signoff/version.txt $(RTL) $(filter-out %.rst,$(sort $(wildcard tb/* models/*)))
SIGNOFF_TILE_INPUTS := $(SIGNOFF_COMMON) signoff/omu_tile.toml signoff/omu_tile.limits.toml designs/omu_tile.json \
    $(wildcard constraints/omu_tile.*.sdc) $(TILE_BUILD)/synth/synth.v $(TILE_BUILD)/route.def $(TILE_BUILD)/omu_tile.gds $(TILE_VIEWS)
SIGNOFF_TOP_INPUTS := $(SIGNOFF_COMMON) signoff/omu.toml signoff/omu.common.toml signoff/omu.limits.toml designs/omu.json \
    $(wildcard constraints/omu.*.sdc) $(TOP_BUILD)/synth/synth.v $(TOP_BUILD)/final.def $(TOP_BUILD)/omu.gds \
    $(TILE_BUILD)/omu_tile.gds $(TILE_VIEWS) build/signoff/omu_tile.status
$(eval $(call content_stamp,build/signoff/omu_tile.sha256,$(SIGNOFF_TILE_INPUTS)))
$(eval $(call content_stamp,build/signoff/omu.sha256,$(SIGNOFF_TOP_INPUTS)))

# The sign-off runs stay off the line that calls make, which make -n would run.
build/signoff/omu_tile.status: build/signoff/omu_tile.sha256
	signoff run -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_FLAGS) signoff/omu_tile.toml > build/signoff_omu_tile.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_omu_tile.log

build/signoff/omu.status: build/signoff/omu.sha256 $(TOP_BUILD)/views/omu.lef
	$(TOP_SLOT) signoff run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/omu.toml > build/signoff_omu.log 2>&1; echo $$? > $@
	tail -n 3 build/signoff_omu.log

# HOT SPOT
# The top's power and IR on the bench's hot-spot west window, in which four
# adjacent tiles take two records a cycle with fills back to back. Every tile
# copy adds the power that the tile drew in that window (runs/omu_tile-hotspot.rst),
# a bound for the four tiles outside it. A partial run, in a folder of its own.
HOTSPOT_TILE_MW := 8.15
HOTSPOT_CORES ?= 3
hotspot-power: gds build/signoff/omu_tile.status
	python3 scripts/hotspot_config.py signoff/omu.toml west omu_tile=$(HOTSPOT_TILE_MW) > build/omu_hotspot.toml
	$(TOP_SLOT) signoff run -j $(HOTSPOT_CORES) --only power,ir --out build/signoff/omu-hotspot build/omu_hotspot.toml

clean:
	rm -rf $(TILE_BUILD) $(TOP_BUILD)

FORCE:

include ci.mk
include handoff.mk
include grade.mk
include eco1.mk
