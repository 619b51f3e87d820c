# Sourced by the unit proof scripts. run_job FOLDER runs the checker on
# FOLDER/job.yaml and sets verdict to its exit code and outcome to equal,
# different PORT (the first differing golden point), open (no answer) or
# refused.
run_job() {
    verdict=0
    (cd "$1" && eqcheck --config job.yaml > run.log 2>&1) || verdict=$?
    case $verdict in
        0) outcome="equal" ;;
        1) outcome="different $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["comparison"]["differences"][0]["golden"])' "$1/report.json")" ;;
        2) outcome="open" ;;
        *) outcome="refused" ;;
    esac
}
