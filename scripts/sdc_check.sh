#!/bin/bash
# Hand-off constraints against the project's constraints

views=$1
handoff=$2
out=$3
root=$(pwd)
: "${FLOW_HOME:?}"
mkdir -p "$out"
rm -f "$out"/*.txt

# Time the views under one set of constraints in a fresh session
slacks() {
    CORNER=$1 ORIGINAL=$2 SDC=$3 OUT=$4 NETLIST=$views/mmse_engine.v SPEF=$views/mmse_engine.spef \
        sta -no_init -exit "$root/scripts/port_slacks.tcl" > "$4.log" 2>&1 || echo "sdc_check: session for $4 failed"
}

# Run four sessions at a time, one mode at both corners
for mode in func shift; do
    echo "sdc_check: $mode, project and hand-off constraints at SS and FF"
    for corner in ss ff; do
        tag=${corner^^}
        slacks "$tag" 1 "$root/constraints/mmse_engine_$mode.sdc" "$out/project_${mode}_$corner.txt" &
        slacks "$tag" 0 "$handoff/mmse_engine_${mode}_$corner.sdc" "$out/handoff_${mode}_$corner.txt" &
    done
    wait
done

# Compare every port and the worst slacks
status=0
for mode in func shift; do
    for corner in ss ff; do
        every=""
        if [ "$mode" = shift ]; then every="--every-port"; fi
        python3 "$root/scripts/compare_slacks.py" $every "$mode ${corner^^}" \
            "$out/project_${mode}_$corner.txt" "$out/handoff_${mode}_$corner.txt" || status=1
    done
done
if [ $status -ne 0 ]; then
    echo "sdc_check: FAIL"
else
    echo "sdc_check: PASS"
fi
exit $status
