# TOOLS
# Every run is pinned to THREADS threads.
THREADS ?= 8
SYNTH_EFFORT ?= medium
FLOW_HOME ?= /opt/orfs/flow
export THREADS SYNTH_EFFORT FLOW_HOME

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# SYNTHESIS
# $(call synthesize,TOP,OUT,SDC,SOURCES,BLACKBOXES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(addprefix -blackbox ,$(5)) $(4) > $(2)/synth.log 2>&1

# LAYOUT
# $(call layout,SCRIPT,BUILD,LOG): one stage script, run from the project root.
layout = BUILD=$(2) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(3) 2>&1

# SIMULATION
# $(call simulate,FILELIST,TOP,SEED,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# EQUIVALENCE
# $(call equivalence,FOLDER,JOB,LOG): the job and its inputs lie below FOLDER.
equivalence = cd $(1) && $(EQUIV_TOOL) --config $(2) > $(3) 2>&1
