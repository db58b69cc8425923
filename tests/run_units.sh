#!/usr/bin/env bash
# ============================================================================
# run_units.sh  Build and run every unit testbench
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

build=build/units
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Checks bound into the units
checks=(tb/thresholder_limit_order.sv)

if [ $# -gt 0 ]; then
    units=("$@")
else
    units=(line_buffers correlator peak_fitter resampler stream_input thresholder defect_packer)
fi

passed=0
failed=0
for unit in "${units[@]}"; do
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module "${unit}_tb" -Mdir "$build/$unit" +define+FUNCTIONAL \
        "tb/units/${unit}_tb.sv" "${checks[@]}" rtl/*.sv tb/models/*.sv \
        "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/$unit.build.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "FAIL $unit: build, see $build/$unit.build.log"
        failed=$((failed + 1))
        continue
    fi

    "$build/$unit/V${unit}_tb" > "$build/$unit.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "UNIT PASS" "$build/$unit.log" && ! grep -q "UNIT FAIL" "$build/$unit.log"; then
        echo "PASS $unit: $(grep -m1 'UNIT PASS' "$build/$unit.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $unit: see $build/$unit.log"
        failed=$((failed + 1))
    fi
done

echo "units: $passed passed, $failed failed"
[ $failed -eq 0 ]
