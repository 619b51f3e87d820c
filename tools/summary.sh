#!/bin/sh
kind=$1
log=$2
# A constraint that matched nothing or could not run fails the step.
case $kind in
synth)
    grep -E "FLOW-040" "$log"
    if grep -E "SDC-002.*\.sdc" "$log"; then
        echo "$log: a constraint could not run" >&2
        exit 1
    fi
    ;;
layout)
    grep -E "LPN-0001" "$log"
    if grep -E "\[WARNING STA-[0-9]+\] .* not found\.|STA-0471" "$log"; then
        echo "$log: a constraint matched nothing" >&2
        exit 1
    fi
    ;;
esac
exit 0
