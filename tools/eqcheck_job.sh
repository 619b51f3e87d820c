#!/bin/sh
set -e

# The checker refuses paths through links and inputs in its own folder, so the
# job goes into the real path of $1 with its inputs under in/.
mkdir -p "$1"
folder=$(cd "$1" && pwd -P)
rm -rf "$folder/in"
mkdir -p "$folder/in"

libs=""
for lib in $LIB_SLOW $SRAM_LIBS; do
    libs="$libs --lib $lib"
done

defines=""
for define in $RTL_DEFINES; do
    defines="$defines -D $define"
done

# Reference, without the scan outputs that stitching adds
$SYNTH ref --top $DESIGN $libs $defines --remove-port scan_out -o "$folder/in/ref.v" $RTL_FILES

# Placed netlist, without the scan outputs
cat > "$folder/in/strip.tcl" <<TCL
foreach lef {$TECH_LEF $CELL_LEFS} { read_lef \$lef }
read_db $PLACED_DB
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} { odb::dbBTerm_destroy \$bterm }
}
write_verilog $folder/in/net.v
TCL
$PNR -no_splash -exit "$folder/in/strip.tcl" > "$folder/strip.log" 2>&1
rm "$folder/in/strip.tcl"

cp -r "$SYNTH_DIR/stages" "$folder/in/stages"

lib_list=$(for lib in $LIB_SLOW $SRAM_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
