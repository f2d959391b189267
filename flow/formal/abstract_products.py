#!/usr/bin/env python3
"""Abstract the multipliers of a flattened two-copy proof harness (RTLIL text).

The harness holds two copies of one design, whose instance paths start with "c." and "d.". The
multipliers of the two copies are paired by source position (without the copy's file prefix c_ or
d_) and by their operands' names with the copy's prefix taken off. Each pair is replaced by:

    c's product: a free value in every cycle
    d's product: c's product where both operands equal c's, else a free value of its own

Every pair of real multipliers behaves so (equal operands give equal products), so the abstracted
harness has every behaviour of the real one and more: an assertion that holds in it holds in the
real harness. The solver then no longer has to show two multipliers equal bit by bit. The script
stops with an error if a pair's parameters differ or if no pair is found.

usage: abstract_products.py IN.il OUT.il
"""

import re
import sys

CELL = re.compile(r'(?P<attrs>(?:[ \t]*attribute [^\n]*\n)*)(?P<indent>[ \t]*)cell \$mul (?P<name>\S+)\n'
                  r'(?P<body>.*?)\n[ \t]*end\n', re.S)


def fail(message):
    sys.exit(f"abstract_products: {message}")


def connection(body, port):
    found = re.search(rf'^\s*connect \\{port} (.*)$', body, re.M)
    if not found:
        fail(f"a multiplier has no port {port}")
    return found.group(1).strip()


def parameters(body):
    return dict(re.findall(r'^\s*parameter \\(\S+) (\S+)$', body, re.M))


def copy_of(signal):
    """The copy ('c' or 'd') that an operand belongs to, or None for a constant or an input that both share."""
    names = re.findall(r'\\([cd])\.', signal)
    if len(set(names)) > 1:
        fail(f"operand {signal} mixes both copies")
    return names[0] if names else None


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_products.py IN.il OUT.il")
    text = open(sys.argv[1]).read()
    if text.count('\nmodule ') + text.startswith('module ') != 1:
        fail("the harness must be flattened into one module")

    cells = {}
    for match in CELL.finditer(text):
        src = re.search(r'attribute \\src "([^"]*)"', match.group('attrs'))
        if not src:
            fail(f"multiplier {match.group('name')} has no source position")
        body = match.group('body')
        a, b = connection(body, 'A'), connection(body, 'B')
        copies = {copy_of(a), copy_of(b)} - {None}
        file_copy = re.match(r'([cd])_', src.group(1))
        if not file_copy or not copies <= {file_copy.group(1)}:
            fail(f"multiplier {match.group('name')} at {src.group(1)} belongs to no single copy")
        copy = file_copy.group(1)
        key = (src.group(1)[2:].split(':')[0], re.sub(r'\\[cd]\.', r'\\X.', a), re.sub(r'\\[cd]\.', r'\\X.', b))
        if (copy, key) in cells:
            fail(f"two multipliers of copy {copy} share the key {key}")
        cells[(copy, key)] = dict(match=match, a=a, b=b, y=connection(body, 'Y'), params=parameters(body))
        if cells[(copy, key)]['params'].keys() < {'A_WIDTH', 'B_WIDTH', 'Y_WIDTH'}:
            fail(f"multiplier {key} lacks a width")

    keys = {key for copy, key in cells if copy == 'c' and ('d', key) in cells}
    if not keys:
        fail("no pair of multipliers found")
    for key in sorted(keys):
        if cells[('c', key)]['params'] != cells[('d', key)]['params']:
            fail(f"multiplier {key} has other parameters in each copy")
    alone = sorted(f"{copy}: {key}" for copy, key in cells if key not in keys)

    wires = []
    replacement = {}
    for number, key in enumerate(sorted(keys)):
        c, d = cells[('c', key)], cells[('d', key)]
        indent = c['match'].group('indent')
        params = c['params']
        width = params['Y_WIDTH']
        prefix = f'$abstract_product_{number}'
        wires += [f'  wire width {width} {prefix}_free\n', f'  wire {prefix}_equal_a\n',
                  f'  wire {prefix}_equal_b\n', f'  wire {prefix}_equal\n']

        def cell(kind, name, params, ports):
            lines = [f'{indent}cell ${kind} {prefix}_{name}_cell\n']
            lines += [f'{indent}  parameter \\{k} {v}\n' for k, v in params.items()]
            lines += [f'{indent}  connect \\{k} {v}\n' for k, v in ports.items()]
            return ''.join(lines) + f'{indent}end\n'

        def equal(name, port):
            w = params[f'{port}_WIDTH']
            return cell('eq', name, {'A_SIGNED': 0, 'A_WIDTH': w, 'B_SIGNED': 0, 'B_WIDTH': w, 'Y_WIDTH': 1},
                        {'A': c[port.lower()], 'B': d[port.lower()], 'Y': f'{prefix}_{name}'})

        replacement[c['match'].start()] = (c['match'].end(),
            cell('anyseq', 'c', {'WIDTH': width}, {'Y': c['y']}))
        replacement[d['match'].start()] = (d['match'].end(),
            cell('anyseq', 'd', {'WIDTH': width}, {'Y': f'{prefix}_free'})
            + equal('equal_a', 'A') + equal('equal_b', 'B')
            + cell('logic_and', 'and', {'A_SIGNED': 0, 'A_WIDTH': 1, 'B_SIGNED': 0, 'B_WIDTH': 1, 'Y_WIDTH': 1},
                   {'A': f'{prefix}_equal_a', 'B': f'{prefix}_equal_b', 'Y': f'{prefix}_equal'})
            + cell('mux', 'select', {'WIDTH': width},
                   {'A': f'{prefix}_free', 'B': c['y'], 'S': f'{prefix}_equal', 'Y': d['y']}))

    out = []
    position = 0
    for start in sorted(replacement):
        end, new = replacement[start]
        out.append(text[position:start])
        out.append(new)
        position = end
    out.append(text[position:])
    result = ''.join(out)
    module = re.search(r'^module [^\n]*\n', result, re.M)
    result = result[:module.end()] + ''.join(wires) + result[module.end():]
    if len(re.findall(r'cell \$mul ', result)) != len(alone):
        fail("the multipliers left are not those without a partner")
    open(sys.argv[2], 'w').write(result)
    print(f"abstract_products: {len(keys)} pairs of multipliers abstracted, {len(alone)} left as they are")
    for line in alone:
        print(f"  left as it is, {line}")


if __name__ == '__main__':
    main()
