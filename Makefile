DESIGN  := atwater_bf
THREADS ?= 8

# REVISION
# One source tree builds both revisions. The final one adds the
# discriminators' fourth result beat and is laid on the base revision's
# frozen floorplan.
REVISION ?= base
ifeq ($(REVISION),base)
RTL_DEFINES      :=
SIGNOFF_CONFIG   := signoff/$(DESIGN).toml
FLOORPLAN_SCRIPT := flow/floorplan.tcl
else ifeq ($(REVISION),final)
RTL_DEFINES      := FINAL_REVISION
SIGNOFF_CONFIG   := signoff/$(DESIGN)_final.toml
FLOORPLAN_SCRIPT := flow/floorplan_frozen.tcl
else ifeq ($(REVISION),base_s1)
RTL_DEFINES      := BASE_STEPPING_1
SIGNOFF_CONFIG   := signoff/$(DESIGN)_base_s1.toml
FLOORPLAN_SCRIPT := flow/floorplan.tcl
else
$(error REVISION is base, final or base_s1)
endif
BUILD ?= build/$(REVISION)

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDES := $(sort $(wildcard rtl/*.vh))
SDC_FUNC  := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SDC_HELPER_DIR := /opt/signoff

# FROZEN FLOORPLAN
# Written from the base revision's floorplan by make frozen-floorplan and
# committed. The final revision's flow reads it.
FROZEN_FLOORPLAN := floorplan/$(DESIGN)_base.def.gz

# SPARE FABRIC
# Written from the base floorplan by make spare-table and committed. Both
# revisions place it before global placement.
SPARE_TABLE ?= floorplan/spare_cells.csv

# KIT
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS  := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

LIB_SLOW     := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST     := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL  := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
KIT          := build/kit
SRAM_LIBS    := $(SRAM_MACROS:%=$(KIT)/%_TT_1p8V_25C.lib)
SLOW_LIBS    := $(LIB_SLOW) $(SRAM_LIBS)
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SRAM_LEFS    := $(SRAM_MACROS:%=$(KIT)/%.lef)
CELL_LEFS    := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane

# Probe and power-domain cells are barred as in the platform. The enable
# flip-flops are barred too, because their scan twins are slow and large and a
# plain scan flip-flop behind a mux repairs better.
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

OUT := $(BUILD)
export DESIGN OUT THREADS PLATFORM_DIR TECH_LEF CELL_LEFS LIB_SLOW LIB_FAST LIB_TYPICAL SRAM_LIBS
export DONT_USE_CELLS SDC_FUNC SDC_SHIFT RC_RULES_DIR RTL_FILES RTL_DEFINES SPARE_TABLE

include tools/tools.mk

.PHONY: ci-stepping ci-run-base ci-run-final ci-run-base_s1 spare-table equivalence-signed-off equivalence-signed-off-bad pin-table sizing ci-revision check-frozen-placed views frozen-floorplan check-frozen check-frozen-bad all synth floorplan place cts route eco final gds signoff ci ci-bench ci-flow check-floorplan check-floorplan-bad equivalence early picture handoff checks scan-shift scan-shift-bad xcheck xcheck-bad check-targets clean FORCE
FORCE:

all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds a hash of its inputs and is replaced only when the hash moves.
# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# RUN-TIME VIEWS
# The SRAM Liberty copies drop the 0.04 ns slew limit on address and mask
# pins, which no cell meets. The SDC sets the limit that applies instead.
$(KIT)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM LEFs give their input pins no gate area, so nets into them could
# break the antenna rule unseen. The copies give each input pin 0.06 um2.
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
$(eval $(call stamp,synth,$(RTL_FILES) $(RTL_INCLUDES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(SRAM_LEFS),$(DONT_USE_CELLS) $(RTL_DEFINES)))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/synth
	@mkdir -p $(@D) $(BUILD)/logs
	$(call synth_command,$(BUILD)/synth) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@tools/summary.sh synth $(BUILD)/logs/synth.log

synth: $(BUILD)/synth/$(DESIGN).v

# SIZING
# Two builds that keep the modules give the cells, area and flip-flops of
# each unit (runs/sizing.csv). The crossing exceptions name registers by
# flat path, so these builds read a copy of the constraints with the module
# borders written as hierarchy separators.
SIZING := $(BUILD)/sizing

sizing: $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(SIZING)
	sed -E '/get_cells/{:a; s/(u_[a-z0-9_]*)\./\1\//; ta}' $(SDC_FUNC) > $(SIZING)/$(DESIGN)_func.sdc
	$(call synth_command,$(SIZING)/kept,kept,$(SIZING)/$(DESIGN)_func.sdc) > $(SIZING)/kept.log 2>&1
	$(call synth_command,$(SIZING)/grouped,grouped,$(SIZING)/$(DESIGN)_func.sdc) > $(SIZING)/grouped.log 2>&1
	python3 scripts/unit_sizes.py --netlist $(SIZING)/kept/$(DESIGN).v \
	    --grouped $(SIZING)/grouped/$(DESIGN).v --flat $(BUILD)/synth/$(DESIGN).v --top $(DESIGN) \
	    --liberty $(SLOW_LIBS) \
	    --expand u_correlator u_rls_engine u_rls_engine.u_datapath u_steering u_apb_config \
	    > $(SIZING)/sizing.csv
	@echo "$(SIZING)/sizing.csv written"

# FLOORPLAN AND POWER GRID
FLOORPLAN_INPUTS.base  := flow/floorplan.tcl flow/pdn.tcl
FLOORPLAN_INPUTS.final := flow/floorplan_frozen.tcl $(FROZEN_FLOORPLAN)
FLOORPLAN_INPUTS.base_s1 := $(FLOORPLAN_INPUTS.base)
$(eval $(call stamp,floorplan,$(BUILD)/synth/$(DESIGN).v flow/setup.tcl $(FLOORPLAN_INPUTS.$(REVISION)) $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_LIBS) $(SRAM_LEFS)))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN).v FROZEN_FLOORPLAN=$(FROZEN_FLOORPLAN) \
	    $(call pnr_command,$(FLOORPLAN_SCRIPT),$(BUILD)/logs/floorplan.log)
	@tools/summary.sh layout $(BUILD)/logs/floorplan.log

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# GLOBAL PLACEMENT AND SCAN
$(eval $(call stamp,place,$(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/place.tcl flow/spares.tcl $(SPARE_TABLE) $(SDC_FUNC) $(SDC_SHIFT)))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stamps/place
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call pnr_command,flow/place.tcl,$(BUILD)/logs/place.log)
	@tools/summary.sh layout $(BUILD)/logs/place.log
	@test ! -s $(BUILD)/reports/place_check_setup.rpt || { cat $(BUILD)/reports/place_check_setup.rpt; exit 1; }

place: $(BUILD)/place/$(DESIGN).odb

# CLOCK TREE
# Sinks per leaf buffer and the span of a leaf cluster, in um. The final
# revision's clusters are twice as large, which cuts the leaf buffers and a
# level of the tree (Floorplan and power grid, Clock tree). The base and its
# stepping keep the tree of their release. The larger clusters' slower edges
# need a bound on the slew at the sinks, in ns at the slow corner, which the
# tree aims at four fifths of: without it, clusters of 40 within 150 um left
# 217 register clock pins at up to 161 ps at tt, over sign-off's 150 ps, and
# with it a span of 150 um left a port register 0.515 ns early.
CTS_CLUSTER.base    := 20 80
CTS_CLUSTER.base_s1 := 20 80
CTS_CLUSTER.final   := 40 120
CTS_SINK_SLEW.final := 0.25
CTS_CLUSTER := $(CTS_CLUSTER.$(REVISION))
CTS_SINK_SLEW := $(CTS_SINK_SLEW.$(REVISION))
$(eval $(call stamp,cts,$(BUILD)/place/$(DESIGN).odb flow/setup.tcl flow/cts.tcl $(SDC_FUNC) $(SDC_SHIFT),$(CTS_CLUSTER) $(CTS_SINK_SLEW)))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/stamps/cts
	CTS_CLUSTER="$(CTS_CLUSTER)" CTS_SINK_SLEW="$(CTS_SINK_SLEW)" $(call pnr_command,flow/cts.tcl,$(BUILD)/logs/cts.log)
	@tools/summary.sh layout $(BUILD)/logs/cts.log

cts: $(BUILD)/cts/$(DESIGN).odb

# ROUTING
$(eval $(call stamp,route,$(BUILD)/cts/$(DESIGN).odb flow/setup.tcl flow/route.tcl $(ROUTED_REPAIR_HOOK) $(SDC_FUNC) $(SDC_SHIFT)))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/stamps/route
	ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) $(call pnr_command,flow/route.tcl,$(BUILD)/logs/route.log)
	@tools/summary.sh layout $(BUILD)/logs/route.log

route: $(BUILD)/route/$(DESIGN).odb

# POST-ROUTE ECO
# Timing at the slow and fast corners on extracted wires with the sign-off
# constraints. What misses is repaired in place and routed again, and
# reports/eco_changes.rpt lists every cell added or resized.
$(eval $(call stamp,eco,$(BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/eco.tcl $(SDC_FUNC) $(SDC_SHIFT)))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/stamps/eco
	$(call pnr_command,flow/eco.tcl,$(BUILD)/logs/eco.log)
	@tail -1 $(BUILD)/reports/eco_changes.rpt

eco: $(BUILD)/eco/$(DESIGN).odb

# FILL, EXTRACTION AND FINAL VIEWS
$(eval $(call stamp,final,$(BUILD)/eco/$(DESIGN).odb flow/setup.tcl flow/final.tcl $(SDC_FUNC) $(SDC_SHIFT)))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/stamps/final
	$(call pnr_command,flow/final.tcl,$(BUILD)/logs/final.log)
	@tools/summary.sh layout $(BUILD)/logs/final.log

final: $(BUILD)/final/$(DESIGN).odb

# PYTHON_EXE is a Python with the klayout module, for the spare picture.
PYTHON_EXE ?= python3

# GDS
# KLayout reads the LEFs named in its technology file relative to the DEF, so
# a run-time copy names them by their full paths.
GDS_FILES := $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(SRAM_MACROS:%=$(SRAM_DIR)/gds/%.gds)

$(KIT)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEFS)
	@mkdir -p $(@D)
	sed 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb $(KIT)/klayout.lyt scripts/merge_gds.py
	klayout -b -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final/$(DESIGN).def \
	    -rd in_files="$(GDS_FILES)" -rd tech_file=$(KIT)/klayout.lyt -rd out_file=$@ \
	    -r scripts/merge_gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail $(BUILD)/logs/gds.log; exit 1; }

gds: $(BUILD)/final/$(DESIGN).gds

# The project's own checks run even when the command fails, so that one run
# shows every miss.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=

SIGNOFF_INPUTS.base  :=
SIGNOFF_INPUTS.final := $(BUILD)/frozen/reference.def
SIGNOFF_INPUTS.base_s1 := $(BUILD)/frozen/reference.def

signoff: gds handoff $(SIGNOFF_INPUTS.$(REVISION))
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; $(MAKE) checks && exit $$status

# CHECKS
CHECK_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" CHECK_FLOW_DIR=flow

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(CHECK_ENV) CHECK_DEF=$(BUILD)/place/$(DESIGN).def openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must refuse a layout with a signal pin on the north edge.
check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/cases
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" GOOD_DEF=$(BUILD)/place/$(DESIGN).def \
	    BAD_DEF=$(BUILD)/cases/floorplan_bad.def \
	    openroad -exit -no_splash tests/cases/floorplan_bad/move_pin_north.tcl > $(BUILD)/logs/floorplan_bad.log 2>&1
	@if $(CHECK_ENV) CHECK_DEF=$(BUILD)/cases/floorplan_bad.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/reports/floorplan_bad.txt 2>&1; then \
	    echo "the floorplan check passed a pin on the north edge"; exit 1; fi
	@grep -q "FAIL  signal pins off the south edge" $(BUILD)/reports/floorplan_bad.txt
	@echo "the floorplan check refused a signal pin on the north edge, as it must"

# PIN TABLE
# The integration notes include doc/atwater_bf_pins.csv, which is written from
# the committed abstract. Both revisions have the same pins.
pin-table: views/base/$(DESIGN).lef
	python3 scripts/pin_table.py $< > doc/$(DESIGN)_pins.csv

# FROZEN FLOORPLAN
# The base revision's floorplan is written without its standard cells and
# compressed without a time stamp, so an unchanged floorplan gives the same
# file. The reference is committed, and check-frozen holds every revision's
# routed layout to its die, macros and grid.
frozen-floorplan: $(BUILD)/floorplan/$(DESIGN).odb
	@test "$(REVISION)" = base || { echo "the frozen floorplan is written from the base revision"; exit 1; }
	@mkdir -p $(BUILD)/frozen $(dir $(FROZEN_FLOORPLAN))
	FROZEN_DEF=$(BUILD)/frozen/$(DESIGN)_base.def $(call pnr_command,flow/freeze.tcl,$(BUILD)/logs/freeze.log) > /dev/null
	gzip -n -9 -c $(BUILD)/frozen/$(DESIGN)_base.def > $(FROZEN_FLOORPLAN)

# The spare table comes from the base floorplan, whose rows and taps the
# final revision's frozen floorplan repeats.
spare-table: $(BUILD)/floorplan/$(DESIGN).odb
	@test "$(REVISION)" = base || { echo "the spare table is written from the base revision"; exit 1; }
	python3 scripts/spare_fabric.py --def $(BUILD)/floorplan/$(DESIGN).def \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --out $(SPARE_TABLE)

# Sign-off's frozen check reads the reference uncompressed.
$(BUILD)/frozen/reference.def: $(FROZEN_FLOORPLAN)
	@mkdir -p $(@D)
	gzip -d -c $< > $@

check-frozen: $(BUILD)/final/$(DESIGN).odb
	python3 scripts/check_frozen.py $(FROZEN_FLOORPLAN) $(BUILD)/final/$(DESIGN).def

check-frozen-placed: $(BUILD)/place/$(DESIGN).odb
	python3 scripts/check_frozen.py $(FROZEN_FLOORPLAN) $(BUILD)/place/$(DESIGN).def

# The check must refuse the layout with one SRAM moved a site east, and with
# one met5 strap moved a track north.
check-frozen-bad: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/cases/frozen_bad
	python3 tests/cases/frozen_bad/make_bad.py $(BUILD)/final/$(DESIGN).def \
	    $(BUILD)/cases/frozen_bad/moved_macro.def $(BUILD)/cases/frozen_bad/moved_strap.def
	@if python3 scripts/check_frozen.py $(FROZEN_FLOORPLAN) $(BUILD)/cases/frozen_bad/moved_macro.def \
	    > $(BUILD)/cases/frozen_bad/moved_macro.txt; then echo "the frozen check passed a moved macro"; exit 1; fi
	@grep -q "^FAIL  macro u_covariance.u_macro at" $(BUILD)/cases/frozen_bad/moved_macro.txt
	@if python3 scripts/check_frozen.py $(FROZEN_FLOORPLAN) $(BUILD)/cases/frozen_bad/moved_strap.def \
	    > $(BUILD)/cases/frozen_bad/moved_strap.txt; then echo "the frozen check passed a moved strap"; exit 1; fi
	@grep -q "^FAIL  grid VPWR: 1 frozen shapes missing, 1 shapes added" $(BUILD)/cases/frozen_bad/moved_strap.txt
	@echo "the frozen check refused a moved macro and a moved strap, as it must"

# SCAN SHIFT
# The chains are traced in the routed netlist, and the simulator then shifts
# a walking one, 0011 and zeros through all eight until every bit is out.
SCAN_DIR    := $(BUILD)/checks/scan_shift
SRAM_MODELS := $(SRAM_MACROS:%=tb/models/%.v)
SHIFT_FILES := $(SRAM_MODELS) $(BUILD)/final/$(DESIGN).v tb/scan_shift_tb.sv

scan-shift: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py $(BUILD)/final/$(DESIGN).v $(SCAN_ASSIGNMENT.$(REVISION)) \
	    --lengths $(SCAN_DIR)/lengths.hex --chains $(SCAN_DIR)/chains.txt
	$(call sim_command,scan_shift_tb,$(SHIFT_FILES) +lengths=$(SCAN_DIR)/lengths.hex,$(SCAN_DIR)/shift.log) \
	    || { grep -iE "error|fail" $(SCAN_DIR)/shift.log | head -20; exit 1; }
	@grep -E "^chain|^SCAN SHIFT" $(SCAN_DIR)/shift.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log

# The bench must refuse chain 3 when it expects one register too many.
scan-shift-bad: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_shift.py $(BUILD)/final/$(DESIGN).v --offset 3:1 $(SCAN_ASSIGNMENT.$(REVISION)) \
	    --lengths $(SCAN_DIR)/bad/lengths.hex --chains $(SCAN_DIR)/bad/chains.txt
	@if $(call sim_command,scan_shift_tb,$(SHIFT_FILES) +lengths=$(SCAN_DIR)/bad/lengths.hex,$(SCAN_DIR)/bad/shift.log); then \
	    echo "the shift bench passed a chain length one too long"; exit 1; fi
	@grep -q "^ERROR chain 3: the walking one" $(SCAN_DIR)/bad/shift.log
	@! grep -q "^ERROR chain [0-24-7]" $(SCAN_DIR)/bad/shift.log
	@echo "the shift bench refused a chain length one too long, as it must"

# FOUR-STATE CHECK
# The RTL runs from X through both resets and some traffic, and no control
# output may be unknown once the resets have acted.
XCHECK_DIR := $(BUILD)/checks/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(call sim_command,xcheck_tb,$(RTL_FILES) $(SRAM_MODELS) tb/xcheck_tb.sv,$(XCHECK_DIR)/xcheck.log) \
	    || { grep -iE "error|fail" $(XCHECK_DIR)/xcheck.log | head -20; exit 1; }
	@grep -E "checked|taken|^XCHECK" $(XCHECK_DIR)/xcheck.log
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# The check must fail on a copy of the result output whose res_valid has lost
# its reset. The reset assignment is replaced, not deleted, so that both
# revisions' text still compiles.
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	sed 's/res_valid <= 1.b0;/res_valid <= res_valid;/' rtl/result_output.v \
	    > $(XCHECK_DIR)/bad/result_output.v
	@! cmp -s rtl/result_output.v $(XCHECK_DIR)/bad/result_output.v || { echo "no reset of res_valid to remove"; exit 1; }
	@if $(call sim_command,xcheck_tb,$(filter-out rtl/result_output.v,$(RTL_FILES)) $(XCHECK_DIR)/bad/result_output.v \
	    $(SRAM_MODELS) tb/xcheck_tb.sv,$(XCHECK_DIR)/bad/xcheck.log); then \
	    echo "the four-state check passed a res_valid without reset"; exit 1; fi
	@grep -q "^ERROR at .*res_valid x" $(XCHECK_DIR)/bad/xcheck.log
	@echo "the four-state check refused a res_valid without reset, as it must"

# TARGETS OF THE ROUTED DESIGN
check-targets: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks
	$(CHECK_ENV) CHECK_DEF=$(BUILD)/final/$(DESIGN).def CHECK_SPEF=$(BUILD)/final/$(DESIGN).slow.spef \
	    openroad -threads 2 -exit -no_splash scripts/check_targets.tcl > $(BUILD)/checks/targets.log 2>&1; \
	    status=$$?; grep -v "^\[INFO" $(BUILD)/checks/targets.log; exit $$status

# SPARE FABRIC CHECK
# Every spare stands at its table place, FIXED, with its inputs on its
# cluster's low net and its outputs open, and every function cell lies within
# its band's distance of a cluster centre. The bounds are the specification's,
# and the band edges are the floorplan's.
.PHONY: check-spares check-spares-bad

SPARE_RECORD     := $(BUILD)/reports/scan_chains.txt
SPARE_ASSIGNMENT :=
SPARE_CHECK = python3 scripts/check_spares.py --table $(SPARE_TABLE) \
    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --scan-record $(SPARE_RECORD) $(SPARE_ASSIGNMENT) \
    --pin-band-top 253.56 --middle-band 670.10 1405.86 \
    --bound-pin 150 --bound-middle 190 --bound-rows 250
SPARES_BAD := $(BUILD)/checks/spares_bad

check-spares: $(BUILD)/final/$(DESIGN).odb
	$(SPARE_CHECK) $(BUILD)/final/$(DESIGN).def

# The check must refuse the layout with one spare moved a site east, with one
# spare output on a function net, and with one spare removed.

check-spares-bad: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(SPARES_BAD)
	python3 tests/cases/spares_bad/make_bad.py $(BUILD)/final/$(DESIGN).def \
	    $(SPARES_BAD)/moved.def $(SPARES_BAD)/connected.def $(SPARES_BAD)/missing.def $(SPARES_BAD_USED)
	@for case in moved connected missing $(SPARES_BAD_USED_CASES); do \
	    if $(SPARE_CHECK) $(SPARES_BAD)/$$case.def > $(SPARES_BAD)/$$case.txt 2>&1; then \
	        echo "the spare check passed the $$case spare"; exit 1; fi; \
	    echo "$$case:"; grep "^FAIL" $(SPARES_BAD)/$$case.txt; done
	@grep -q "^FAIL  spare_100_inv is at " $(SPARES_BAD)/moved.txt
	@grep -q "^FAIL  net .* joins spare_100_buf X to the function" $(SPARES_BAD)/connected.txt
	@grep -q "^FAIL  spare_100_mux2 .* is in the table but not in the layout" $(SPARES_BAD)/missing.txt
	rm -f $(SPARES_BAD)/*.def
	@echo "the spare check refused a moved, a connected and a missing spare, as it must"

# Release 1.5 changes the RTL of every revision by design, so the proofs
# against releases 1.1 and 1.3 (equivalence-release, equivalence-release-1-3
# and their bad cases) no longer apply; they run at release 1.4's commit.
CHECKS.base  := equivalence-signed-off equivalence-signed-off-bad release-text-1-4 release-text-1-4-bad without-define-bad
CHECKS.final := release-text-1-4 release-text-1-4-bad without-define-bad
CHECKS.base_s1 := bench-f1-base guard-mutants-block guard-mutants-block-bad guard-mutant-close-valid

checks: scan-shift scan-shift-bad xcheck xcheck-bad id-bad check-targets check-frozen check-frozen-bad check-spares check-spares-bad $(CHECKS.$(REVISION))

equivalence: $(BUILD)/place/$(DESIGN).odb
	$(call equiv_command,$(BUILD)/equivalence,$(BUILD)/place/$(DESIGN).odb)

# SIGNED-OFF BASE
# The base revision's synthesized netlist must stay equal to release 1.5's.
# The sources of the commit that set release 1.5's RTL and synthesis script
# are synthesized again in the build folder, with this make's file list kept
# out of their make, and the checker proves both netlists equal. The check
# must refuse a copy of the netlist with one gate changed.
SIGNED_OFF_BASE := 93ebac8
SIGNED_OFF      := $(BUILD)/signed_off

$(SIGNED_OFF)/build/synth/$(DESIGN).v:
	@test "$(REVISION)" = base || { echo "the signed-off netlist is the base revision's"; exit 1; }
	rm -rf $(SIGNED_OFF) && mkdir -p $(SIGNED_OFF)/source
	git archive $(SIGNED_OFF_BASE) | tar -x -C $(SIGNED_OFF)/source
	env -u RTL_FILES -u RTL_DEFINES $(MAKE) -C $(SIGNED_OFF)/source synth BUILD=$(abspath $(SIGNED_OFF))/build \
	    THREADS=$(THREADS) > $(SIGNED_OFF)/synth.log 2>&1 || { tail $(SIGNED_OFF)/synth.log; exit 1; }

equivalence-signed-off: $(BUILD)/synth/$(DESIGN).v $(SIGNED_OFF)/build/synth/$(DESIGN).v
	sha256sum $(SIGNED_OFF)/build/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	$(call netlist_equiv_command,$(SIGNED_OFF)/equivalence,$(SIGNED_OFF)/build/synth/$(DESIGN).v,$(BUILD)/synth/$(DESIGN).v)

equivalence-signed-off-bad: $(BUILD)/synth/$(DESIGN).v $(SIGNED_OFF)/build/synth/$(DESIGN).v
	@mkdir -p $(SIGNED_OFF)/bad
	sed '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $(BUILD)/synth/$(DESIGN).v > $(SIGNED_OFF)/bad/$(DESIGN).v
	@! cmp -s $(BUILD)/synth/$(DESIGN).v $(SIGNED_OFF)/bad/$(DESIGN).v || { echo "no gate to change"; exit 1; }
	@if $(call netlist_equiv_command,$(SIGNED_OFF)/bad_equivalence,$(SIGNED_OFF)/build/synth/$(DESIGN).v,$(SIGNED_OFF)/bad/$(DESIGN).v) \
	    > $(SIGNED_OFF)/bad.txt 2>&1; then echo "the netlist check passed a changed gate"; exit 1; fi
	@grep -qE "Verdict: (NOT EQUIVALENT|INCONCLUSIVE .*differs)" $(SIGNED_OFF)/bad_equivalence/run.log
	@echo "the netlist check refused a netlist with one gate changed, as it must"

# RELEASE 1.1 EQUIVALENCE
# Release 1.2 changes two modules of release 1.1: the epoch queue lost its
# eight unused slots, and the ID word took its new layout. Every other RTL file
# must be the same text, read without BASE_STEPPING_1 and without whole comment
# lines (scripts/without_define.py), and each changed module is proved equal at its ports
# to its release 1.1 text, from reset on, in the revision's parameters. The
# release copy of the ID register reads the new ID word, so the ID word is the
# only difference that the proof allows.
RELEASE_11        := c14d639
RELEASE_PROOF     := $(BUILD)/equivalence_release
RELEASE_UNITS     := engine_epoch_queue apb_registers
QUEUE_GUARD.base  := 0
QUEUE_GUARD.final := 1
ID_REVISION.base  := 1
ID_REVISION.final := 2
ID_WORD.base      := 41421150
ID_WORD.final     := 41422150
ID_WORD_11.base   := 41420001
ID_WORD_11.final  := 41420002

.PHONY: equivalence-release equivalence-release-bad

equivalence-release:
	formal/release_units.sh $(RELEASE_PROOF) $(RELEASE_11) rtl/engine_epoch_queue.v \
	    $(QUEUE_GUARD.$(REVISION)) $(ID_REVISION.$(REVISION)) $(ID_WORD.$(REVISION))
	$(call unit_equiv_command,$(RELEASE_PROOF),$(RELEASE_UNITS))

# The proof must refuse a queue that never sets the overrun flag of channel 5,
# and an ID register that still reads the release 1.1 word.
RELEASE_BAD := $(BUILD)/equivalence_release_bad

equivalence-release-bad:
	@mkdir -p $(RELEASE_BAD)
	sed "s/overrun_flags\[channel\] <= 1'b1;/overrun_flags[channel] <= (channel != 5);/" \
	    rtl/engine_epoch_queue.v > $(RELEASE_BAD)/engine_epoch_queue.v
	@! cmp -s rtl/engine_epoch_queue.v $(RELEASE_BAD)/engine_epoch_queue.v || { echo "no overrun flag to drop"; exit 1; }
	formal/release_units.sh $(RELEASE_BAD)/units $(RELEASE_11) $(RELEASE_BAD)/engine_epoch_queue.v \
	    $(QUEUE_GUARD.$(REVISION)) $(ID_REVISION.$(REVISION)) $(ID_WORD_11.$(REVISION))
	@if $(call unit_equiv_command,$(RELEASE_BAD)/units,$(RELEASE_UNITS)); then \
	    echo "the release proof passed both broken copies"; exit 1; fi
	@grep -qx "release different overrun_flag" $(RELEASE_BAD)/units/engine_epoch_queue/result
	@grep -qx "release different response_data\[[0-9]*\]" $(RELEASE_BAD)/units/apb_registers/result
	@echo "the release proof refused a dropped overrun flag and the release 1.1 ID word, as it must"

# The text comparison must see a change in a branch that the base and final
# revisions read: the release 1.1 branch of the command input's covariance
# mark, beside the stepping's own.
RELEASE_TEXT_BAD := $(BUILD)/release_text_bad

.PHONY: release-text-bad

release-text-bad:
	rm -rf $(RELEASE_TEXT_BAD) && mkdir -p $(RELEASE_TEXT_BAD)/rtl
	cp rtl/* $(RELEASE_TEXT_BAD)/rtl/
	sed 's/covariance_next\[channel\] = (covariance_mark\[channel\] &&/covariance_next[channel] = (covariance_mark[channel] ||/' \
	    rtl/command_input.v > $(RELEASE_TEXT_BAD)/rtl/command_input.v
	@! cmp -s rtl/command_input.v $(RELEASE_TEXT_BAD)/rtl/command_input.v || { echo "no covariance mark to change"; exit 1; }
	@if RTL_DIR=$(RELEASE_TEXT_BAD)/rtl formal/release_units.sh $(RELEASE_TEXT_BAD)/units $(RELEASE_11) rtl/engine_epoch_queue.v \
	    $(QUEUE_GUARD.$(REVISION)) $(ID_REVISION.$(REVISION)) $(ID_WORD.$(REVISION)) > $(RELEASE_TEXT_BAD)/log 2>&1; then \
	    echo "the text comparison passed a changed command input"; exit 1; fi
	@grep -q "^changed since $(RELEASE_11):.* command_input.v" $(RELEASE_TEXT_BAD)/log
	@grep -q "the RTL changed beyond the epoch queue and the ID register" $(RELEASE_TEXT_BAD)/log
	@echo "the text comparison refused a command input changed outside the stepping's branches, as it must"

# The define filter must refuse an `ifdef that is never closed, and an `elsif
# on either side of the stepping's define, whose branches it cannot resolve.
DEFINE_FILTER      ?= scripts/without_define.py
WITHOUT_DEFINE_BAD := $(BUILD)/without_define_bad

.PHONY: without-define-bad

without-define-bad:
	rm -rf $(WITHOUT_DEFINE_BAD) && mkdir -p $(WITHOUT_DEFINE_BAD)
	printf '%s\n' 'module unclosed;' '`ifdef BASE_STEPPING_1' '    wire guard;' 'endmodule' > $(WITHOUT_DEFINE_BAD)/unclosed.v
	printf '%s\n' 'module after;' '`ifdef BASE_STEPPING_1' '    wire guard;' '`elsif FINAL_REVISION' '    wire beat;' '`endif' 'endmodule' \
	    > $(WITHOUT_DEFINE_BAD)/elsif_after.v
	printf '%s\n' 'module before;' '`ifdef FINAL_REVISION' '    wire beat;' '`elsif BASE_STEPPING_1' '    wire guard;' '`endif' 'endmodule' \
	    > $(WITHOUT_DEFINE_BAD)/elsif_before.v
	@for input in unclosed elsif_after elsif_before; do \
	    if python3 $(DEFINE_FILTER) BASE_STEPPING_1 $(WITHOUT_DEFINE_BAD)/$$input.v > $(WITHOUT_DEFINE_BAD)/$$input.out 2> $(WITHOUT_DEFINE_BAD)/$$input.log; then \
	        echo "the define filter passed $$input.v"; exit 1; fi; \
	    case $$input in \
	        unclosed) message='an `ifdef is not closed' ;; \
	        *) message='line 4: `elsif next to BASE_STEPPING_1 is not handled' ;; \
	    esac; \
	    grep -qxF "$$message" $(WITHOUT_DEFINE_BAD)/$$input.log \
	        || { echo "the define filter stopped on $$input.v without its refusal:"; cat $(WITHOUT_DEFINE_BAD)/$$input.log; exit 1; }; \
	    echo "the define filter refused $$input.v ($$message), as it must"; \
	done

# RELEASE 1.4 TEXT
# Release 1.5 mends the start check, the first-epoch flag and the frequency's
# same-start condition, and moves the ID word's design release. Every other
# RTL file must be release 1.4's text, and every listed file must differ.
# The comparison must refuse a copy of the RTL with the sample input changed.
RELEASE_14       := c95a36c
RELEASE_15_FILES := apb_registers.v atwater_bf.v correlator.v engine_discriminator.v engine_epoch_queue.v \
                    engine_sequencer.v rls_engine.v
RELEASE_14_BAD   := $(BUILD)/release_14_text_bad

.PHONY: release-text-1-4 release-text-1-4-bad

release-text-1-4:
	formal/release_14_text.sh $(RELEASE_14) $(RELEASE_15_FILES)

release-text-1-4-bad:
	rm -rf $(RELEASE_14_BAD) && mkdir -p $(RELEASE_14_BAD)/rtl
	cp rtl/* $(RELEASE_14_BAD)/rtl/
	sed -i "s/holdoff <= 3'd7;/holdoff <= 3'd6;/" $(RELEASE_14_BAD)/rtl/sample_input.v
	@! cmp -s rtl/sample_input.v $(RELEASE_14_BAD)/rtl/sample_input.v || { echo "no sample holdoff to change"; exit 1; }
	@if RTL_DIR=$(RELEASE_14_BAD)/rtl formal/release_14_text.sh $(RELEASE_14) $(RELEASE_15_FILES) > $(RELEASE_14_BAD)/log 2>&1; then \
	    echo "the release 1.4 text comparison passed a changed sample input"; exit 1; fi
	@grep -qx "changed since $(RELEASE_14): $(RELEASE_15_FILES) sample_input.v" $(RELEASE_14_BAD)/log
	@grep -qx "the RTL changed beyond the listed files" $(RELEASE_14_BAD)/log
	@echo "the release 1.4 text comparison refused a changed sample input, as it must"

# RELEASE 1.3 EQUIVALENCE
# Release 1.4 changes the final revision alone: clock gates in front of the
# SRAM port clocks and of rarely loaded register groups, and the design
# release field of ID. Both sides are read with FINAL_REVISION defined and
# BASE_STEPPING_1 undefined, every file outside RELEASE_13_FILES must be
# release 1.3's text, and each listed module is proved equal at its ports to
# its release 1.3 text from reset on, in the final revision's parameters. A
# module that takes a load condition from its parent is proved inside it.
# The release copy reads the new design release field, the new scan_en input
# and its connections, and scan_en is held at 0.
RELEASE_13        := a6fd827
RELEASE_13_PROOF  := $(BUILD)/equivalence_release_1_3
RELEASE_13_FILES  := apb_config.v apb_registers.v atwater_bf.v channel_state.v command_input.v correlator.v \
                     correlator_carrier_nco.v correlator_code_jump.v correlator_code_nco.v correlator_despread.v \
                     correlator_wipeoff.v engine_epoch_queue.v engine_sequencer.v result_output.v rls_engine.v \
                     sample_buffer.v sample_input.v sram_256x32.v sram_512x32.v tap_access.v
ID_WORD_15        := 41422150
ID_WORD_13        := 41422120
RELEASE_13_BUDGET ?= 600

.PHONY: equivalence-release-1-3 equivalence-release-1-3-bad

equivalence-release-1-3:
	@test "$(REVISION)" = final || { echo "release 1.4 changes the final revision alone"; exit 1; }
	formal/release_13_units.sh $(RELEASE_13_PROOF) $(RELEASE_13) $(ID_WORD_15) $(RELEASE_13_FILES)
	BUDGET_WALL_S=$(RELEASE_13_BUDGET) $(call unit_equiv_13_command,$(RELEASE_13_PROOF),$$(cat $(RELEASE_13_PROOF)/units))

# The proof must refuse a code jump whose gate misses the load of a start,
# and an ID register that still reads the release 1.3 word.
RELEASE_13_BAD := $(BUILD)/equivalence_release_1_3_bad

equivalence-release-1-3-bad:
	@test "$(REVISION)" = final || { echo "release 1.4 changes the final revision alone"; exit 1; }
	rm -rf $(RELEASE_13_BAD) && mkdir -p $(RELEASE_13_BAD)/rtl
	cp rtl/* $(RELEASE_13_BAD)/rtl/
	sed 's/wire remaining_load = load || (remaining != 10.d0);/wire remaining_load = (remaining != 10'"'"'d0);/' \
	    rtl/correlator_code_jump.v > $(RELEASE_13_BAD)/rtl/correlator_code_jump.v
	@! cmp -s rtl/correlator_code_jump.v $(RELEASE_13_BAD)/rtl/correlator_code_jump.v || { echo "no gate enable to change"; exit 1; }
	RTL_DIR=$(RELEASE_13_BAD)/rtl formal/release_13_units.sh $(RELEASE_13_BAD)/units $(RELEASE_13) $(ID_WORD_13) $(RELEASE_13_FILES)
	@if BUDGET_WALL_S=$(RELEASE_13_BUDGET) $(call unit_equiv_13_command,$(RELEASE_13_BAD)/units,correlator_code_jump apb_registers); then \
	    echo "the release 1.3 proof passed both broken copies"; exit 1; fi
	@grep -qx "release different step_select\[[0-9]*\]" $(RELEASE_13_BAD)/units/correlator_code_jump/result
	@grep -qx "working equal" $(RELEASE_13_BAD)/units/correlator_code_jump/result
	@grep -qx "release different response_data\[[0-9]*\]" $(RELEASE_13_BAD)/units/apb_registers/result
	@echo "the release 1.3 proof refused a gate that misses a start and the release 1.3 ID word, as it must"

# WRONG ID WORD
# Both benches read the expected ID word from the revision's file in
# tests/cases/id. Each must refuse a copy with the lowest design release bit
# flipped, and the ID read must be the first error.
ID_FILE.base    := tests/cases/id/id.hex
ID_FILE.final   := tests/cases/id/id_final.hex
ID_FILE.base_s1 := tests/cases/id/id_base_s1.hex
ID_BAD := $(BUILD)/checks/id_bad

.PHONY: id-bad

id-bad:
	rm -rf $(ID_BAD) && mkdir -p $(ID_BAD)
	sed -n '/^\/\//p' $(ID_FILE.$(REVISION)) > $(ID_BAD)/id.hex
	printf '%08x\n' $$(( 0x$$(grep -v '^//' $(ID_FILE.$(REVISION))) ^ 0x10 )) >> $(ID_BAD)/id.hex
	-$(call sim_command,atwater_bf_tb,$(RTL_FILES) $(SRAM_MODELS) tb/atwater_bf_tb.sv +test=registers +id_file=$(ID_BAD)/id.hex,$(ID_BAD)/bench.log)
	@grep -q "^BENCH FAIL .* first: ID read at cycle .* from $(ID_BAD)/id.hex" $(ID_BAD)/bench.log \
	    || { echo "the bench did not refuse the wrong ID word first"; grep -E "^ERROR|^BENCH" $(ID_BAD)/bench.log | head -5; exit 1; }
	@grep -m 1 "^BENCH FAIL" $(ID_BAD)/bench.log
	@if $(call sim_command,xcheck_tb,$(RTL_FILES) $(SRAM_MODELS) tb/xcheck_tb.sv +id_file=$(ID_BAD)/id.hex,$(ID_BAD)/xcheck.log); then \
	    echo "the four-state check passed a wrong ID word"; exit 1; fi
	@grep -m 1 "^ERROR" $(ID_BAD)/xcheck.log | grep "^ERROR: ID read .* from $(ID_BAD)/id.hex" \
	    || { echo "the four-state check did not refuse the wrong ID word first"; exit 1; }
	@echo "the bench and the four-state check refused an ID word with one bit flipped, as they must"

# GUARD MARK WITHOUT CLOSE_VALID
# The mark without its close_valid term is proved on the whole block to
# change no output of the stepping (formal/guard_block.sv). The mark is read
# only by a run that has its tap words and passed its start check, and
# k-induction shows that the two marks agree there: a run that the term
# alone marks meets its closing's epoch_valid with a tap read open, or has
# read word 0 after a start and fails the check. The proof cuts the code
# wrap free under a lemma, proved first on the code NCO, of one wrap a slot,
# and a cover run reaches a run marked by the term alone. The mutant's mark
# is modelled in the wrapper, so the RTL is only checked to hold the term.
# The proof must refuse a copy of the RTL whose start check ignores a start
# written before the word-10 read, and on that copy a cover run must reach a
# run at which the two marks part. The target takes about 30 s.
GUARD_CLOSE_VALID        := $(BUILD)/checks/guard_close_valid
GUARD_MUTANT_CLOSE_VALID := /g_stepping_guard/,/endgenerate/s/= (closing_valid & (closing_channel == channel))/= 1'b0/
GUARD_CLOSE_VALID_BAD    := s/restart_seen <= restarted_flag;/restart_seen <= 1'b0;/

.PHONY: guard-mutant-close-valid

guard-mutant-close-valid:
	rm -rf $(GUARD_CLOSE_VALID) && mkdir -p $(GUARD_CLOSE_VALID)/bad
	@if sed "$(GUARD_MUTANT_CLOSE_VALID)" rtl/engine_sequencer.v | cmp -s - rtl/engine_sequencer.v; then \
	    echo "no close_valid term to remove"; exit 1; fi
	formal/guard_block.sh $(GUARD_CLOSE_VALID)/wrap WRAP_LEMMA
	formal/guard_block.sh $(GUARD_CLOSE_VALID)/proof CLOSE_VALID
	formal/guard_block.sh $(GUARD_CLOSE_VALID)/reach CLOSE_VALID_REACH
	cp rtl/* $(GUARD_CLOSE_VALID)/bad/
	sed -i "$(GUARD_CLOSE_VALID_BAD)" $(GUARD_CLOSE_VALID)/bad/engine_sequencer.v
	@! cmp -s rtl/engine_sequencer.v $(GUARD_CLOSE_VALID)/bad/engine_sequencer.v || { echo "no restarted flag to leave out"; exit 1; }
	@if formal/guard_block.sh $(GUARD_CLOSE_VALID)/bad_proof CLOSE_VALID $(GUARD_CLOSE_VALID)/bad; then \
	    echo "the close_valid proof passed a start check without the restarted flag"; exit 1; fi
	@grep -q "returned FAIL for basecase" $(GUARD_CLOSE_VALID)/bad_proof/proof.log
	formal/guard_block.sh $(GUARD_CLOSE_VALID)/bad_parting CLOSE_VALID_PARTING $(GUARD_CLOSE_VALID)/bad
	@echo "the mark without close_valid is proved to change no output, and the proof refused a start check without the restarted flag, as it must"

# GUARD MUTANTS OF BASE STEPPING 1
# Of the hand-made mutants of the stepping's guard that the bench does not
# catch (verification plan), the command input's busy output without its
# channel-state write term is proved equal to the stepping's module at its
# ports from reset on: a command holds the head of the queue while it writes.
# The proof must refuse busy without its queue term, which differs.
GUARD_MUTANTS     := $(BUILD)/guard_mutants
GUARD_MUTANT_BUSY := s/assign busy = head_valid || state_request;/assign busy = head_valid;/
GUARD_MUTANT_BAD  := s/assign busy = head_valid || state_request;/assign busy = state_request;/

.PHONY: guard-mutants guard-mutants-bad

guard-mutants:
	formal/guard_mutant.sh $(GUARD_MUTANTS)/equal rtl/command_input.v '$(GUARD_MUTANT_BUSY)'
	$(call unit_equiv_command,$(GUARD_MUTANTS)/equal,command_input)

guard-mutants-bad:
	formal/guard_mutant.sh $(GUARD_MUTANTS)/bad rtl/command_input.v '$(GUARD_MUTANT_BAD)'
	@if $(call unit_equiv_command,$(GUARD_MUTANTS)/bad,command_input); then \
	    echo "the mutant proof passed busy without its queue term"; exit 1; fi
	@grep -qx "release different busy" $(GUARD_MUTANTS)/bad/command_input/result
	@echo "the mutant proof refused busy without its queue term, as it must"

# The mark without the state reads in the marking window is proved on the
# whole block (formal/guard_block.sv), with cuts that leave the model more
# behaviour than the block has. The two marks can part only where an unmarked
# run still reads channel state after its last tap grant, in a cycle of a
# closing or an epoch of its channel, and induction shows that this never
# happens. The proof assumes that a window never ends in a round, which the
# window lemma proves first, and a cover run shows that runs whose state
# reads outlast their tap reads, or meet a closing, are still reached under
# that assumption. Both proofs must refuse a copy of the RTL that breaks
# them: samples one in seven cycles for the lemma, and accumulation (so the
# closings) starting at slot cycle 10, right after the fetch, for the mark.
GUARD_BLOCK_BAD := $(GUARD_MUTANTS)/block_bad

.PHONY: guard-mutants-block guard-mutants-block-bad

guard-mutants-block:
	formal/guard_block.sh $(GUARD_MUTANTS)/block_window WINDOW_LEMMA
	formal/guard_block.sh $(GUARD_MUTANTS)/block_state_reads STATE_READS
	formal/guard_block.sh $(GUARD_MUTANTS)/block_state_reach STATE_READS_REACH

guard-mutants-block-bad:
	rm -rf $(GUARD_BLOCK_BAD) && mkdir -p $(GUARD_BLOCK_BAD)/samples $(GUARD_BLOCK_BAD)/closings
	cp rtl/* $(GUARD_BLOCK_BAD)/samples/
	cp rtl/* $(GUARD_BLOCK_BAD)/closings/
	sed -i "s/holdoff <= 3'd7;/holdoff <= 3'd6;/" $(GUARD_BLOCK_BAD)/samples/sample_input.v
	sed -i "s/ACCUMULATE_FIRST = 8'd20;/ACCUMULATE_FIRST = 8'd10;/" $(GUARD_BLOCK_BAD)/closings/correlator.v
	@! cmp -s rtl/sample_input.v $(GUARD_BLOCK_BAD)/samples/sample_input.v || { echo "no sample holdoff to change"; exit 1; }
	@! cmp -s rtl/correlator.v $(GUARD_BLOCK_BAD)/closings/correlator.v || { echo "no accumulation start to change"; exit 1; }
	@if formal/guard_block.sh $(GUARD_BLOCK_BAD)/window WINDOW_LEMMA $(GUARD_BLOCK_BAD)/samples; then \
	    echo "the window lemma passed samples one in seven cycles"; exit 1; fi
	@grep -q "returned FAIL" $(GUARD_BLOCK_BAD)/window/proof.log
	@if formal/guard_block.sh $(GUARD_BLOCK_BAD)/state_reads STATE_READS $(GUARD_BLOCK_BAD)/closings; then \
	    echo "the mark proof passed closings right after the fetch"; exit 1; fi
	@grep -q "returned FAIL" $(GUARD_BLOCK_BAD)/state_reads/proof.log
	@echo "the window lemma and the mark proof refused a faster sample rate and earlier closings, as they must"

early: $(BUILD)/place/$(DESIGN).odb $(SIGNOFF_INPUTS.$(REVISION))
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def

ci-flow: place check-floorplan check-floorplan-bad

# CONTINUOUS INTEGRATION
# The testbench, coverage and mutants on the RTL, the flow through placement
# with its floorplan check, equivalence of the placed netlist, and early
# sign-off of the placed design.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# The stepping's result_stream case must fail on the base RTL, whose run that
# takes its channel in the cycle of the channel's epoch_valid loses the older
# epoch without the overrun flag and delivers the newer one twice.
.PHONY: bench-f1-base
BENCH_F1 := $(BUILD)/checks/bench_f1

bench-f1-base: RTL_DEFINES :=
bench-f1-base:
	@mkdir -p $(BENCH_F1)
	-$(call sim_command,atwater_bf_tb,$(RTL_FILES) $(SRAM_MODELS) tb/atwater_bf_tb.sv +test=result_stream +case_suffix=_base_s1,$(BENCH_F1)/bench.log)
	@if grep -q "^BENCH PASS" $(BENCH_F1)/bench.log; then echo "the base RTL passed the stepping's result_stream"; exit 1; fi
	@grep -m 1 "^BENCH FAIL" $(BENCH_F1)/bench.log
	@grep -m 1 "^ERROR .* without the overrun flag" $(BENCH_F1)/bench.log
	@grep -m 1 "^ERROR .* delivered twice" $(BENCH_F1)/bench.log
	@echo "the base RTL lost an epoch unflagged and delivered one twice in the stepping's result_stream, as it must"

# Each revision gets the same steps; the final one also holds its placed
# layout to the frozen floorplan.
CI_REVISIONS ?= base final
CI_FLOW.base  :=
CI_FLOW.final := check-frozen-placed

# CI runs the stepping's bench on the RTL, the F1 case on the base RTL and
# the guard's own checks. Its layout is built as the base's is, from the same
# scripts, and CI leaves it out.
# The revisions run side by side, each in its own build folder with THREADS
# threads and its own steps one at a time, and make prints each one's
# output whole when it ends.
ci:
	$(MAKE) -j3 --output-sync=recurse $(CI_REVISIONS:%=ci-run-%) ci-run-base_s1

ci-run-base ci-run-final:
	$(MAKE) -j1 REVISION=$(@:ci-run-%=%) ci-revision

ci-run-base_s1:
	$(MAKE) -j1 REVISION=base_s1 ci-stepping

ci-stepping:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci
	$(MAKE) REVISION=base_s1 bench-f1-base id-bad guard-mutants guard-mutants-bad guard-mutants-block guard-mutants-block-bad guard-mutant-close-valid without-define-bad

ci-revision: ci-bench id-bad ci-flow $(CI_FLOW.$(REVISION)) equivalence early

# POWER ANALYSIS
# Tables of where the power goes, from a signed-off build of the revision:
# the sign-off power check's outputs (POWER_SIGNOFF, the folder of a sign-off
# run of this build), the routed layout, and a run of the workload in the
# simulator with counters on the memories, clock gates and datapaths.
SIGNOFF_NAME.base    := atwater_bf
SIGNOFF_NAME.final   := atwater_bf-final
SIGNOFF_NAME.base_s1 := atwater_bf-base-s1
POWER_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME.$(REVISION))
POWER_DIR     := $(BUILD)/power_analysis
POWER_TIMING  = POWER_DEF=$(BUILD)/final/$(DESIGN).def SDC_FUNC=$(SDC_FUNC) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    LIB_SLOW=$(LIB_SLOW) LIB_FAST=$(LIB_FAST) SRAM_LIBS="$(SRAM_LIBS)"

.PHONY: power-analysis

power-analysis: $(BUILD)/final/$(DESIGN).odb
	@test -f $(POWER_SIGNOFF)/report.json -a -f $(POWER_SIGNOFF)/power/instances.tsv \
	    || { echo "no sign-off power check in $(POWER_SIGNOFF)"; exit 1; }
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(call sim_command,workload_monitor,$(RTL_FILES) $(SRAM_MODELS) tb/atwater_bf_tb.sv power/workload_monitor.sv \
	    +test=workload,$(POWER_DIR)/workload.log) || { tail -5 $(POWER_DIR)/workload.log; exit 1; }
	python3 power/activity_tables.py $(POWER_DIR)/workload.log --rtl rtl --define $(RTL_DEFINES) --out $(POWER_DIR)
	SIGNOFF_DIR=$(POWER_SIGNOFF) OUT=$(POWER_DIR) LIB_TYPICAL=$(LIB_TYPICAL) \
	    openroad -no_splash -no_init -threads $(THREADS) -exit power/clock_tree.tcl > $(POWER_DIR)/clock_tree.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/clock_tree.log; exit 1; }
	python3 power/power_tables.py $(POWER_SIGNOFF) $(POWER_DIR) $(POWER_DIR) --liberty $(LIB_TYPICAL) \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
	python3 power/sram_energy.py $(POWER_SIGNOFF) $(POWER_DIR) --kit $(SRAM_MACROS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)
	for corner in slow fast; do \
	    $(POWER_TIMING) POWER_CORNER=$$corner POWER_SPEF=$(BUILD)/final/$(DESIGN).$$corner.spef \
	    POWER_TABLE=$(POWER_DIR)/sram_timing_$$corner.csv \
	    openroad -no_splash -threads $(THREADS) -exit power/sram_timing.tcl > $(POWER_DIR)/sram_timing_$$corner.log 2>&1 \
	    || { grep -E "FAIL|Error" $(POWER_DIR)/sram_timing_$$corner.log; exit 1; }; \
	    $(POWER_TIMING) POWER_CORNER=$$corner POWER_SPEF=$(BUILD)/final/$(DESIGN).$$corner.spef \
	    POWER_TABLE=$(POWER_DIR)/clock_arrivals_$$corner.csv \
	    openroad -no_splash -threads $(THREADS) -exit power/clock_latency.tcl > $(POWER_DIR)/clock_latency_$$corner.log 2>&1 \
	    || { grep -E "FAIL|Error" $(POWER_DIR)/clock_latency_$$corner.log; exit 1; }; \
	done
	python3 power/clock_latency.py $(POWER_DIR)/clock_sinks.csv $(POWER_DIR)/clock_arrivals_slow.csv \
	    $(POWER_DIR)/clock_arrivals_fast.csv --out $(POWER_DIR)/clock_latency.csv
	python3 power/candidate_savings.py $(POWER_DIR)
	@ls $(POWER_DIR)/*.csv

# PICTURE
# The routed layout's picture is committed as doc/atwater_bf.png.
picture: $(BUILD)/final/$(DESIGN).odb
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(BUILD)/final/$(DESIGN).def \
	    PICTURE_PNG=$(abspath doc)/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/spare_picture.py $(BUILD)/final/$(DESIGN).def doc/$(DESIGN)_spares.png \
	    $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) > $(BUILD)/logs/spare_picture.log 2>&1

# The final revision's layout with the clock gates of release 1.4 in blue.
.PHONY: gates-picture
gates-picture: $(BUILD)/final/$(DESIGN).odb
	$(PYTHON_EXE) scripts/spare_picture.py $(BUILD)/final/$(DESIGN).def doc/$(DESIGN)_final_gates.png \
	    $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) --final-gates=rtl \
	    > $(BUILD)/logs/gates_picture.log 2>&1
	@cat $(BUILD)/logs/gates_picture.log

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, from the
# functional constraints without set_driving_cell, which the model would
# otherwise count into every arc. The typical session also writes the
# abstract.
HANDOFF     := $(BUILD)/handoff
HANDOFF_SDC := $(HANDOFF)/work/$(DESIGN)_views.sdc
CORNERS     := slow fast typical
CORNER_LIB.slow    := $(LIB_SLOW)
CORNER_LIB.fast    := $(LIB_FAST)
CORNER_LIB.typical := $(LIB_TYPICAL)

$(HANDOFF_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).gds $(HANDOFF_SDC) flow/handoff.tcl
	HANDOFF_CORNER=$* HANDOFF_LIB=$(CORNER_LIB.$*) HANDOFF_SDC=$(HANDOFF_SDC) \
	    $(call pnr_command,flow/handoff.tcl,$(HANDOFF)/work/$*.log) > /dev/null \
	    || { tail -20 $(HANDOFF)/work/$*.log; exit 1; }
	@test -s $@

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN)_typical.lib
	@test -s $@

handoff: $(CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) $(HANDOFF)/$(DESIGN).lef
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v $(HANDOFF)/
	cp $(CORNERS:%=$(BUILD)/final/$(DESIGN).%.spef) $(HANDOFF)/
	cp $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $(DESIGN).gds $(DESIGN).v $(CORNERS:%=$(DESIGN).%.spef) > SHA256SUMS
	@ls -l $(HANDOFF)

# COMMITTED VIEWS
# The abstract, the three timing views and both modes' constraints of each
# revision are committed in views/REVISION, and sign-off's rebuilt check
# compares them with the ones that the run has just built.
VIEWS := views/$(REVISION)

views: handoff
	@mkdir -p $(VIEWS)
	cp $(HANDOFF)/$(DESIGN).lef $(CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS)/

clean:
	rm -rf $(BUILD)/*
