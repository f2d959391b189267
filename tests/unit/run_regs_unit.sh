#!/bin/bash
# Unit bench of the register port with both clocks, built with Verilator and run at several clock ratios.
# Usage: tests/unit/run_regs_unit.sh [work folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit_regs}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

rm -rf "$work/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o sim \
        -f tests/unit/pdcr_regs_tb.f --top-module pdcr_regs_tb > "$work/build.log" 2>&1; then
    echo "register port bench: build failed, see $work/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# the functional clock at three seeds and two phases, then clk slower than reg_clk
passed=0
failed=0
for run in "1 889 1234" "2 889 6170" "3 887 9001" "4 1777 333" "5 10007 4321" "6 25000 777"; do
    read -r seed clk_ps phase_ps <<< "$run"
    name="seed=$seed clk_ps=$clk_ps phase_ps=$phase_ps"
    log="$work/seed$seed.log"
    if "$work/obj/sim" "+seed=$seed" "+clk_ps=$clk_ps" "+phase_ps=$phase_ps" > "$log" 2>&1 \
            && grep -q "^[0-9]* passed, 0 failed$" "$log"; then
        passed=$((passed + 1))
        echo "pass $name $(grep -h "^FIGURE" "$log" | tr "\n" " ")"
    else
        failed=$((failed + 1))
        echo "FAIL $name, see $log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
