# TOOL COMMANDS
# Every command line of the synthesis, layout and equivalence tools is here,
# so the Makefile names only steps.

SYNTH  := gatesyn
PNR    := laypnr
EQUIV  := eqcheck

# SYNTHESIS
# The environment carries the design's settings into tools/synth.tcl.
synth_command = DESIGN=$(DESIGN) SYNTH_DIR=$(1) THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(RTL_FILES)" \
	SDC_FUNC=$(SDC_FUNC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	$(SYNTH) tools/synth.tcl

# LAYOUT
# $(call pnr_command,SCRIPT,LOG)
pnr_command = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# EQUIVALENCE
# $(call equiv_command,FOLDER,PLACED_DB) has tools/eqcheck_job.sh write the
# reference, the netlist copy and the job. The checker runs in the real
# folder, since it refuses paths through links.
equiv_command = SYNTH=$(SYNTH) PNR=$(PNR) SYNTH_DIR=$(BUILD)/synth PLACED_DB=$(2) \
	tools/eqcheck_job.sh $(1) > $(BUILD)/logs/eqcheck_job.log 2>&1 \
	&& cd $$(cd $(1) && pwd -P) && $(EQUIV) --config job.yaml
