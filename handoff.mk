# HAND-OFF
# Sign-off is not rerun here, so make signoff, make hotspot-power and make
# tile-hotspot-power come first. A frozen copy of build/ can be named as
# HANDOFF_SOURCE.
HANDOFF_SOURCE ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_SIGNOFF ?= $(HANDOFF_SOURCE)/signoff
HANDOFF_TILE_HOTSPOT ?= $(HANDOFF_SIGNOFF)/omu_tile-hotspot
HANDOFF_TOP_HOTSPOT ?= $(HANDOFF_SIGNOFF)/omu-hotspot

HANDOFF_TILE_BUILD := $(HANDOFF_SOURCE)/omu_tile
HANDOFF_TOP_BUILD := $(HANDOFF_SOURCE)/omu
HANDOFF_TILE_VIEWS := $(HANDOFF_TILE_BUILD)/views
HANDOFF_TILE_LAYOUT := $(HANDOFF_TILE_BUILD)/route.def
HANDOFF_TOP_LAYOUT := $(HANDOFF_TOP_BUILD)/final.def
HANDOFF_TILE := $(HANDOFF_OUT)/omu_tile
HANDOFF_TOP := $(HANDOFF_OUT)/omu
HANDOFF_WORK := $(HANDOFF_OUT)/work

HANDOFF_CORNERS := ss tt ff
HANDOFF_SOURCE_CHECK := python3 scripts/handoff_source.py
HANDOFF_ACTIVITY := python3 scripts/handoff_activity.py
HANDOFF_READBACK := openroad -threads 1 -no_splash -exit scripts/handoff_readback.tcl

# $(call handoff_logged,COMMAND,LOG) shows the read-back lines if COMMAND fails.
handoff_logged = $(1) > $(2) 2>&1 || { grep -h 'READBACK\|ERROR\|Error' $(2); false; }

.PHONY: handoff tile-hotspot-power

handoff: $(HANDOFF_TILE)/SHA256SUMS $(HANDOFF_TOP)/SHA256SUMS

# SIGN-OFF RUNS
# Each run must have passed on the very layout that is handed off.
$(HANDOFF_WORK)/omu_tile.source: $(HANDOFF_TILE_LAYOUT) $(HANDOFF_SIGNOFF)/omu_tile/report.json scripts/handoff_source.py
	@mkdir -p $(@D)
	$(HANDOFF_SOURCE_CHECK) $(HANDOFF_SIGNOFF)/omu_tile $(TILE_BUILD)/route.def $< > $@

$(HANDOFF_WORK)/omu.source: $(HANDOFF_TOP_LAYOUT) $(HANDOFF_SIGNOFF)/omu/report.json scripts/handoff_source.py
	@mkdir -p $(@D)
	$(HANDOFF_SOURCE_CHECK) $(HANDOFF_SIGNOFF)/omu $(TOP_BUILD)/final.def $< > $@

$(HANDOFF_SIGNOFF)/%/report.json:
	@echo "$@ is missing: run the sign-off of that level first" >&2
	@false

# TILE
$(HANDOFF_TILE)/omu_tile.gds: $(HANDOFF_TILE_BUILD)/omu_tile.gds $(HANDOFF_WORK)/omu_tile.source
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/omu_tile.lef: $(HANDOFF_TILE_VIEWS)/omu_tile.lef $(HANDOFF_WORK)/omu_tile.source
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/omu_tile_%.lib: $(HANDOFF_TILE_VIEWS)/omu_tile_%.lib $(HANDOFF_WORK)/omu_tile.source
	@mkdir -p $(@D)
	cp $< $@

# TOP
# The flow's own abstract is taken from the signed-off DEF as well.
$(TOP_BUILD)/views/omu.lef: $(TOP_BUILD)/final.def

$(HANDOFF_TOP)/omu.gds: $(HANDOFF_TOP_BUILD)/omu.gds $(HANDOFF_WORK)/omu.source
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/omu.lef: $(HANDOFF_TOP_LAYOUT) $(HANDOFF_TILE_VIEWS)/omu_tile.lef flow/omu/views.tcl $(HANDOFF_WORK)/omu.source
	@mkdir -p $(@D) $(HANDOFF_WORK)/omu
	VIEW_OUT=$(@D) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) $(call layout,flow/omu/views.tcl,$(HANDOFF_TOP_BUILD),$(HANDOFF_WORK)/omu/views.log)

