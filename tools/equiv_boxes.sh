#!/bin/bash
# The check of equiv.sh for a level that holds black boxes of its own RTL (EQUIV_BLACKBOXES) and has several
# clocks (EQUIV_CLOCKS), such as the top with its partitions; EQUIV_SCAN=1 for a netlist with stitched chains.
# EQUIV_GOLDEN names a netlist that takes the place of the RTL, compared register by register.
# EQUIV_OPEN_VALUES (every or any) is how an open value of the RTL counts, below.
# EQUIV_LIKE_FILES and EQUIV_LIKE_LIBS name the RTL and libraries of the synthesis that an older netlist came
# from, for a netlist that is that one with a patch whose endpoints EQUIV_PATCH_REPORT lists: the hints are
# then built from both syntheses, the patched RTL's under the SYNTH_* settings.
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

# netlists without the scan outputs where the chains are stitched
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
copy_netlist "$EQUIV_NETLIST" "$work/in/netlist.v"
golden=in/reference.v
if [ -n "${EQUIV_GOLDEN:-}" ]; then
    copy_netlist "$EQUIV_GOLDEN" "$work/in/golden.v"
    golden=in/golden.v
fi

# hints for a patched netlist: the synthesis that it came from is run again, and the logic of the patched
# endpoints (EQUIV_PATCH_REPORT) is grafted into its late stages from a synthesis of the patched RTL that builds
# the operators as the first one did. Neither synthesis alone leads from the patched RTL to the patched netlist.
if [ -n "${EQUIV_LIKE_FILES:-}" ]; then
    : "${SYNTH_TOP:?}" "${SYNTH_FILES:?}" "${SYNTH_LIBS:?}" "${SYNTH_SDC:?}" "${EQUIV_LIKE_LIBS:?}"
    like=$work/like
    mkdir -p "$like/stages"
    cat > "$like/synth.tcl" <<'EOF_LIKE'
rename synthesize synthesize_plain
proc synthesize {args} {
    if {[info exists ::env(SYNTH_LIKE)]} {
        lappend args -like $::env(SYNTH_LIKE)
    }
    synthesize_plain {*}$args
    report_choices > $::env(SYNTH_OUT)/choices.txt
}
source $::env(SYNTH_SCRIPT)
EOF_LIKE
    script=$(realpath "$(dirname "$0")/synth.tcl")
    SYNTH_SCRIPT=$script SYNTH_OUT=$like/first SYNTH_FILES=$EQUIV_LIKE_FILES SYNTH_LIBS=$EQUIV_LIKE_LIBS \
        gatesyn "$like/synth.tcl" > "$like/first.log" 2>&1
    SYNTH_SCRIPT=$script SYNTH_OUT=$like/patched SYNTH_LIKE=$like/first/choices.txt \
        gatesyn "$like/synth.tcl" > "$like/patched.log" 2>&1
    grep -h 'FLOW-063' "$like/patched.log" || true
    EQUIV_STAGES=$like/patched/synth/stages

    # the patched synthesis up to its scanned stage, then the first one's from its sums on, with the graft, so
    # that the operators are planned and mapped by the first synthesis's own steps
    if [ -n "${EQUIV_PATCH_REPORT:-}" ] && python3 - "$EQUIV_PATCH_REPORT" "$like/patched/synth/stages/cells.v" \
        "$like/stages" "$like/first/synth/stages/"{sums,cells,adders,mapped}.v > "$like/graft.log" 2>&1 <<'EOF_GRAFT'
import hashlib
import os
import re
import sys

report, patched_stage, out_dir = sys.argv[1], sys.argv[2], sys.argv[3]
first_stages = sys.argv[4:]

token = re.compile(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_$][\w$]*(?:\s*\[\d+\])?")
assign_line = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
flop_line = re.compile(r"^\s*\\\$dff\s")
cell_line = re.compile(r"^\s*(\\\S+|\S+)\s+(?:#\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+\s|\S+)\s*\((.*)\);\s*$")
pin = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")


def norm(net):
    return net.replace("\\", "").replace(" ", "")


