# LAYOUT CHECKS
# Flat timing across the hierarchy, the SLVT share and the clock tree, none of
# which the sign-off run judges. A level is read from its last sign-off run
# where that run is newer than its DEF, else from the DEF of its last stage.
CHECKS_BUILD := build/checks
# The last stage of each level: the tile's routing, the top's tap trim.
CHECK_STAGE_omu_tile ?= route
CHECK_STAGE_omu ?= final

# $(call keep_log,COMMAND): COMMAND's output goes to the target, which is
# kept only where COMMAND passed. A failed log is shown and left as .failed.
keep_log = { $(1); } > $@.new 2>&1 && mv $@.new $@ || { cat $@.new; mv $@.new $@.failed; false; }

signed_off = $(shell test build/signoff/$(1)/layout/final.v -nt build/$(1)/$(CHECK_STAGE_$(1)).def && echo yes)
level_netlist = $(if $(call signed_off,$(1)),build/signoff/$(1)/layout/final.v,$(CHECKS_BUILD)/$(1)/$(CHECK_STAGE_$(1)).v)
level_spef = $(if $(call signed_off,$(1)),build/signoff/$(1)/parasitics/$(2).spef,$(CHECKS_BUILD)/$(1)/$(CHECK_STAGE_$(1)).spef)

FLAT_INPUTS := $(call level_netlist,omu_tile) $(call level_netlist,omu) \
    $(foreach corner,SS FF,$(call level_spef,omu_tile,$(corner)) $(call level_spef,omu,$(corner)))

.PHONY: layout-checks check-flat-timing check-slvt check-clock-tree

layout-checks: check-flat-timing check-slvt check-clock-tree

# NETLIST AND PARASITICS OF A STAGE
# A revision's layout (omu-eco1) is exported as a layout of its design (omu).
# A level of another speed grade names its design, constraints and tile level
# in LEVEL_DESIGN_x, LEVEL_SDC_x and LEVEL_TILE_x, which the release's levels
# leave unset.
level_design = $(or $(LEVEL_DESIGN_$(1)),$(firstword $(subst -, ,$(1))))
level_env = $(if $(LEVEL_SDC_$(1)), SDC_LEVEL=$(LEVEL_SDC_$(1)))$(if $(LEVEL_TILE_$(1)), TILE_VIEWS=build/$(LEVEL_TILE_$(1))/views)
$(CHECKS_BUILD)/%.v $(CHECKS_BUILD)/%.spef: build/%.def scripts/export_level.tcl scripts/write_netlist.tcl
	@mkdir -p $(@D)
	LEVEL=$(call level_design,$(patsubst %/,%,$(dir $*)))$(call level_env,$(patsubst %/,%,$(dir $*))) DEF=$< OUT=$(CHECKS_BUILD)/$*.v SPEF=$(CHECKS_BUILD)/$*.spef \
	    openroad -no_splash -exit scripts/export_level.tcl > $(CHECKS_BUILD)/$*.export.log 2>&1

# FLAT SESSIONS
# $(call flat_session,SCRIPT,MODE,CORNER,NAME,TOP,TILE,SDC): one mode and
# corner a session, with TOP as the top's level and TILE as its tile's
# (omu_tile where not given). SDC names the top's constraints where they are
# not omu's. Its report is printed, or a failure where it wrote none. A
# session holds the whole design with its parasitics, so it takes one of the
# slots of the top runs (Makefile).
flat_session = rm -f $(CHECKS_BUILD)/$(4).rpt; \
    $(TOP_SLOT) env MODE=$(2) CORNER=$(3) REPORT=$(CHECKS_BUILD)/$(4).rpt$(if $(7), SDC_LEVEL=$(7)) \
    TILE_NETLIST=$(call level_netlist,$(or $(6),omu_tile)) TOP_NETLIST=$(call level_netlist,$(5)) \
    TILE_SPEF=$(call level_spef,$(or $(6),omu_tile),$(3)) TOP_SPEF=$(call level_spef,$(5),$(3)) \
    $(call layout,$(1),$(CHECKS_BUILD),$(CHECKS_BUILD)/$(4).log) || failed=1; \
    cat $(CHECKS_BUILD)/$(4).rpt 2> /dev/null || echo "FAIL $(4): no report, see $(CHECKS_BUILD)/$(4).log";

check-flat-timing: $(FLAT_INPUTS) scripts/flat_design.tcl scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_BUILD)/flat
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call flat_session,scripts/flat_timing.tcl,$(mode),$(corner),flat/$(mode)_$(corner),omu))) \
	test $$failed -eq 0

check-clock-tree: $(FLAT_INPUTS) scripts/flat_design.tcl scripts/clock_tree.tcl
	@mkdir -p $(CHECKS_BUILD)/clock
	@failed=0; \
	$(foreach corner,SS FF,$(call flat_session,scripts/clock_tree.tcl,func,$(corner),clock/$(corner),omu)) \
	test $$failed -eq 0

check-slvt: $(call level_netlist,omu_tile) $(call level_netlist,omu) scripts/slvt_share.py
	python3 scripts/slvt_share.py omu_tile=$(call level_netlist,omu_tile) omu=$(call level_netlist,omu)
