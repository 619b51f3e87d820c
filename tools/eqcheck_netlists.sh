#!/bin/sh
set -e

# $1 job folder, $2 reference netlist, $3 netlist. The checker refuses paths
# through links and inputs in its own folder, so the job goes into the real
# path of $1 with its inputs under in/.
mkdir -p "$1"
folder=$(cd "$1" && pwd -P)
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp "$2" "$folder/in/ref.v"
cp "$3" "$folder/in/net.v"

lib_list=$(for lib in $LIB_SLOW $SRAM_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$lib_list]
mode: replace
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
cd "$folder"
eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
grep "Verdict" run.log
