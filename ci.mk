include tools/equiv.mk

# CI SETTINGS
# CI builds the tile through its timing views and the top through synthesis,
# and runs the sign-off function checks and the early constraint checks beside
# that flow; coverage runs from the RTL freeze on. Flow stages keep their
# THREADS, so CI builds what a local build does.
#
# The mutants of each level are the longest chain, as their bench build holds
# a testbench unit that compiles on one core for about nine minutes. They run
# in a sign-off run of their own, so that their single-core steps never wait
# for cores behind the other function checks' bench builds, and every other
# step runs at a lower priority.
CI_JOBS ?= 10
CI_NICE ?= 10
CI_MUTANT_TOP_CORES ?= 10
CI_MUTANT_TILE_CORES ?= 6
CI_FUNCTION_CORES ?= 8
CI_EARLY_CORES ?= 2
CI_FUNCTION_CHECKS := lock,design,bench,coverage
CI_LOG := build/ci
CI_MUTANT_STEPS := mutants-top mutants-tile
CI_OTHER_STEPS := function-top function-tile function-eco1 synth-tile synth-top place-tile views-tile \
	gate-tile netlist-tile equiv-tile floorplan early-tile early-top
CI_STEPS = $(CI_MUTANT_STEPS) $(CI_OTHER_STEPS)

.PHONY: ci gate-tile equiv-tile check-floorplan-ci $(addprefix ci-,$(CI_STEPS))

# STEP RECORD
# A step records its own time, counted from the end of the last step it waits
# for (AFTER, else the start of CI), and the time at which it ended.
# $(call ci_record,STEP,AFTER,VERDICT)
ci_record = now=$$(date +%s); begin=$$(cat $(if $(2),$(patsubst %,$(CI_LOG)/%.done,$(2)),$(CI_LOG)/start) | sort -n | tail -n 1); \
	printf '%-14s %-5s %5d s, ended at %5d s\n' $(1) $(3) $$((now - begin)) $$((now - $$(cat $(CI_LOG)/start))) \
	>> $(CI_LOG)/times.txt

# $(call ci_done,STEP,AFTER)
ci_done = $(call ci_record,$(1),$(2),pass); echo $$now > $(CI_LOG)/$(1).done

# $(call ci_log,STEP,AFTER): sends a command's output to the step's log, and
# shows its last line, or its end if the command fails.
ci_log = > $(CI_LOG)/$(1).log 2>&1; status=$$?; if [ $$status -ne 0 ]; then \
	$(call ci_record,$(1),$(2),FAIL); tail -n 25 $(CI_LOG)/$(1).log; exit $$status; fi; \
	tail -n 1 $(CI_LOG)/$(1).log

# $(call ci_make,STEPS,JOBS)
ci_make = $(MAKE) --no-print-directory --keep-going --output-sync=target -j $(2) $(addprefix ci-,$(1))

# Every step runs, also after another has failed, so one run shows every
# failure. A step that records no pass fails CI, whether it failed itself or
# waited for one that did.
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG) && date +%s > $(CI_LOG)/start
	@$(call ci_make,$(CI_MUTANT_STEPS),2) & mutants=$$!; \
	nice -n $(CI_NICE) $(call ci_make,$(CI_OTHER_STEPS),$(CI_JOBS)); status=$$?; \
	wait $$mutants || status=1; \
	echo "CI STEPS"; cat $(CI_LOG)/times.txt; \
	for step in $(CI_STEPS); do \
		test -f $(CI_LOG)/$$step.done || { grep -q "^$$step " $(CI_LOG)/times.txt || echo "$$step did not pass"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "CI PASS" || { echo "CI FAIL"; exit 1; }

# SIGN-OFF FUNCTION CHECKS
ci-mutants-top:
	@signoff run signoff/omu.toml -j $(CI_MUTANT_TOP_CORES) --only mutants \
		--out build/signoff/ci-mutants-omu $(call ci_log,mutants-top)
	@$(call ci_done,mutants-top)

ci-mutants-tile:
	@signoff run signoff/omu_tile.toml -j $(CI_MUTANT_TILE_CORES) --only mutants \
		--out build/signoff/ci-mutants-omu_tile $(call ci_log,mutants-tile)
	@$(call ci_done,mutants-tile)

ci-function-top:
	@signoff run signoff/omu.toml -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_CHECKS) \
		--out build/signoff/ci-omu $(call ci_log,function-top)
	@$(call ci_done,function-top)

ci-function-tile:
	@signoff run signoff/omu_tile.toml -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_CHECKS) \
		--out build/signoff/ci-omu_tile $(call ci_log,function-tile)
	@$(call ci_done,function-tile)

