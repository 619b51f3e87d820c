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

# Placed netlist, without the scan outputs and without the spare fabric,
# whose cells have every input tied and every output open (make
# check-spares holds the routed layout to that) and have no RTL.
cat > "$folder/in/strip.tcl" <<TCL
foreach lef {$TECH_LEF $CELL_LEFS} { read_lef \$lef }
read_db $PLACED_DB
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} { odb::dbBTerm_destroy \$bterm }
}
set spares 0
foreach net [\$block getNets] {
    if {[string match {spare_*_low} [\$net getName]]} { \$net setDoNotTouch 0 }
}
foreach inst [\$block getInsts] {
    if {[string match {spare_*} [\$inst getName]]} { \$inst setDoNotTouch 0; odb::dbInst_destroy \$inst; incr spares }
}
foreach net [\$block getNets] {
    if {[string match {spare_*_low} [\$net getName]]} { odb::dbNet_destroy \$net }
}
puts "spare cells left out: \$spares"
write_verilog $folder/in/net.v
TCL
$PNR -no_splash -exit "$folder/in/strip.tcl" > "$folder/strip.log" 2>&1
rm "$folder/in/strip.tcl"

cp -r "$SYNTH_DIR/stages" "$folder/in/stages"

# The epoch queue's entry read past slot 23 is x in the reference. Its
# pointers never get there, but mode replace compares every state, so an x
# of the reference may take the value that serves (golden_x: dont_care).
lib_list=$(for lib in $LIB_SLOW $SRAM_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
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
