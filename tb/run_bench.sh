#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the top-level testbench and run its cases
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

build=build/bench/verilator
logs=build/bench/logs
mkdir -p "$build" "$logs"

# Build, with the PDK's functional SRAM model. The limit order check is
# bound into the thresholder here only, because sign-off's design check
# refuses a bench that reaches inside the design.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
    --top-module d2d_tb -Mdir "$build" \
    -y rtl -y tb/models +libext+.sv +define+FUNCTIONAL \
    tb/d2d_tb.sv tb/thresholder_limit_order.sv \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$logs/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -n 20 "$logs/build.log"
    echo "bench build failed, see $logs/build.log"
    exit 1
fi

# Runs, in the order of the sign-off configuration. Cases joined by commas
# run one after another in one simulation.
if [ $# -gt 0 ]; then
    runs=("$@")
else
    runs=(workload idle,band_limits partial zero_limits fit_cases edges backpressure
          drain_start,start_at_capture,start_in_drain,start_while_stalled
          protocol reset config fit_slots)
fi

failed=0
printf '%-14s %-6s %8s\n' run result seconds
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    "$build/Vd2d_tb" "+test=$run" +period_ns=6.25 > "$logs/$run.log" 2>&1
    end=$(date +%s.%N)
    if grep -q '^BENCH PASS' "$logs/$run.log" && ! grep -q 'BENCH FAIL\|%Error' "$logs/$run.log"; then
        result=pass
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf "%-14s %-6s %8.2f\n" "$run" "$result" "$(awk "BEGIN { print $end - $start }")"
done

echo "$((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
