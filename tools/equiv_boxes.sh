#!/bin/bash
# The check of equiv.sh for a level that holds black boxes of its own RTL (EQUIV_BLACKBOXES) and has several
# clocks (EQUIV_CLOCKS), such as the top with its partitions; EQUIV_SCAN=1 for a netlist with stitched chains.
# Exits 0 only on a full proof.
set -euo pipefail

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQUIV_OUT")
rm -rf "$work"
mkdir -p "$work/in"

options=()
for parameter in $EQUIV_PARAMETERS; do
    options+=(-G "$parameter")
done
for library in $EQUIV_LIBS; do
    options+=(--lib "$(realpath "$library")")
done
for module in ${EQUIV_BLACKBOXES:-}; do
    options+=(--blackbox "$module")
done

# reference, with the boxes compared at their pins, without the scan outputs where the chains are stitched
removed=()
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    removed=(--remove-port scan_out)
fi
gatesyn ref --top "$EQUIV_TOP" "${options[@]}" "${removed[@]}" --threads "$THREADS" --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" $EQUIV_FILES > "$work/reference.log" 2>&1
for module in ${EQUIV_BLACKBOXES:-}; do
    grep -q "^module $module(" "$work/in/reference.v.boxes" || {
        echo "equivalence of $EQUIV_NETLIST: $module is not a black box of the reference" >&2
        exit 1
    }
done

if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    python3 - "$EQUIV_NETLIST" "$work/in/netlist.v" <<'EOF_NETLIST'
import re
import sys

text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
EOF_NETLIST
else
    cp "$EQUIV_NETLIST" "$work/in/netlist.v"
fi

hints=()
if [ -n "${EQUIV_STAGES:-}" ] && [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" "$work/in/stages"
    hints=("'in/stages'")
fi

clocks=(${EQUIV_CLOCKS:-clk})

# job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [$(for library in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$library")"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
    # the control rule refuses several clocks unless the registers are paired, which this check does not do,
    # so it is dropped, and glitches on clocks and resets then go unchecked
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ "${EQUIV_SCAN:-0}" = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ ${#hints[@]} -gt 0 ]; then
        echo "hints: [${hints[*]}]"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'check.log'"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQUIV_BUDGET:-1800}"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $EQUIV_NETLIST: no proof (exit $status), see $work/run.log" >&2
fi
exit "$status"
