#!/bin/bash
# Usage: tests/unit/run_stokes_seed_units.sh [work folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit_stokes_seed}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$work"

rtl=$root/rtl
units=$root/tests/unit
failures=0

python3 "$units/stokes_seed_model_check.py" > model_check.log 2>&1 || failures=$((failures + 1))
grep -E "passed" model_check.log || { echo "model check: no result line"; failures=$((failures + 1)); }

python3 "$units/stokes_seed_cases.py" "$work/stokes_seed.vec"
sources="$units/tb_pdcr_stokes_seed.v $rtl/pdcr_stokes_seed.v $rtl/pdcr_stokes_vector.v $rtl/pdcr_power_iteration.v
    $rtl/pdcr_seed_multiply.v $rtl/pdcr_cordic.v $rtl/pdcr_cap_ram.v $rtl/sram/fakeram_256x64.v $rtl/pdcr_clock_gate.v
    $root/tests/models/ICGx1_ASAP7_75t_L.v"
rm -rf obj_stokes_seed
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir obj_stokes_seed -o sim_stokes_seed \
    --top-module tb_pdcr_stokes_seed $sources > stokes_seed.build.log 2>&1; then
    obj_stokes_seed/sim_stokes_seed "+vectors=$work/stokes_seed.vec" > stokes_seed.log 2>&1 || failures=$((failures + 1))
    grep -E "FIGURE|passed" stokes_seed.log || { echo "stokes seed bench: no result line"; failures=$((failures + 1)); }
    if ! grep -qE "^[0-9]+ passed, 0 failed$" stokes_seed.log; then
        failures=$((failures + 1))
    fi
else
    echo "stokes seed bench: build failed, see $work/stokes_seed.build.log"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "$failures stokes seed runs failed"
    exit 1
fi
echo "all stokes seed runs passed"
