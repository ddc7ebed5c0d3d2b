#!/usr/bin/env bash
# =============================================================================
# run_bench.sh
# Builds the testbench with Verilator and runs its tests
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/run_bench.sh [all | TEST ...]"
build=build/bench
jobs=8
tests=(workload chip_reset sample_reset track_reset spi timescale boundary bist overflow overrun filter)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
bench_files="model/volans_model_pkg.sv tb/volans_check_pkg.sv tb/volans_spi_host.sv tb/volans_bench_pkg.sv tb/volans_sample_source.sv tb/volans_tb.sv"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
kit_models="$kit/sg13g2_io/verilog/sg13g2_io.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("macros", [])))'); do
  kit_models="$kit_models $kit/sg13g2_sram/verilog/$macro.v"
done
kit_models="$kit_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

mkdir -p "$build"
verilator --binary --timing -j "$jobs" --threads 1 -O3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
  --top-module volans_tb --Mdir "$build/obj" -o volans_tb \
  $(for f in $kit_models; do echo "-v $f"; done) \
  $rtl_files $bench_files > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
echo "built $rtl_top bench in $build/obj"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

if [ $# -eq 0 ] || [ "$1" = "all" ]; then
  selected=("${tests[@]}")
else
  selected=("$@")
fi

status=0
for test in "${selected[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  rc=0
  "$build/obj/volans_tb" "+test=$test" "+period_ns=8.51" > "$log" 2>&1 || rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator prints its own summary after the bench's verdict line, so
  # the verdict is the last BENCH line, and a run without one has failed
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  [ -n "$verdict" ] || verdict="no verdict (exit $rc)"
  printf "%-14s %6.2f s  %s\n" "$test" "$seconds" "$verdict"
  grep "^FIGURE" "$log" || true
  if [ "$verdict" != "BENCH PASS" ] || [ "$rc" -ne 0 ]; then
    grep -m 8 -E "CHECK FAIL|BENCH FAIL|Error|error" "$log" || tail -5 "$log"
    status=1
  fi
done
exit $status
