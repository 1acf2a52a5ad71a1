EQUIV_TEMPLATE := tools/eqcheck.job.in

# EQUIVALENCE INPUTS
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder. FOLDER must therefore be a real path, and every input is written
# into FOLDER/inputs.
EQUIV_BUDGET_S ?= 900
EQUIV_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,SEQ_LVT_SS_nldm_220123.lib \
	AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
	OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_close := )
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(1)))

# $(call equiv_reference,TOP,FOLDER,SOURCES,REMOVED_PORTS)
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	$(addprefix --remove-port ,$(4)) --findings $(2)/ref.findings -o $(2)/inputs/ref.v $(3) > $(2)/ref.log 2>&1

# $(call equiv_netlist,NETLIST,FOLDER,REMOVED_PORTS)
# Each removed output leaves the port list and becomes a wire, so the gates
# that drove it stay and drive nothing. A port that the edit missed stops the
# run: the edit expects the layout's netlist writer, one port a line.
equiv_netlist = sed $(foreach port,$(3),-e '/^ *$(port),$$/d' \
	-e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}$(port);$$/ wire \1$(port);/') $(1) > $(2)/inputs/net.v \
	$(foreach port,$(3),&& grep -Eq '^ wire .*[ ]$(port);$$' $(2)/inputs/net.v \
	&& ! grep -Eq '^ *$(port)(,|$(equiv_close);)$$' $(2)/inputs/net.v)

# $(call equiv_hints,STAGES,FOLDER): real copies, as links are refused
equiv_hints = rm -rf $(2)/inputs/stages && cp -rL $(1) $(2)/inputs/stages

# $(call equiv_job,TOP,FOLDER,CLOCKS)
# With several clocks the control rule is off, so glitches and crossings are
# left to the sign-off checks.
equiv_job = sed -e 's|@TOP@|$(1)|' -e 's|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|' \
	-e 's|@CLOCKS@|$(call equiv_list,$(3))|' -e 's|@CONTROL_RULE@|$(if $(word 2,$(3)),off,on)|' \
	-e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $(EQUIV_TEMPLATE) > $(2)/job.yaml
