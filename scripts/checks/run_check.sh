#!/usr/bin/env bash
# =============================================================================
# run_check.sh
# Runs one design check under a time limit
# =============================================================================

# usage: run_check.sh NAME [INPUT..]; exits 0 only on the check's PASS line
set -u
name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/scripts/checks/$name.tcl
if [[ -f $root/scripts/checks/$name.py ]]; then
    script=$root/scripts/checks/$name.py
fi
build=$root/${CHECKS_BUILD:-build/checks}
log=$build/$name.log
limit=${CHECK_TIMEOUT:-3600}

if [[ ! -f $script ]]; then
    echo "FAIL $name: no check of that name"
    exit 1
fi
mkdir -p "$build"

# The layout tool takes no arguments after its script, so they go in the
# environment
case $name in
    xprop_reset | mbist_sim | global_route)
        command=(tclsh "$script" "$@")
        ;;
    antenna_gds)
        export CHECKS_BUILD=$build
        command=(python3 "$script" "$@")
        ;;
    *)
        export CHECK_ARGS="$*"
        command=(openroad -no_init -no_splash -threads 4 -exit "$script")
        ;;
esac

cd "$root"
timeout "$limit" "${command[@]}" > "$log" 2>&1
status=$?
grep -v -E '^\[INFO |^\[WARNING PSM-00(38|39)\]' "$log" | tail -n 40

verdict=$(tail -n 1 "$log")
if [[ $status -eq 124 ]]; then
    echo "FAIL $name: time-out after $limit s, see $log"
    exit 1
fi
if [[ $status -eq 0 && $verdict == "PASS $name:"* ]]; then
    exit 0
fi
if [[ $verdict != "FAIL $name:"* ]]; then
    echo "FAIL $name: ended with status $status and no verdict, see $log"
fi
exit 1
