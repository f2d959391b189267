"""Power of one level by class and by unit, from the sign-off's power table (power/instances.tsv) and the
level's final netlist. A register belongs to the unit that its instance name starts with. A gate belongs to
the unit of the registers that its output reaches first, found backward from every register and macro
input, so a cone shared by two units goes to the nearer one. Clock buffers and clock gates form the clock
class; each clock buffer is also charged to the unit whose registers it drives, or to the shared tree.

usage: power_breakdown.py LEVEL INSTANCES.TSV NETLIST.V [REPORT.JSON]"""

import collections
import csv
import json
import re
import sys

UNITS = {
    "pdcr_slice": [
        ("u_fir", "butterfly FIR"),
        ("samples_q", "butterfly FIR"),
        ("taps_q", "butterfly FIR"),
        ("u_test_x", "test-phase array"),
        ("u_test_y", "test-phase array"),
        ("u_window", "window sums"),
        ("u_hist_x", "histories"),
        ("u_hist_y", "histories"),
        ("u_phase_fifo", "phase FIFO"),
        ("u_derotator", "derotator"),
        ("eq_data", "output registers"),
        ("sym_data", "output registers"),
    ],
    "pdcr_top": [
        ("u_taps", "tap engine"),
        ("u_phase", "phase combiner"),
        ("u_stokes", "seed engine"),
        ("u_regs", "register port"),
        ("u_io", "I/O registers"),
    ],
}
OTHER = "control and resets"
PORTS = "port buffers, spares, ties"

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def unit_of(level, name):
    for prefix, unit in UNITS[level]:
        if name == prefix or name.startswith((prefix + ".", prefix + "[", prefix + "_", prefix + "$")):
            return unit
    return OTHER


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} for every cell of the netlist's one module."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        cells[name.strip().lstrip("\\")] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})
    if not cells:
        sys.exit(f"power_breakdown: no cell read from {path}")
    return cells


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    level, table, netlist = sys.argv[1:4]
    if level not in UNITS:
        sys.exit(f"power_breakdown: unknown level {level}")
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_breakdown: {table} has no power table")
    power = {row["instance"]: row for row in rows}
    cells = read_netlist(netlist)

    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or cell.startswith("fake") and pin.startswith(("rd_out", "dout")):
                driver[net] = name

    # gates by nearest register or macro input, breadth first
    owner = {}
    frontier = collections.deque()
    for name, (cell, pins) in cells.items():
        if SEQUENTIAL.match(cell) or cell.startswith("fake") or CLOCK_GATE.match(cell):
            unit = unit_of(level, name)
            owner[name] = unit
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and pin not in ("CLK", "clk", "SE", "SI"):
                    frontier.append((net, unit))
    while frontier:
        net, unit = frontier.popleft()
        source = driver.get(net)
        if source is None or source in owner:
            continue
        owner[source] = unit
        for pin, input_net in cells[source][1].items():
            if pin not in OUTPUT_PINS:
                frontier.append((input_net, unit))

    # clock buffers: the units of the registers and gates that each one drives, through the tree
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    def clock_units(name, seen):
        if name in seen:
            return set()
        seen.add(name)
        cell, pins = cells[name]
        found = set()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in loads[net]:
                load_cell = cells[load][0]
                if SEQUENTIAL.match(load_cell) or load_cell.startswith("fake"):
                    found.add(unit_of(level, load))
                elif CLOCK_GATE.match(load_cell) or load.startswith("clk") or "clock" in load:
                    found |= clock_units(load, seen)
        return found

    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.defaultdict(collections.Counter)
    unmatched = 0
    for name, row in power.items():
        cell = row["cell"]
        total = float(row["total_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if name not in cells:
            unmatched += 1
        if cell.startswith("fake") or cell.startswith("pdcr_"):
            continue
        elif CLOCK_GATE.match(cell) or name.startswith("clkbuf") or "clock_buffer" in name or name.startswith("clkload"):
            klass = "clock"
            units = clock_units(name, set()) if name in cells else set()
            unit = units.pop() if len(units) == 1 else "shared clock tree"
            if CLOCK_GATE.match(cell):
                unit = unit_of(level, name)
        elif SEQUENTIAL.match(cell):
            klass, unit = "sequential", unit_of(level, name)
        else:
            klass, unit = "combinational", owner.get(name, PORTS)
        by_class[klass] += total - leakage
        by_class["leakage"] += leakage
        by_unit[unit][klass] += total
        counts[unit][klass] += 1
    if unmatched > len(power) // 100:
        sys.exit(f"power_breakdown: {unmatched} instances of the power table are not in {netlist}")

    print(f"{level}: power by class (mW; leakage taken out of the other classes)")
    for klass in ("clock", "sequential", "combinational", "leakage"):
        print(f"  {klass:14} {by_class[klass]:8.3f}")
    logic = sum(by_class.values())
    print(f"  {'logic':14} {logic:8.3f}")
    if len(sys.argv) == 5:
        figures = json.load(open(sys.argv[4]))["figures"]
        print(f"  {'macro':14} {figures['macro_power_mw']:8.3f}")
        print(f"  sign-off: power {figures['power_mw']:.3f} mW, logic {figures['power_mw'] - figures['macro_power_mw']:.3f} mW")
    print(f"{level}: power by unit (mW, leakage included; cells in brackets)")
    print(f"  {'unit':22} {'clock':>14} {'sequential':>14} {'combinational':>16} {'total':>8}")
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    for unit in order:
        values = by_unit[unit]
        total = sum(values.values())
        if total == 0:
            continue
        print(f"  {unit:22} {values['clock']:7.3f} ({counts[unit]['clock']:4}) "
              f"{values['sequential']:7.3f} ({counts[unit]['sequential']:4}) "
              f"{values['combinational']:7.3f} ({counts[unit]['combinational']:6}) {total:8.3f}")


if __name__ == "__main__":
    main()