def read(path):
    lines = open(path).read().split("\n")
    end = lines.index("endmodule")
    design = {"lines": lines, "end": end, "assigns": {}, "flops": {}, "cells": {}, "drivers": {}}
    for number, line in enumerate(lines[:end]):
        found = assign_line.match(line)
        if found:
            design["assigns"][norm(found.group(1))] = found.group(2)
            continue
        found = cell_line.match(line)
        if not found or found.group(1) in ("wire", "input", "output", "module"):
            continue
        pins = {name: net.strip() for name, net in pin.findall(found.group(3))}
        if flop_line.match(line):
            design["flops"][norm(pins["Q"])] = (number, pins)
        design["cells"][found.group(2).strip()] = (number, found.group(1), pins)
        for port in ("Q", "QN", "Y", "GCLK"):
            if port in pins:
                design["drivers"][norm(pins[port])] = (found.group(2).strip(), port)
    return design


# endpoints of the patch
changed, added, box_pins = [], [], []
for line in open(report):
    found = re.match(r"^(changed|added) (register|input):(\S+)$", line.strip())
    if not found:
        continue
    kind, what, name = found.groups()
    if what == "register":
        (changed if kind == "changed" else added).append(norm(name.rsplit("/", 1)[0]))
    else:
        box_pins.append(tuple(name.rsplit("/", 1)))
if not (changed or added or box_pins):
    sys.exit("no patched endpoint in " + report)

# their logic in the patched synthesis, down to flip-flops, ports and the outputs of other cells
new = read(patched_stage)
new_hashes = {}
for line in open(os.path.join(os.path.dirname(patched_stage), "read.v")):
    found = re.match(r"^\s*assign\s+(\\\S+|[A-Za-z_]\w*)\s*=\s*(q\$\w+)\s*;\s*$", line)
    if found:
        new_hashes.setdefault(found.group(2), []).append(norm(found.group(1)))
roots = [new["flops"][name][1]["D"] for name in changed + added]
roots += [new["cells"][instance][2][port] for instance, port in box_pins]
internal, leaves, order = set(), set(), []
stack = list(roots)
while stack:
    net = norm(stack.pop())
    if net in internal or net in leaves:
        continue
    if net in new["assigns"] and net not in new["flops"]:
        internal.add(net)
        order.append(net)
        stack.extend(token.findall(new["assigns"][net]))
    else:
        leaves.add(net)
leaves |= {norm(new["flops"][name][1]["CLK"]) for name in added}


def rename(net):
    return "eco_" + re.sub(r"\W", "_", net)


def spaced(net):
    # an escaped name ends at white space
    if net.startswith("\\") and not re.search(r"\s", net):
        net += " "
    return net


def grafted(net, mapped):
    key = norm(net)
    if key in internal:
        return rename(key)
    return spaced(mapped.get(key, net))


# nets of the patched logic that the first synthesis already has, with the same inputs and the same values
# in 4096 random runs, are taken from it, so that the graft holds the new logic alone
width = (1 << 4096) - 1


def leaf_value(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(512), "little")


def leaf_mask(key):
    return 1 << (int.from_bytes(hashlib.sha256(key.encode()).digest()[:4], "little") % 1024)


