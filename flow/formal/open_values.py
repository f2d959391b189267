#!/usr/bin/env python3
"""Shows that no open value (x) of an equivalence reference reaches a register, a box or an output.

The reference is one flat module of word-level cells. Its open values are the x constants that it holds and the
reads of $shiftx cells past the end of their word. An equivalence proof that lets such a value take any value
proves less than one that does not, unless the value can never be seen. This check makes two copies of the
reference in which every open value is an input: in the first copy the input itself, in the second the input
XORed with a second input (for a $shiftx, its result XORed with that input while its index passes the end).
Registers are cut into inputs (their outputs) and outputs (their data and resets), and boxes and clock gates into
inputs and outputs at their pins, so that the claim covers every state, reached or not. A SAT proof that the two
copies agree at every output then shows that no next state, box pin or output depends on an open value.

Open values whose reach is shown by another proof are named by --covered WIRE: the $mux that drives WIRE and has an
x constant for one of its arms, and the $shiftx that feeds its other arm, are left as they are (the x arm as 0).

Exit status 0 only on the proof; 1 on a model, with the outputs that differ; 2 on anything that cannot be read
or run.
"""
import argparse
import os
import re
import subprocess
import sys

CELL = re.compile(r'\\\$(\w+)\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);', re.S)
XCONST = re.compile(r"(\d+)'bx+\b")


def fail(message):
    print(f"open values: {message}", file=sys.stderr)
    sys.exit(2)


def pins(body):
    found = {}
    for match in re.finditer(r'\.(\w+)\((.*?)\)\s*(?:,|$)', body.strip(), re.S):
        found[match.group(1)] = match.group(2).strip()
    return found


def parameter(params, name):
    match = re.search(r'\.' + name + r"\(32'd(\d+)\)", params)
    if not match:
        fail(f"no parameter {name} in {params.strip()}")
    return int(match.group(1))


def wire_name(expression):
    return expression.strip().lstrip('\\').strip()