# One session for each corner, so no model takes another corner's delays.
$(HANDOFF_TOP)/omu_%.lib: $(HANDOFF_TOP_LAYOUT) $(HANDOFF_TILE_VIEWS)/omu_tile_%.lib flow/omu/liberty.tcl constraints/omu.func.sdc $(HANDOFF_WORK)/omu.source
	@mkdir -p $(@D) $(HANDOFF_WORK)/omu
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_OUT=$(@D) VIEW_WORK=$(HANDOFF_WORK)/omu TILE_VIEWS=$(HANDOFF_TILE_VIEWS) PARASITICS=$(HANDOFF_SIGNOFF)/omu/parasitics \
		$(call layout,flow/omu/liberty.tcl,$(HANDOFF_TOP_BUILD),$(HANDOFF_WORK)/omu/liberty_$*.log)

# BOTH LEVELS
# $(call handoff_level,LEVEL,LAYOUT,FOLDER,RUN,SDC,TILE_VIEWS): netlists,
# self-contained SDC per mode, parasitics and activity of one level, from its
# sign-off run RUN. A level of another speed grade gives its constraints
# (SDC) and its tile's views (TILE_VIEWS), which are otherwise LEVEL's own
# and HANDOFF_TILE_VIEWS.
define handoff_level
$(3)/$(1).v $(3)/$(1).pg.v $(3)/$(1).func.sdc &: $(2) $(or $(6),$(HANDOFF_TILE_VIEWS))/omu_tile.lef scripts/handoff_timing.tcl constraints/$(or $(5),$(1)).func.sdc $(HANDOFF_WORK)/$(4).source
	@mkdir -p $(3) $(HANDOFF_WORK)/$(4)
	LEVEL=$(1)$(if $(5), SDC_LEVEL=$(5)) MODE=func DEF=$(2) OUT=$(3) TILE_VIEWS=$(or $(6),$(HANDOFF_TILE_VIEWS)) PARASITICS=$(HANDOFF_SIGNOFF)/$(4)/parasitics \
		$(call layout,scripts/handoff_timing.tcl,$(HANDOFF_SOURCE),$(HANDOFF_WORK)/$(4)/timing_func.log)

$(3)/$(1).shift.sdc: $(2) $(or $(6),$(HANDOFF_TILE_VIEWS))/omu_tile.lef scripts/handoff_timing.tcl constraints/$(or $(5),$(1)).shift.sdc $(HANDOFF_WORK)/$(4).source
	@mkdir -p $(3) $(HANDOFF_WORK)/$(4)
	LEVEL=$(1)$(if $(5), SDC_LEVEL=$(5)) MODE=shift DEF=$(2) OUT=$(3) TILE_VIEWS=$(or $(6),$(HANDOFF_TILE_VIEWS)) PARASITICS=$(HANDOFF_SIGNOFF)/$(4)/parasitics \
		$(call layout,scripts/handoff_timing.tcl,$(HANDOFF_SOURCE),$(HANDOFF_WORK)/$(4)/timing_shift.log)

$(3)/$(1)_%.spef: $(HANDOFF_WORK)/$(4).source
	@mkdir -p $(3)
	cp $(HANDOFF_SIGNOFF)/$(4)/parasitics/$$(shell echo $$* | tr a-z A-Z).spef $$@
endef

$(eval $(call handoff_level,omu_tile,$(HANDOFF_TILE_LAYOUT),$(HANDOFF_TILE),omu_tile))
$(eval $(call handoff_level,omu,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP),omu))

# ACTIVITY
# The virus is the workload run that set each level's IR figure. The tile's
# copy is u_tile0 in the top's run.
$(HANDOFF_TILE)/activity/omu_tile.virus.tcl: $(HANDOFF_WORK)/omu_tile.source scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_SIGNOFF)/omu_tile $(TILE_BUILD)/route.def $(HANDOFF_TILE_LAYOUT) $@

$(HANDOFF_TILE)/activity/omu_tile.hotspot.tcl: $(HANDOFF_TILE_HOTSPOT)/report.json scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_TILE_HOTSPOT) $(TILE_BUILD)/route.def $(HANDOFF_TILE_LAYOUT) $@

$(HANDOFF_TOP)/activity/omu.virus.tcl: $(HANDOFF_WORK)/omu.source scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_SIGNOFF)/omu $(TOP_BUILD)/final.def $(HANDOFF_TOP_LAYOUT) $@

$(HANDOFF_TOP)/activity/omu.hotspot.tcl: $(HANDOFF_TOP_HOTSPOT)/report.json scripts/handoff_activity.py
	$(HANDOFF_ACTIVITY) $(HANDOFF_TOP_HOTSPOT) $(TOP_BUILD)/final.def $(HANDOFF_TOP_LAYOUT) $@

# IR MAPS
# make ir-maps draws the same pictures into doc/.
$(HANDOFF_TILE)/ir/omu_tile_virus_VDD.png: $(HANDOFF_WORK)/omu_tile.source scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/omu_tile/ir $(@D)/omu_tile_virus

$(HANDOFF_TILE)/ir/omu_tile_hotspot_VDD.png: $(HANDOFF_TILE_HOTSPOT)/report.json scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_TILE_HOTSPOT)/ir $(@D)/omu_tile_hotspot