def signatures(design, nets, leaf_key):
    known, support = {}, {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in known:
                stack.pop()
                continue
            expression = design["assigns"].get(net)
            if expression is None or net in design["flops"]:
                key = leaf_key(net)
                known[net] = leaf_value(key)
                support[net] = leaf_mask(key)
                stack.pop()
                continue
            items = [norm(item) for item in token.findall(expression)]
            waiting = [item for item in items if item not in known and not re.match(r"^\d+'", item)]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if "{" in expression or any(known.get(item) is None and not re.match(r"^\d+'", item) for item in items):
                known[net] = None
                continue
            values = {item: known.get(item) for item in items}
            support[net] = 0
            for item in items:
                support[net] |= support.get(item, 0)
            text = token.sub(lambda item: "V[%r]" % norm(item.group(0)), expression)
            text = re.sub(r"1'h1", str(width), re.sub(r"1'h0", "0", text))
            try:
                known[net] = eval(text, {"V": values}) & width
            except Exception:
                known[net] = None
    return known, support


for path in first_stages:
    old = read(path)
    lines = old["lines"]
    head = "\n".join(lines[:old["end"]])

    # flip-flops by name, where a stage names them by a hash that its read stage ties to the name
    hashes = {}
    for line in open(os.path.join(os.path.dirname(path), "read.v")):
        found = re.match(r"^\s*assign\s+(\\\S+|[A-Za-z_]\w*)\s*=\s*(q\$\w+)\s*;\s*$", line)
        if found:
            hashes.setdefault(found.group(2), []).append(norm(found.group(1)))
    by_name, by_hash = {}, {}
    for flop in old["flops"]:
        base, index = re.match(r"^(.*?)((?:\[\d+\])?)$", flop).groups()
        for name in [base] + hashes.get(base, []):
            if name + index in new["flops"] or name + index in added:
                by_name[name + index] = flop
                by_hash[flop] = name + index
                break

    # a new flip-flop takes the patched synthesis's hash where the stage names flip-flops by their hashes
    mapped = {}
    hashed = any(flop.startswith("q$") for flop in old["flops"])
    for name in added:
        mapped[name] = spaced(new["flops"][name][1]["Q"])
        base, index = re.match(r"^(.*?)((?:\[\d+\])?)$", name).groups()
        for hash_name, names in new_hashes.items():
            if hashed and base in names:
                mapped[name] = hash_name + index

    # flip-flops and ports keep their names, other cells' outputs are found by instance and pin
    for leaf in leaves:
        if leaf in added:
            continue
        if leaf in by_name:
            mapped[leaf] = old["flops"][by_name[leaf]][1]["Q"]
            continue
        driver = new["drivers"].get(leaf)
        if driver and driver[0] in old["cells"] and driver[1] in old["cells"][driver[0]][2]:
            mapped[leaf] = old["cells"][driver[0]][2][driver[1]]
        elif not re.search(r"^\s*(input|output)\s.*\b%s;" % re.escape(re.sub(r"\[\d+\]$", "", leaf)), head, re.M):
            sys.exit("%s: %s, which the patched logic reads, has no partner" % (path, leaf))

    def new_key(net):
        if net in added:
            return "flop " + net
        if net in new["flops"] or net not in new["drivers"]:
            return "net " + net
        return "cell %s %s" % new["drivers"][net]

    def old_key(net):
        if net in old["flops"] or net not in old["drivers"]:
            return "net " + by_hash.get(net, net)
        return "cell %s %s" % old["drivers"][net]

    fresh, fresh_support = signatures(new, list(internal), new_key)
    known, known_support = signatures(old, list(old["assigns"]), old_key)
    found = {}
    for net, value in known.items():
        if value is not None and value not in (0, width) and net in old["assigns"]:
            found.setdefault((value, known_support[net]), net)
            found.setdefault((value ^ width, known_support[net]), "~" + net)
    reused = {}
    for net in internal - {norm(root) for root in roots}:
        if fresh.get(net) is not None and (fresh[net], fresh_support[net]) in found:
            reused[net] = found[(fresh[net], fresh_support[net])]

    # the graft: what the endpoints read of the patched logic, down to reused nets
    kept, stack = [], [norm(root) for root in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in internal:
            continue
        seen.add(net)
        if net in reused:
            continue
        kept.append(net)
        stack.extend(norm(item) for item in token.findall(new["assigns"][net]))

    def piece(net):
        key = norm(net)
        if key in reused:
            target = reused[key]
            if target.startswith("~"):
                return "eco_not_" + re.sub(r"\W", "_", target[1:])
            return spaced(target)
        return grafted(net, mapped)

    wires = ["  wire %s;" % rename(net) for net in kept]
    body = []
    for target in sorted(set(value for value in reused.values() if value.startswith("~"))):
        name = "eco_not_" + re.sub(r"\W", "_", target[1:])
        wires.append("  wire %s;" % name)
        body.append("assign %s=~%s;" % (name, spaced(target[1:])))
    for net in reversed(kept):
        expression = token.sub(lambda item: piece(item.group(0)), new["assigns"][net])
        body.append("assign %s=%s;" % (rename(net), expression))
    for name in added:
        number, pins = new["flops"][name]
        line = new["lines"][number]
        nets = {"D": piece(pins["D"]), "CLK": grafted(pins["CLK"], mapped), "Q": mapped[name]}
        line = pin.sub(lambda item: ".%s(%s)" % (item.group(1), nets.get(item.group(1), item.group(2))), line)
        cell = cell_line.match(line).group(2).strip()
        body.append(line.replace(" %s " % cell, " eco_%s " % re.sub(r"\W", "_", cell), 1))
        wires.append("  wire %s;" % spaced(mapped[name]))
    for name in changed:
        number, pins = old["flops"][by_name[name]]
        source = piece(new["flops"][name][1]["D"])
        lines[number] = lines[number].replace(".D(%s)" % pins["D"], ".D(%s)" % source, 1)
    for instance, port in box_pins:
        number = old["cells"][instance][0]
        net = piece(new["cells"][instance][2][port])
        lines[number] = re.sub(r"\);\s*$", lambda item: ",.%s(%s));" % (port, net), lines[number])
    first_wire = next(number for number, line in enumerate(lines) if line.startswith("  wire "))
    end = old["end"]
    lines = lines[:first_wire] + wires + lines[first_wire:end] + body + lines[end:]
    open("%s/%s" % (out_dir, path.rsplit("/", 1)[1]), "w").write("\n".join(lines))
    print("%s: %d endpoints, %d of %d gates grafted" % (path, len(roots), len(kept), len(order)))
EOF_GRAFT
    then
        cat "$like/graft.log"

        # the register table takes the flop names of the first synthesis wherever both keep a register. A patch
        # keeps each flop and its name, while the patched synthesis names a flop after its kind, reset value
        # included, so a new reset value of a kept flop would name a cell that the netlist lacks, and the
        # checker then gives up the ladder
        awk -F'\t' -v OFS='\t' -v renamed="$like/renamed.txt" '
            NR == FNR {
                if (NF == 6 && $2 == "kept") { instance[$1] = $3; pin[$1] = $4; polarity[$1] = $5 }
                next
            }
            $1 == "stage" && $2 == "sized" { next }
            NF == 6 && $2 == "kept" && ($1 in instance) && $3 != instance[$1] {
                print $1, $3, instance[$1] > renamed
                $3 = instance[$1]; $4 = pin[$1]; $5 = polarity[$1]
            }
            { print }
        ' "$like/first/synth/stages/ladder.txt" "$EQUIV_STAGES/ladder.txt" > "$like/stages/ladder.txt"
        touch "$like/renamed.txt"
        echo "register table: $(wc -l < "$like/renamed.txt") flops named as in the first synthesis"
        cp "$EQUIV_STAGES/hints.lec" "$like/stages/"
        for stage in $(awk -F'\t' '$1 == "stage" { print $3 }' "$like/stages/ladder.txt"); do
            [ -e "$like/stages/$stage" ] || cp "$EQUIV_STAGES/$stage" "$like/stages/"
        done
        EQUIV_STAGES=$like/stages
    elif [ -n "${EQUIV_PATCH_REPORT:-}" ]; then
        echo "equivalence of $EQUIV_NETLIST: no graft of the patched logic, the hints are the patched synthesis alone:" >&2
        tail -n 3 "$like/graft.log" >&2
    fi
fi

# stages of a synthesis that read the boxes as library cells define no module for them, and the checker then
# leaves the whole ladder out, so the reference's box modules are added to the copies
hints=()
if [ -z "${EQUIV_GOLDEN:-}" ] && [ -n "${EQUIV_STAGES:-}" ] && [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" "$work/in/stages"
    for module in ${EQUIV_BLACKBOXES:-}; do
        for stage in "$work"/in/stages/*.v; do
            if grep -q "^ *$module " "$stage" && ! grep -q "^module $module(" "$stage"; then
                cat "$work/in/reference.v.boxes" >> "$stage"
            fi
        done
    done
    hints=("'in/stages'")
fi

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

clocks=(${EQUIV_CLOCKS:-clk})

# job
{
    echo "input_paths:"
    echo "  - ['$golden', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [$(for library in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$library")"; done | sed 's/, $//')]"
    if [ -n "${EQUIV_GOLDEN:-}" ]; then
        echo "registers: paired"
    else
        echo "mode: replace"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
    fi
    echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
    # the control rule refuses several clocks unless the registers are paired, and with paired registers it
    # refuses the scan inputs that a stitched chain adds as readers, so it is dropped, and glitches on clocks
    # and resets then go unchecked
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
