#!/bin/bash
# Proves one stepping's RTL equal to an older stepping's from a reset, or a netlist equal to its own RTL.
# Environment: EQUIV_TOP, EQUIV_RTL and EQUIV_SOURCES (the candidate's RTL folder and its files in it), EQUIV_LIBS,
# EQUIV_OUT, THREADS, and
#   EQUIV_GOLDEN_RTL        the older stepping's RTL folder, which holds the same files
#   EQUIV_GOLDEN_STEPS      patches applied one after another to a copy of EQUIV_GOLDEN_RTL, one middle design each
#   EQUIV_STEPS             patches each applied alone to a copy of EQUIV_RTL, one middle design each, in chain order
#   EQUIV_PATCH             a patch applied to a copy of EQUIV_RTL that then stands as the candidate
#   EQUIV_NETLIST           a netlist that takes the place of the candidate RTL, with EQUIV_STAGES as its hints
#                           and EQUIV_SCAN=1 where its scan chains are stitched
#   EQUIV_PARAMETERS        parameters of the top module, NAME=VALUE
#   EQUIV_REMOVE_PORTS      ports of the candidate that the golden lacks, taken off its copy, inputs tied to 0
#   EQUIV_BLACKBOXES, EQUIV_CLOCKS, EQUIV_RESETS (held low for EQUIV_RESET_CYCLES ticks), EQUIV_CONSTANTS
#   (held at 0), EQUIV_BUDGET
#   EQUIV_OPEN_VALUES       every (the default) or any, how an open value of the golden RTL counts, below
#   EQUIV_EXPECT=difference for a damaged candidate: exits 0 only on a difference with a trace.
# Exits 0 only on a full proof.
set -euo pipefail

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQUIV_OUT")
rm -rf "$work"
mkdir -p "$work/in/hints" "$work/steps" "$work/logs"
top=$EQUIV_TOP
clocks=(${EQUIV_CLOCKS:-clk})

libraries=()
for library in $EQUIV_LIBS; do
    libraries+=("$(realpath "$library")")
done

files_in() {
    for source in $EQUIV_SOURCES; do
        echo "$1/$source"
    done
}

# reference of the golden RTL, with the boxes compared at their pins, without the scan outputs where the
# chains are stitched
options=()
for library in "${libraries[@]}"; do
    options+=(--lib "$library")
done
for module in ${EQUIV_BLACKBOXES:-}; do
    options+=(--blackbox "$module")
done
for parameter in ${EQUIV_PARAMETERS:-}; do
    options+=(-G "$parameter")
done
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    options+=(--remove-port scan_out)
fi
golden_rtl=${EQUIV_GOLDEN_RTL:-$EQUIV_RTL}
gatesyn ref --top "$top" "${options[@]}" --threads "$THREADS" --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" $(files_in "$golden_rtl") > "$work/logs/reference.log" 2>&1

# EQUIV_OPEN_VALUES=any lets an open value (x) of the reference take any value that serves (golden_x: dont_care);
# every, the default, asks the netlist to agree whatever the x holds (golden_x: free). any is taken only where the
# reference's findings name such a place, and each is listed in the log, so that a proof of the RTL shows that no
# state reached after the reset comes there
case "${EQUIV_OPEN_VALUES:-every}" in
    every)
        golden_x=free
        ;;
    any)
        golden_x=dont_care
        grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" > "$work/open_values.txt" || true
        if [ ! -s "$work/open_values.txt" ]; then
            echo "equivalence: EQUIV_OPEN_VALUES=any, but the reference's findings name no open value" >&2
            exit 1
        fi
        echo "golden_x dont_care for the open values of the reference: $(paste -sd ';' "$work/open_values.txt")"
        ;;
    *)
        echo "equivalence: EQUIV_OPEN_VALUES is every or any, not $EQUIV_OPEN_VALUES" >&2
        exit 1
        ;;
esac

# other RTL as generic gates before any optimization, registers kept by name. The suffix .gates.v picks the
# plain form, since the checker refuses the attributes of the other
cat > "$work/gates.tcl" <<'EOF_GATES'
set_thread_count $::env(THREADS)
foreach file $::env(GATES_LIBS) {
    read_liberty $file
}
foreach module $::env(GATES_BOXES) {
    read_rtl -blackbox $module
}
foreach parameter $::env(GATES_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $::env(GATES_TOP) {*}$::env(GATES_FILES)
set_register_policy keep
set_keep_registers
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
synthesize -effort 0 -stop_after blast -dump blast=$::env(GATES_OUT)
EOF_GATES

gates() {
    GATES_LIBS="${libraries[*]}" GATES_BOXES="${EQUIV_BLACKBOXES:-}" GATES_PARAMETERS="${EQUIV_PARAMETERS:-}" \
        GATES_TOP=$top GATES_FILES="$(files_in "$1")" GATES_OUT=$2 gatesyn "$work/gates.tcl" > "$3" 2>&1
}

# ports that the golden lacks become wires of the candidate's copy
remove_ports() {
    for port in ${EQUIV_REMOVE_PORTS:-}; do
        python3 - "$1" "$port" <<'EOF_PORT'
import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*%s\b" % port, "", head)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?%s\s*;" % port, lambda m: "wire " + (m.group(1) or "") + port + ";", rest, count=1)
rest = re.sub(r"\binput\s+%s\s*;" % port, "wire %s;\n  assign %s = 1'b0;" % (port, port), rest, count=1)
open(path, "w").write(head + ";" + rest)
EOF_PORT
    done
}