def copies(text, covered, probe_all):
    """Returns the texts of both copies and the list of probed sites."""
    module = re.search(r'module\s+(\S+)\s*\(', text)
    if not module or text.count('\nmodule ') + text.startswith('module ') != 1:
        fail("the reference is not one module")
    cells = list(CELL.finditer(text))
    if not cells:
        fail("no cells in the reference")

    # the covered sites: each covered wire's $mux with an x arm, and the $shiftx on its other arm
    covered_cells = set()
    for wire in covered:
        found = False
        for cell in cells:
            kind, params, name, body = cell.groups()
            connections = pins(body)
            if kind == 'mux' and wire_name(connections.get('Y', '')) == wire:
                arms = [connections.get('A', ''), connections.get('B', '')]
                x_arms = [arm for arm in arms if XCONST.fullmatch(arm)]
                if len(x_arms) != 1:
                    fail(f"the $mux that drives {wire} has no single x arm")
                other = wire_name(arms[1 - arms.index(x_arms[0])])
                covered_cells.add(name)
                for feeder in cells:
                    if feeder.group(1) == 'shiftx' and wire_name(pins(feeder.group(4)).get('Y', '')) == other:
                        covered_cells.add(feeder.group(3))
                found = True
        if not found:
            fail(f"no $mux drives the covered wire {wire}")

    versions = {'a': [], 'b': []}
    ports, declarations, sites = [], [], []
    registers = {}
    assigns = {'a': [], 'b': []}
    position = 0
    for cell in cells:
        kind, params, name, body = cell.groups()
        for version in versions:
            versions[version].append(text[position:cell.start()])
        position = cell.end()
        original = cell.group(0)
        connections = pins(body)
        if kind in ('dff', 'adff'):
            width = parameter(params, 'WIDTH')
            k = len(sites) + len(ports)
            q, d = connections.get('Q'), connections.get('D')
            if q is None or d is None:
                fail(f"register {name} without D or Q")
            registers[f"ffd{k}"] = wire_name(q)
            ports += [f"ffq{k}", f"ffd{k}"]
            declarations += [f"  input [{width - 1}:0] ffq{k};", f"  output [{width - 1}:0] ffd{k};"]
            lines = [f"  assign {q} = ffq{k} ;", f"  assign ffd{k} = {d} ;"]
            if kind == 'adff':
                ports.append(f"ffr{k}")
                declarations.append(f"  output ffr{k};")
                lines.append(f"  assign ffr{k} = {connections['ARST']} ;")
            for version in versions:
                assigns[version] += lines
            continue
        if kind.endswith('dff') or kind in ('dlatch', 'adlatch', 'sr', 'mem', 'mem_v2', 'memrd', 'memwr'):
            fail(f"cell {name} of kind ${kind} is not read by this check")
        replaced = {'a': original, 'b': original}
        for match in XCONST.finditer(body):
            width = int(match.group(1))
            if name in covered_cells and not probe_all:
                for version in versions:
                    replaced[version] = replaced[version].replace(match.group(0), f"{width}'h0", 1)
                continue
            k = len(sites)
            sites.append(f"x constant of {width} bits at ${kind} {name}")
            ports += [f"xprobe{k}", f"xdelta{k}"]
            declarations += [f"  input [{width - 1}:0] xprobe{k};", f"  input [{width - 1}:0] xdelta{k};"]
            replaced['a'] = replaced['a'].replace(match.group(0), f"xprobe{k}", 1)
            replaced['b'] = replaced['b'].replace(match.group(0), f"(xprobe{k} ^ xdelta{k})", 1)
        if kind == 'shiftx' and (name not in covered_cells or probe_all):
            if parameter(params, 'B_SIGNED') != 0:
                fail(f"$shiftx {name} with a signed index")
            a_width, y_width = parameter(params, 'A_WIDTH'), parameter(params, 'Y_WIDTH')
            index, result = connections['B'], connections['Y']
            k = len(sites)
            sites.append(f"$shiftx {name} of {a_width} bits read {y_width} at a time")
            ports.append(f"sdelta{k}")
            declarations += [f"  input [{y_width - 1}:0] sdelta{k};", f"  wire [{y_width - 1}:0] sread{k};"]
            for version in versions:
                replaced[version] = re.sub(r'\.Y\(' + re.escape(result) + r'\)', f".Y(sread{k})", replaced[version])
            assigns['a'].append(f"  assign {result} = sread{k} ;")
            assigns['b'].append(f"  assign {result} = sread{k} ^ ({{{y_width}{{({index} ) > {a_width - y_width}}}}} "
                                f"& sdelta{k}) ;")
        for version in versions:
            versions[version].append(replaced[version])
    out = {}
    for version in versions:
        body = ''.join(versions[version]) + text[position:]
        head_end = body.index(');', body.index('module '))
        body = body[:head_end] + ', ' + ', '.join(ports) + body[head_end:]
        body = body.replace(f"module {module.group(1)}(", f"module copy_{version}(", 1)
        after_head = body.index(');', body.index('module ')) + 2
        body = body[:after_head] + '\n' + '\n'.join(declarations) + body[after_head:]
        end = body.rindex('endmodule')
        body = body[:end] + '\n'.join(assigns[version]) + '\n' + body[end:]
        out[version] = body
    return out, sites, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--reference', required=True)
    parser.add_argument('--boxes', required=True, help='the ports of the black boxes, as Verilog modules')
    parser.add_argument('--lib', action='append', default=[], help='Liberty of cells kept as boxes')
    parser.add_argument('--covered', action='append', default=[], help='a wire whose open value another proof covers')
    parser.add_argument('--probe-all', action='store_true', help='probe the covered sites too')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    for path in [args.reference, args.boxes] + args.lib:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    text = open(args.reference).read()
    versions, sites, registers = copies(text, args.covered, args.probe_all)
    for version, body in versions.items():
        leftover = re.findall(r"\d+'bx+", body)
        if leftover:
            fail(f"copy {version} still holds x constants: {leftover[:3]}")
        open(os.path.join(args.out, f"copy_{version}.v"), 'w').write(body)
    print(f"open values: {len(sites)} probed")
    for site in sites:
        print(f"  {site}")
    if not sites:
        fail("no open value to probe")

    boxes = sorted(set(re.findall(r'^module\s+(\w+)', open(args.boxes).read(), re.M)))
    cell_boxes = []
    for library in args.lib:
        cell_boxes += re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', open(library).read(), re.M)
    kept = sorted(set(boxes + cell_boxes))
    evert = ' '.join(f"copy_{v}/t:{name}" for v in 'ab' for name in kept)
    script = [f"read_verilog -icells {os.path.join(args.out, 'copy_a.v')}",
              f"read_verilog -icells {os.path.join(args.out, 'copy_b.v')}",
              f"read_verilog -lib {args.boxes}"]
    script += [f"read_liberty -lib {library}" for library in args.lib]
    script += ["hierarchy -check", "proc",
               f"expose -evert {evert}",
               "select -assert-none copy_a/t:$*dff* copy_a/t:$*latch* copy_b/t:$*dff* copy_b/t:$*latch*",
               "miter -equiv -flatten -make_outputs copy_a copy_b miter",
               "hierarchy -top miter",
               "opt_merge -share_all", "opt_clean", "opt_expr", "opt_merge -share_all", "opt_clean",
               "sat -prove trigger 0 -show-outputs miter"]
    script_path = os.path.join(args.out, 'check.ys')
    open(script_path, 'w').write('\n'.join(script) + '\n')
    log_path = os.path.join(args.out, 'check.log')
    with open(log_path, 'w') as log:
        status = subprocess.run(['yosys', '-q', '-l', log_path, script_path], stdout=subprocess.DEVNULL,
                                stderr=log).returncode
    log_text = open(log_path).read()
    if status != 0 or 'ERROR' in log_text:
        fail(f"the SAT run stopped (exit {status}), see {log_path}")
    if 'SAT proof finished - no model found: SUCCESS!' in log_text:
        print(f"PASS  no open value of {args.reference} reaches a register, box or output ({len(sites)} probed)")
        sys.exit(0)
    if 'SAT proof finished - model found: FAIL!' in log_text:
        values = dict(re.findall(r'^\s+\\(\S+)\s+\S+\s+\S+\s+(\S+)\s*$', log_text, re.M))
        differing = sorted(registers.get(name[5:], name[5:]) + (' (next state)' if name[5:] in registers else '')
                           for name in values
                           if name.startswith('gold_') and values.get('gate_' + name[5:], values[name]) != values[name])
        print(f"FAIL  an open value reaches {len(differing)} outputs of the cut reference, such as: "
              f"{', '.join(differing[:8])}")
        sys.exit(1)
    fail(f"no verdict in {log_path}")


if __name__ == '__main__':
    main()