# Revision 1.1: the patches applied to copies of rtl/ and tb/, then the
# design, bench and coverage checks of the patched RTL. Its mutants run only
# in make signoff, as a third mutant run would take CI past its 20 minutes.
ci-function-eco1: $(ECO_RTL) $(ECO_BENCH)
	@signoff run signoff/omu-eco1.toml -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_CHECKS) \
		--out build/signoff/ci-omu-eco1 $(call ci_log,function-eco1)
	@$(call ci_done,function-eco1)

# FLOW
ci-synth-tile: $(TILE_BUILD)/synth/synth.v
	@$(call ci_done,synth-tile)

ci-synth-top: $(TOP_BUILD)/synth/synth.v
	@$(call ci_done,synth-top)

ci-place-tile: $(TILE_BUILD)/place.odb ci-synth-tile
	@$(call ci_done,place-tile,synth-tile)

# The top's early run reads these views, as it does in a local build.
ci-views-tile: $(TILE_VIEWS) ci-place-tile
	@$(call ci_done,views-tile,place-tile)

ci-gate-tile: gate-tile ci-place-tile
	@$(call ci_done,gate-tile,place-tile)

ci-netlist-tile: $(TILE_BUILD)/place.v ci-place-tile
	@$(call ci_done,netlist-tile,place-tile)

ci-equiv-tile: equiv-tile ci-netlist-tile
	@$(call ci_done,equiv-tile,netlist-tile)

ci-floorplan: check-floorplan-ci ci-place-tile
	@$(call ci_done,floorplan,place-tile)

# EARLY CONSTRAINT CHECKS
ci-early-tile: ci-place-tile
	@signoff run signoff/omu_tile.toml -j $(CI_EARLY_CORES) --early $(TILE_BUILD)/place.def \
		--out build/signoff/ci-early-omu_tile $(call ci_log,early-tile,place-tile)
	@$(call ci_done,early-tile,place-tile)

ci-early-top: ci-synth-top ci-views-tile
	@signoff run signoff/omu.toml -j $(CI_EARLY_CORES) --early $(TOP_BUILD)/synth/synth.v \
		--out build/signoff/ci-early-omu $(call ci_log,early-top,synth-top views-tile)
	@$(call ci_done,early-top,synth-top views-tile)

# PLACED TILE GATE
# Stops on an unconstrained endpoint, a constraint that matches nothing, an
# illegal block or an unconnected supply pin.
gate-tile: $(TILE_BUILD)/place.odb flow/omu_tile/gate.tcl flow/lib/gate.tcl
	$(call layout,flow/omu_tile/gate.tcl,$(TILE_BUILD),$(TILE_BUILD)/gate.log) \
		|| { status=$$?; tail -n 15 $(TILE_BUILD)/gate.log; exit $$status; }

# TILE EQUIVALENCE
# The placed and stitched netlist against the RTL, with the scan outputs taken
# off both and scan_en and test_mode held low. TILE_EQUIV_NETLIST can name
# another netlist of the tile. Only a proof passes: a run that ends without an
# answer fails as a difference does.
TILE_CLOCKS = $(shell python3 -c 'import json, sys; print(*[clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]])' designs/omu_tile.json)
TILE_EQUIV_NETLIST ?= $(TILE_BUILD)/place.v
TILE_EQUIV = $(or $(realpath $(TILE_BUILD)),$(error $(TILE_BUILD) is missing))/equiv

$(TILE_BUILD)/place.v: $(TILE_BUILD)/place.odb flow/omu_tile/netlist.tcl
	$(call layout,flow/omu_tile/netlist.tcl,$(TILE_BUILD),$(TILE_BUILD)/netlist.log)

equiv-tile: $(TILE_EQUIV_NETLIST) $(TILE_BUILD)/synth/synth.v $(EQUIV_TEMPLATE)
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/inputs
	$(call equiv_reference,omu_tile,$(TILE_EQUIV),$(RTL),scan_out)
	$(call equiv_netlist,$(TILE_EQUIV_NETLIST),$(TILE_EQUIV),scan_out)
	$(call equiv_hints,$(TILE_BUILD)/synth/stages,$(TILE_EQUIV))
	$(call equiv_job,omu_tile,$(TILE_EQUIV),$(TILE_CLOCKS))
	$(call equivalence,$(TILE_EQUIV),job.yaml,run.log) \
		|| { status=$$?; tail -n 12 $(TILE_EQUIV)/run.log; exit $$status; }
	@tail -n 1 $(TILE_EQUIV)/run.log

# FLOORPLAN CHECK
# The placed tile in full. The top is not placed in CI, so only its flow
# settings are checked.
check-floorplan-ci: $(TILE_BUILD)/place.def
	LEVEL=omu_tile DEF=$(TILE_BUILD)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl; tile=$$?; \
	LEVEL=omu SETTINGS_ONLY=1 openroad -no_splash -exit scripts/check_floorplan.tcl; top=$$?; \
	test $$tile -eq 0 && test $$top -eq 0
