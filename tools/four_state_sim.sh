#!/bin/bash
# Usage: tools/four_state_sim.sh TOP LOG [--netlist] FILES_AND_PLUSARGS...
# Runs one bench in the four-state simulator, prints its PASS and FAIL lines, and exits 0 only when the
# simulator did and the bench printed a PASS line and no FAIL line.
set -uo pipefail

top=$1
log=$2
shift 2
options=(--timescale 1ps/1ps --seed 1 --threads "${THREADS:-4}" --build-threads "${THREADS:-4}")
if [ "${1:-}" = "--netlist" ]; then
    # cell models run without their specify blocks, from unknown register contents
    options+=(-nospecify)
    shift
fi

mkdir -p "$(dirname "$log")"
poppy sim "${options[@]}" --top "$top" "$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
if [ $status -ne 0 ] || ! grep -q '^PASS ' "$log" || grep -q '^FAIL ' "$log"; then
    grep -E 'error|ERROR|fatal' "$log" | grep -v 'declared twice' | head -n 20
    echo "FAIL  $top: simulator exit $status, see $log"
    exit 1
fi
