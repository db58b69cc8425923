#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the top-level testbenches and run them
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

build=build/bench
logs=build/bench/logs
mkdir -p "$build" "$logs"

# Build, with the PDK's functional SRAM model. The limit order and unit
# gate checks are bound into the design here only, because sign-off's
# design check refuses a bench that reaches inside the design.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build_top() {
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
        --top-module "$1" -Mdir "$2" \
        -y rtl -y tb/models +libext+.sv +define+FUNCTIONAL \
        "tb/$1.sv" tb/thresholder_limit_order.sv tb/unit_gate_idle.sv \
        "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$logs/$1.build.log" 2>&1
    if [ $? -ne 0 ]; then
        tail -n 20 "$logs/$1.build.log"
        echo "bench build failed, see $logs/$1.build.log"
        exit 1
    fi
}
build_top d2d_tb "$build/verilator"
build_top long_swath_tb "$build/long_swath"

# Runs, in the order of the sign-off configuration, then the long swath
# and its control, which the case files cannot hold. Cases joined by commas
# run one after another in one simulation.
if [ $# -gt 0 ]; then
    runs=("$@")
else
    runs=(workload idle,band_limits partial zero_limits fit_cases edges backpressure
          drain_start,start_at_capture,start_in_drain,start_while_stalled
          protocol,start_rules reset config fit_slots long_swath long_swath_control)
fi

failed=0
printf '%-14s %-6s %8s\n' run result seconds
for run in "${runs[@]}"; do
    case $run in
        long_swath)         command=("$build/long_swath/Vlong_swath_tb") ;;
        long_swath_control) command=("$build/long_swath/Vlong_swath_tb" +control) ;;
        *)                  command=("$build/verilator/Vd2d_tb" "+test=$run") ;;
    esac
    start=$(date +%s.%N)
    "${command[@]}" +period_ns=6.25 > "$logs/$run.log" 2>&1
    status=$?
    end=$(date +%s.%N)
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$logs/$run.log" \
        && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$logs/$run.log"; then
        result=pass
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf "%-14s %-6s %8.2f\n" "$run" "$result" "$(awk "BEGIN { print $end - $start }")"
done

echo "$((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
