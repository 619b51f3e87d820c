set top      $env(DESIGN)
set out      $env(SYNTH_DIR)

set_thread_count $env(THREADS)

# LIBRARIES
# The slow corner comes first, so it sets the units. The SRAM views follow.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef -library $lef
}
set_dont_use $env(DONT_USE_CELLS)

# REGISTER POLICY
# Registers are kept one for one with the RTL, in their own polarity, so that
# the sign-off RTL check and the equivalence job can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The sizing builds keep every module, either closed at its borders or
# optimized across them and then grouped back into the modules.
if {$env(SYNTH_HIERARCHY) eq "kept"} {
    set_keep_hierarchy -all
} elseif {$env(SYNTH_HIERARCHY) eq "grouped"} {
    set_keep_hierarchy -all -across
}

# DESIGN
set defines {}
foreach define $env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top -include rtl {*}$defines {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FUNC)

# Instantiated clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# The ID register's stepping ties stay, with their nets, so that no constant
# is folded into the read logic and a metal change can move each bit.
set_dont_touch [get_cells -hierarchical *u_stepping_*]
set_dont_touch [get_nets -hierarchical *stepping*]

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
if {$env(SYNTH_HIERARCHY) eq "flat"} {
    write_netlist -flat $out/$top.v
} else {
    write_netlist $out/$top.v
}

# REPORTS
report_results
report_checks -path_count 5 -format end
report_cell_usage -flat
