#!/bin/sh
set -e
. "$(dirname "$0")/eqcheck_verdict.sh"

# $1 folder written by formal/release_13_units.sh, then the modules. As in
# eqcheck_units.sh, each working copy is synthesized alone and proved against
# its release copy and its own text. MODULE/setup names the clocks, resets,
# boxes and SRAM models. MODULE/result gets one line for each copy, and
# FOLDER/results.csv the outcome and wall time of every proof.
folder=$(cd "$1" && pwd -P)
shift
lib=$(realpath "$LIB_SLOW")
budget=${BUDGET_WALL_S:-600}

yaml_list() {
    printf '%s' "$1" | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g"
}

status=0
for module in "$@"; do
    cd "$folder/$module"
    rm -rf netlist against_release against_working result
    mkdir netlist
    clocks="" resets="" boxes="" models=""
    . ./setup
    blackboxes=""
    for box in $boxes; do
        blackboxes="$blackboxes --blackbox $box"
    done
    [ -z "$boxes" ] || blackboxes="$blackboxes --boxes-by-parameters"

    # SYNTHESIS
    # The SRAM models hold 16,384 bits at most, past the memory limit of a
    # plain run.
    if [ -n "$models" ]; then
        gatesyn -e "set_thread_count $THREADS" "read_liberty $lib" "set_design_rules -same_polarity" \
            "set_memory_limit 16384" "read_rtl -top $module [glob working/*.v]" "synthesize" \
            "write_netlist -flat netlist/$module.v" > netlist/synth.log 2>&1 \
            || { tail -5 netlist/synth.log; exit 1; }
    else
        gatesyn --top "$module" --lib "$lib" --threads "$THREADS" --same-polarity $blackboxes \
            -o "netlist/$module.v" working/*.v > netlist/synth.log 2>&1 \
            || { tail -5 netlist/synth.log; exit 1; }
    fi

    for copy in release working; do
        job="against_$copy"
        mkdir -p "$job/in"
        gatesyn ref --top "$module" --lib "$lib" $blackboxes -o "$job/in/golden.v" --findings "$job/golden.findings" \
            "$copy"/*.v > "$job/ref.log" 2>&1 || { tail -5 "$job/ref.log"; exit 1; }
        cp "netlist/$module.v" "$job/in/net.v"

        # Registers are free. With a reset the proof starts from one clock of
        # it, and without one after four clocks, from any power-up state.
        # scan_en is held at 0, so every clock gate passes exactly the edges
        # of its enable, as the kit's Liberty function of the cell gives.
        if [ -n "$resets" ]; then
            start="mode: reset
reset: {$(printf '%s' "$resets" | sed 's/ /: 0, /g'): 0}
reset_cycles: 1"
        else
            start="mode: settled"
        fi
        clock_rule=""
        case $clocks in
            *" "*) clock_rule="control_rule: off
crossings: best_effort" ;;
        esac
        cat > "$job/job.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/net.v', 'in/golden.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$lib']
$start
golden_x: free
coarse_cells: true
clock: [$(yaml_list "$clocks")]
constants: {scan_en: 0}
$clock_rule
threads: $THREADS
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

        begin=$(date +%s)
        run_job "$job"
        seconds=$(( $(date +%s) - begin ))
        echo "$copy $outcome" >> result
        echo "$module,$copy,$outcome,$seconds" >> "$folder/results.csv"
        echo "$module against its $copy copy: $outcome ($seconds s)"
        grep "Verdict" "$job/run.log" | sed 's/^.*\] //'
        [ "$verdict" -eq 0 ] || status=1
    done
done
exit $status
