#!/bin/bash
# Proves a netlist equal to the RTL. Exits 0 only on a full proof.
# Environment: EQUIV_TOP, EQUIV_FILES, EQUIV_PARAMETERS, EQUIV_LIBS, EQUIV_NETLIST, EQUIV_STAGES, EQUIV_OUT,
# EQUIV_SCAN (1 for a netlist with stitched chains), THREADS.
set -euo pipefail

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQUIV_OUT")
rm -rf "$work"
mkdir -p "$work/in"

parameters=()
for parameter in $EQUIV_PARAMETERS; do
    parameters+=(-G "$parameter")
done
libraries=()
for library in $EQUIV_LIBS; do
    libraries+=(--lib "$(realpath "$library")")
done

# reference
removed=()
if [ "$EQUIV_SCAN" = 1 ]; then
    removed=(--remove-port scan_out)
fi
gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" "${parameters[@]}" "${removed[@]}" --threads "$THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $EQUIV_FILES > "$work/reference.log" 2>&1

# candidate, without the scan outputs where the chains are stitched
if [ "$EQUIV_SCAN" = 1 ]; then
    python3 - "$EQUIV_NETLIST" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
EOF
else
    cp "$EQUIV_NETLIST" "$work/in/netlist.v"
fi

hints=()
if [ -n "${EQUIV_STAGES:-}" ] && [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" "$work/in/stages"
    hints=("'in/stages'")
fi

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
    echo "clock: ['clk']"
    if [ "$EQUIV_SCAN" = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ ${#hints[@]} -gt 0 ]; then
        echo "hints: [${hints[*]}]"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'check.log'"
    echo "threads: $THREADS"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $EQUIV_NETLIST: no proof (exit $status), see $work/run.log" >&2
fi
exit "$status"