# a netlist without its scan outputs where the chains are stitched
copy_netlist() {
    if [ "${EQUIV_SCAN:-0}" = 1 ]; then
        python3 - "$1" "$2" <<'EOF_NETLIST'
import re
import sys

text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
EOF_NETLIST
    else
        cp "$1" "$2"
    fi
}

# middle designs, which the checker proves link by link from the golden to the candidate
middles=()
apply_patch() {
    local file
    file=$(realpath -e "$2")
    (cd "$1" && patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i "$file") \
        > "$work/logs/$(basename "$1").patch.log" 2>&1 || {
        echo "equivalence of $top: $2 does not apply" >&2
        exit 1
    }
}
previous=$golden_rtl
for patch in ${EQUIV_GOLDEN_STEPS:-}; do
    step=$work/steps/m$((${#middles[@]} + 1))
    mkdir -p "$step"
    cp -r "$previous" "$step/rtl"
    apply_patch "$step" "$patch"
    middles+=("$step")
    previous=$step/rtl
done
for patch in ${EQUIV_STEPS:-}; do
    step=$work/steps/m$((${#middles[@]} + 1))
    mkdir -p "$step"
    cp -r "$EQUIV_RTL" "$step/rtl"
    apply_patch "$step" "$patch"
    middles+=("$step")
done
for step in "${middles[@]}"; do
    name=$(basename "$step")
    gates "$step/rtl" "$work/in/hints/$name.gates.v" "$work/logs/$name.log"
    # a middle design is one file, so it takes the modules of the boxes with it
    if [ -n "${EQUIV_BLACKBOXES:-}" ]; then
        cat "$work/in/reference.v.boxes" >> "$work/in/hints/$name.gates.v"
    fi
    echo "middle $name $name.gates.v $top" >> "$work/in/hints/hints.lec"
done
if [ ${#middles[@]} -gt 0 ]; then
    echo "chain $(for step in "${middles[@]}"; do basename "$step"; done | paste -sd ' ')" >> "$work/in/hints/hints.lec"
fi

# candidate: the netlist, or the RTL as generic gates
candidate_rtl=$EQUIV_RTL
if [ -n "${EQUIV_PATCH:-}" ]; then
    mkdir -p "$work/steps/candidate"
    cp -r "$EQUIV_RTL" "$work/steps/candidate/rtl"
    apply_patch "$work/steps/candidate" "$EQUIV_PATCH"
    candidate_rtl=$work/steps/candidate/rtl
fi
hints=()
if [ -n "${EQUIV_NETLIST:-}" ]; then
    copy_netlist "$EQUIV_NETLIST" "$work/in/netlist.v"
    candidate=in/netlist.v
    if [ -n "${EQUIV_STAGES:-}" ] && [ -d "$EQUIV_STAGES" ]; then
        rm -rf "$work/in/hints"
        cp -r "$EQUIV_STAGES" "$work/in/hints"
        # stages that read the boxes as library cells define no module for them, and the checker then leaves
        # the whole ladder out, so the reference's box modules are added
        for module in ${EQUIV_BLACKBOXES:-}; do
            for stage in "$work"/in/hints/*.v; do
                if grep -q "^ *$module " "$stage" && ! grep -q "^module $module(" "$stage"; then
                    cat "$work/in/reference.v.boxes" >> "$stage"
                fi
            done
        done
        hints=("'in/hints'")
    fi
else
    gates "$candidate_rtl" "$work/in/candidate.gates.v" "$work/logs/candidate.log"
    remove_ports "$work/in/candidate.gates.v"
    candidate=in/candidate.gates.v
    if [ ${#middles[@]} -gt 0 ]; then
        hints=("'in/hints'")
    fi
fi

held() {
    for name in "$@"; do
        printf "%s: 0, " "$name"
    done | sed 's/, $//'
}

# job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['$candidate', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    if [ -z "${EQUIV_NETLIST:-}" ]; then
        echo "fine_cells: both"
    fi
    echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
    # the control rule refuses several clocks with free registers, so glitches on clocks and resets go unchecked
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "${EQUIV_RESETS:-}" ]; then
        echo "reset: {$(held $EQUIV_RESETS)}"
        echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}"
        # with several clocks the reset counts rounds in which each clock ticks
        if [ ${#clocks[@]} -gt 1 ]; then
            echo "settle_on: each_clock"
        fi
    fi
    if [ -n "${EQUIV_CONSTANTS:-}" ]; then
        echo "constants: {$(held $EQUIV_CONSTANTS)}"
    fi
    if [ ${#hints[@]} -gt 0 ]; then
        echo "hints: [${hints[*]}]"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'check.log'"
    echo "trace_vcd: 'trace.vcd'"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQUIV_BUDGET:-1800}"
} > "$work/job.yaml"

cd "$work"
status=0
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Found difference|Verdict' run.log | tail -n 2
python3 -c 'import json, sys; print("hints:", json.load(open(sys.argv[1])).get("hints"))' report.json 2>/dev/null || true
echo "equivalence of $top: exit $status after $(($(date +%s) - start)) s, see $work/run.log"

# a damaged candidate passes only where the checker shows the difference in a trace
if [ "${EQUIV_EXPECT:-}" = difference ]; then
    if [ "$status" -eq 1 ] && [ -s trace.vcd ]; then
        echo "equivalence of $top: the candidate differs, trace $work/trace.vcd"
        exit 0
    fi
    echo "equivalence of $top: the candidate was not shown to differ (exit $status)" >&2
    exit 1
fi
exit "$status"
