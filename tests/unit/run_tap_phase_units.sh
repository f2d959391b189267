#!/bin/bash
# Unit benches of the tap engine and the phase combiner, built with Verilator.
# Usage: tests/unit/run_tap_phase_units.sh [work folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit_tap_phase}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$work"

rtl=$root/rtl
models=$root/tests/models
units=$root/tests/unit
failures=0

run_bench() {
    local name=$1
    shift
    local vectors=$1
    shift
    rm -rf "obj_$name"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "obj_$name" -o "sim_$name" "$@" > "$name.build.log" 2>&1 || {
        echo "$name: build failed, see $work/$name.build.log"
        failures=$((failures + 1))
        return
    }
    if ! "obj_$name/sim_$name" "+vectors=$vectors" > "$name.log" 2>&1; then
        failures=$((failures + 1))
    fi
    grep -E "passed|cannot|only" "$name.log" || { echo "$name: no result line"; failures=$((failures + 1)); }
}

engine_sources="$rtl/pdcr_tap_engine.v $rtl/pdcr_tap_accumulate.v $rtl/pdcr_tap_error.v $rtl/pdcr_tap_gradient.v $rtl/pdcr_dpc_angle.v $rtl/pdcr_clock_gate.v $models/ICGx1_ASAP7_75t_L.v"
phase_sources="$rtl/pdcr_phase_combiner.v $rtl/pdcr_phase_unwrap.v $rtl/pdcr_clock_gate.v $models/ICGx1_ASAP7_75t_L.v"

run_bench tap_accumulate none --top-module tb_pdcr_tap_accumulate "$units/tb_pdcr_tap_accumulate.v" "$rtl/pdcr_tap_accumulate.v"

python3 "$units/tap_arithmetic_cases.py" "$work/tap_arithmetic.vec"
run_bench tap_arithmetic "$work/tap_arithmetic.vec" --top-module tb_pdcr_tap_arithmetic "$units/tb_pdcr_tap_arithmetic.v" "$rtl/pdcr_tap_error.v" "$rtl/pdcr_dpc_angle.v"

for seed in 1 2 3; do
    python3 "$units/tap_engine_cases.py" "$work/tap_engine_$seed.vec" "$seed"
done
run_bench tap_engine "$work/tap_engine_1.vec" --top-module tb_pdcr_tap_engine "$units/tb_pdcr_tap_engine.v" $engine_sources
for seed in 2 3; do
    "obj_tap_engine/sim_tap_engine" "+vectors=$work/tap_engine_$seed.vec" > "tap_engine_$seed.log" 2>&1 || failures=$((failures + 1))
    grep -E "passed" "tap_engine_$seed.log" || failures=$((failures + 1))
done

python3 "$units/tap_loop_cases.py" "$work/tap_loop.vec"
run_bench tap_loop "$work/tap_loop.vec" --top-module tb_pdcr_tap_loop "$units/tb_pdcr_tap_loop.v" $engine_sources

for phases in 8 9 10 11 12; do
    python3 "$units/phase_combiner_cases.py" "$work/phase_combiner_$phases.vec" "$phases"
    run_bench "phase_combiner_$phases" "$work/phase_combiner_$phases.vec" --top-module tb_pdcr_phase_combiner \
        "-GTEST_PHASES=$phases" "$units/tb_pdcr_phase_combiner.v" $phase_sources
done

if [ "$failures" -ne 0 ]; then
    echo "$failures unit runs failed"
    exit 1
fi
echo "all unit runs passed"
