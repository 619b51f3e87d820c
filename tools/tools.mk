# TOOL COMMANDS
# Every command line of the synthesis, layout and equivalence tools is here,
# so the Makefile names only steps.

SYNTH  := gatesyn
PNR    := laypnr
EQUIV  := eqcheck

# SYNTHESIS
# The environment carries the design's settings into tools/synth.tcl.
# $(call synth_command,FOLDER[,HIERARCHY,CONSTRAINTS]): HIERARCHY is flat
# (the default), kept or grouped.
synth_command = DESIGN=$(DESIGN) SYNTH_DIR=$(1) THREADS=$(THREADS) RTL_DEFINES="$(RTL_DEFINES)" \
	SYNTH_HIERARCHY=$(if $(2),$(2),flat) \
	SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(RTL_FILES)" \
	SDC_FUNC=$(if $(3),$(3),$(SDC_FUNC)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	$(SYNTH) tools/synth.tcl

# LAYOUT
# The router's own repair on extracted wires is a hook of the routing stage.
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# $(call pnr_command,SCRIPT,LOG)
pnr_command = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# EQUIVALENCE
# $(call equiv_command,FOLDER,PLACED_DB) has tools/eqcheck_job.sh write the
# reference, the netlist copy and the job. The checker runs in the real
# folder, since it refuses paths through links.
equiv_command = SYNTH=$(SYNTH) PNR=$(PNR) SYNTH_DIR=$(BUILD)/synth PLACED_DB=$(2) \
	tools/eqcheck_job.sh $(1) > $(BUILD)/logs/eqcheck_job.log 2>&1 \
	&& cd $$(cd $(1) && pwd -P) && $(EQUIV) --config job.yaml

# $(call netlist_equiv_command,FOLDER,REFERENCE,NETLIST) proves two
# synthesized netlists equal.
netlist_equiv_command = tools/eqcheck_netlists.sh $(1) $(2) $(3)

# $(call unit_equiv_command,FOLDER,MODULES) proves each module's working copy
# equal to its release copy from reset on, both written by
# formal/release_units.sh. FOLDER/MODULE/result gets the outcome.
unit_equiv_command = tools/eqcheck_units.sh $(1) $(2)

# $(call unit_equiv_13_command,FOLDER,MODULES) does the same for the folder
# written by formal/release_13_units.sh, with scan_en held at 0 and the
# clocks, resets, boxes and SRAM models of each module's setup file.
unit_equiv_13_command = tools/eqcheck_units_13.sh $(1) $(2)

# SIMULATION
# $(call sim_command,TOP,FILES AND PLUSARGS,LOG) runs in four states from X
# and exits non-zero on $error, $fatal or a failed assertion. The kit's cell
# models stand in for the clock mux and clock gate in RTL runs, and for every
# cell in netlist runs, with their timing left out.
SIM := poppy
SIM_THREADS ?= 2
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_CELL_MODELS := -DFUNCTIONAL -DUNIT_DELAY= -nospecify -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v

sim_command = $(SIM) sim --threads $(SIM_THREADS) --top $(1) +incdir+rtl $(RTL_DEFINES:%=+define+%) $(SIM_CELL_MODELS) $(2) > $(3) 2>&1

# ECO PATCH
# $(call patch_synth_command,RTL,NETLIST) builds a patch from the spare
# fabric's logic kinds alone, timed by the SDC beside the RTL.
patch_synth_command = PATCH_TOP=$(basename $(notdir $(1))) PATCH_RTL=$(1) PATCH_SDC=$(basename $(1)).sdc PATCH_NETLIST=$(2) \
	LIB_SLOW=$(LIB_SLOW) TECH_LEF=$(TECH_LEF) $(SYNTH) tools/synth_patch.tcl
