#!/usr/bin/env bash
# =============================================================================
# selftest.sh
# Every design check run on its bad input
# =============================================================================

# Each check must fail on its case with a verdict that shows it reached its
# figure, so that a crash or a missing file does not count as the failure
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=tests/cases/checks
export CHECKS_BUILD=build/checks/selftest
layouts=$CHECKS_BUILD/antenna_cases

# check, inputs, start of the expected verdict
table=(
    "utilization|$cases/utilization_sparse_core.def|FAIL utilization: utilization 45.5%"
    "clock_skew|$cases/clock_long_branch.def|FAIL clock_skew: skew"
    "insertion_delay|$cases/clock_long_branch.def|FAIL insertion_delay: insertion delay"
    "hold_buffer_area|$cases/hold_heavy_repair.def|FAIL hold_buffer_area: hold buffers 28.28%"
    "shift_ir_drop|$cases/shift_thin_rails.def|FAIL shift_ir_drop: worst shift IR drop"
    "xprop_reset|$cases/xprop_unreset_pps.v|FAIL xprop_reset: 2 unknown"
    "mbist_sim|build/volans/synth.v $cases/mbist_stuck_bit_256x32.v|FAIL mbist_sim: BIST_STATUS 0x00080006, macro fails 0x0008 (delay-correction table)"
    "global_route|$cases/grt_overflow_left.log|FAIL global_route: 1 tracks over after the last of 4 routes"
    "global_route|$cases/grt_eco_overflow_left.log|FAIL global_route: 1 tracks over after the last of 3 route updates of the change"
    "clock_skew|$cases/clock_stray_gate.def|FAIL clock_skew: skew 0.199 ns"
    "insertion_delay|$cases/clock_stray_gate.def|FAIL insertion_delay: insertion delay 1.191 ns"
    "sync_mtbf|$cases/sync_long_route.def|FAIL sync_mtbf: synchronizers 1, least MTBF 10^-9.1 years"
    "antenna_gds|$layouts/antenna_long_wire.gds antenna_case|FAIL antenna_gds: 1 gates over the antenna limits, worst at -: ratio 307.7 reached on Metal1"
    "antenna_gds|$layouts/antenna_diode_above.gds antenna_case|FAIL antenna_gds: 1 gates over the antenna limits, worst at -: ratio 307.7 reached on Metal1"
)

# Inputs that must pass: the same small clock tree with an antenna diode
# where the stray gate was, a load that the router's antenna repair may add
good=(
    "clock_skew|$cases/clock_antenna_diode.def|PASS clock_skew: skew 0.199 ns"
    "insertion_delay|$cases/clock_antenna_diode.def|PASS insertion_delay: insertion delay 1.191 ns"
    "antenna_gds|$layouts/antenna_wire_diode.gds antenna_case|PASS antenna_gds: no antenna marker"
)

cd "$root"
faults=0

# The antenna check's layouts are written by their generator
mkdir -p "$layouts"
if ! klayout -b -r $cases/antenna_cases.py -rd out="$layouts" > "$layouts/generator.log" 2>&1; then
    echo "WRONG  antenna_cases.py wrote no layouts, see $layouts/generator.log"
    faults=$((faults + 1))
fi
for row in "${table[@]}"; do
    IFS='|' read -r name inputs expected <<< "$row"
    # shellcheck disable=SC2086
    scripts/checks/run_check.sh "$name" $inputs > /dev/null
    status=$?
    verdict=$(tail -n 1 "$CHECKS_BUILD/$name.log")
    if [[ $status -ne 0 && $verdict == "$expected"* ]]; then
        echo "failed as it should  $verdict"
    else
        echo "WRONG  $name on $inputs: status $status, $verdict"
        faults=$((faults + 1))
    fi
done

for row in "${good[@]}"; do
    IFS='|' read -r name inputs expected <<< "$row"
    # shellcheck disable=SC2086
    scripts/checks/run_check.sh "$name" $inputs > /dev/null
    status=$?
    verdict=$(tail -n 1 "$CHECKS_BUILD/$name.log")
    if [[ $status -eq 0 && $verdict == "$expected"* ]]; then
        echo "passed as it should  $verdict"
    else
        echo "WRONG  $name on $inputs: status $status, $verdict"
        faults=$((faults + 1))
    fi
done

if [[ $faults -gt 0 ]]; then
    echo "FAIL check-selftest: $faults checks did not fail on their bad inputs"
    exit 1
fi
echo "PASS check-selftest: ${#table[@]} checks failed on their bad inputs, ${#good[@]} passed on their good ones"
