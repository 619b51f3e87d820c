#!/bin/sh
set -e
. "$(dirname "$0")/eqcheck_verdict.sh"

# $1 folder written by formal/release_units.sh, then the modules. Each module's
# working copy is synthesized alone, and eqcheck proves the netlist equal from
# reset on to the release copy and to the working copy. The result file
# MODULE/result gets one line for each copy: equal, different PORT, open (no
# answer) or refused.
folder=$(cd "$1" && pwd -P)
shift
lib=$(realpath "$LIB_SLOW")

status=0
for module in "$@"; do
    cd "$folder/$module"
    rm -rf netlist against_release against_working result
    mkdir netlist
    gatesyn --top "$module" --lib "$lib" --threads "$THREADS" --same-polarity \
        -o "netlist/$module.v" working/*.v > netlist/synth.log 2>&1 \
        || { tail -5 netlist/synth.log; exit 1; }

    for copy in release working; do
        job="against_$copy"
        mkdir -p "$job/in"
        gatesyn ref --top "$module" --lib "$lib" -o "$job/in/golden.v" --findings "$job/golden.findings" \
            "$copy"/*.v > "$job/ref.log" 2>&1 || { tail -5 "$job/ref.log"; exit 1; }
        cp "netlist/$module.v" "$job/in/net.v"

        # Registers are free, not paired by name, because the release queue
        # keeps eight more slots. Mode reset asks for the same outputs both
        # ways after one clock of reset, whatever the registers without reset
        # power up in.
        cat > "$job/job.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/net.v', 'in/golden.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$lib']
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $THREADS
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

        start=$(date +%s)
        run_job "$job"
        echo "$copy $outcome" >> result
        echo "$module against its $copy copy: $outcome ($(( $(date +%s) - start )) s)"
        grep "Verdict" "$job/run.log" | sed 's/^.*\] //'
        [ "$verdict" -eq 0 ] || status=1
    done
done
exit $status