$(HANDOFF_TOP)/ir/omu_virus_VDD.png: $(HANDOFF_WORK)/omu.source scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/omu/ir $(@D)/omu_virus

$(HANDOFF_TOP)/ir/omu_hotspot_VDD.png: $(HANDOFF_TOP_HOTSPOT)/report.json scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(HANDOFF_TOP_HOTSPOT)/ir $(@D)/omu_hotspot

ir-maps:
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/omu_tile/ir doc/omu_tile
	python3 scripts/ir_map.py $(HANDOFF_TILE_HOTSPOT)/ir doc/omu_tile_hotspot
	python3 scripts/ir_map.py $(HANDOFF_SIGNOFF)/omu/ir doc/omu
	python3 scripts/ir_map.py $(HANDOFF_TOP_HOTSPOT)/ir doc/omu_hotspot

# READ-BACK
# Every view is read once by the tool that consumes it, in fresh sessions:
# the GDS by KLayout, the LEF and Liberty by OpenROAD with the platform, the
# netlists linked against them with the parasitics, constraints and activity.
HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/,omu_tile.gds omu_tile.lef omu_tile.v omu_tile.pg.v \
	omu_tile.func.sdc omu_tile.shift.sdc $(foreach corner,$(HANDOFF_CORNERS),omu_tile_$(corner).lib omu_tile_$(corner).spef) \
	activity/omu_tile.virus.tcl activity/omu_tile.hotspot.tcl ir/omu_tile_virus_VDD.png ir/omu_tile_hotspot_VDD.png)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,omu.gds omu.lef omu.v omu.pg.v \
	omu.func.sdc omu.shift.sdc $(foreach corner,$(HANDOFF_CORNERS),omu_$(corner).lib omu_$(corner).spef) \
	activity/omu.virus.tcl activity/omu.hotspot.tcl ir/omu_virus_VDD.png ir/omu_hotspot_VDD.png)

# $(call handoff_readback,LEVEL,FOLDER,TILE_COPIES,FILES,RUN,TILE_FOLDER): one
# log a part, the parts side by side, and the record of run RUN once every
# part passed. A top reads its tile's handed-off views from TILE_FOLDER, or
# from HANDOFF_TILE where it is not given.
handoff_parts := gds abstract netlist supply $(addprefix parasitics_,$(HANDOFF_CORNERS))
define handoff_readback
$(HANDOFF_WORK)/$(5)/readback_gds.log: $(4) scripts/handoff_gds.py
	$$(call handoff_logged,python3 scripts/handoff_gds.py $(1) $(2)/$(1).gds $(2)/$(1).lef $(3),$$@.new)
	mv $$@.new $$@

$(HANDOFF_WORK)/$(5)/readback_%.log: $(4) scripts/handoff_readback.tcl
	$$(call handoff_logged,LEVEL=$(1) DIR=$(2) TILE_DIR=$(or $(6),$(HANDOFF_TILE)) PART=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) $(HANDOFF_READBACK),$$@.new)
	mv $$@.new $$@

$(HANDOFF_WORK)/$(5).readback: $(foreach part,$(handoff_parts),$(HANDOFF_WORK)/$(5)/readback_$(part).log) $(4)
	! grep -H 'ERROR\|READBACK FAIL' $$(filter %.log,$$^)
	grep -h '^READBACK' $$(filter %.log,$$^) > $$@
endef

$(eval $(call handoff_readback,omu_tile,$(HANDOFF_TILE),,$(HANDOFF_TILE_FILES),omu_tile))
$(eval $(call handoff_readback,omu,$(HANDOFF_TOP),8,$(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES),omu))

# The project's makefiles treat every file as secondary, which would leave a
# deleted view missing, so the hand-off's own files are made again.
.NOTINTERMEDIATE: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) \
	$(foreach level,omu_tile omu,$(HANDOFF_WORK)/$(level).source $(HANDOFF_WORK)/$(level).readback \
		$(foreach part,$(handoff_parts),$(HANDOFF_WORK)/$(level)/readback_$(part).log))

$(HANDOFF_OUT)/%/SHA256SUMS: $(HANDOFF_WORK)/%.readback
	cd $(HANDOFF_OUT)/$* && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# TILE HOT SPOT
# The tile's power and IR alone on the hot-spot west window, in which u_tile0
# takes two records a cycle with fills back to back.
tile-hotspot-power: $(TILE_BUILD)/omu_tile.gds
	python3 scripts/hotspot_config.py signoff/omu_tile.toml west > build/omu_tile_hotspot.toml
	signoff run -j $(HOTSPOT_CORES) --only power,ir --out build/signoff/omu_tile-hotspot build/omu_tile_hotspot.toml
