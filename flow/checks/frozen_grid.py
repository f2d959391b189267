#!/usr/bin/env python3
import argparse
import collections
import gzip
import sys

SHOWN = 3
SUPPLY_USES = ("POWER", "GROUND")
CELL_CLASSES = ("CORE", "ENDCAP")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_VALUES = ("VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT")
COMPONENT_VALUES = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT")


class InputError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, encoding="latin-1")


# lef: macro classes and via names

def read_lefs(paths):
    classes = {}
    vias = set()
    for path in paths:
        macro = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    classes.setdefault(macro, None)
                elif words[0] == "VIA" and ";" not in words and macro is None:
                    vias.add(words[1])
                elif words[0] == "CLASS" and macro is not None and classes[macro] is None:
                    classes[macro] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return classes, vias


# def reading

class Layout:
    def __init__(self, path, classes, lef_vias):
        self.path = path
        self.classes = classes
        self.lef_vias = lef_vias
        self.design = None
        self.units = None
        self.vias = {}
        self.nets = {}
        self.blocks = {}
        self.unknown = collections.Counter()
        self.line = 0
        self.sections = set()

    def read(self):
        try:
            with open_text(self.path) as handle:
                self.handle = handle
                self.scan()
        except OSError as error:
            raise InputError(f"{self.path}: {error.strerror}")
        for section in ("COMPONENTS", "SPECIALNETS"):
            if section not in self.sections:
                raise InputError(f"{self.path}: no {section} section")
        if "END DESIGN" not in self.sections:
            raise InputError(f"{self.path}: ends before END DESIGN")
        if not any(net["use"] in SUPPLY_USES for net in self.nets.values()):
            raise InputError(f"{self.path}: no special net with USE POWER or USE GROUND")
        return self

    def fail(self, text):
        raise InputError(f"{self.path} line {self.line}: {text}")

    def scan(self):
        for line in self.handle:
            self.line += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) == 3:
                self.design = words[1]
            elif words[0] == "UNITS" and len(words) == 5:
                self.units = self.number(words[3])
            elif words[:2] == ["END", "DESIGN"]:
                self.sections.add("END DESIGN")
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                if section in self.sections:
                    self.fail(f"a second {section} section")
                self.sections.add(section)
                tokens = self.tokens(section)
                read = {"VIAS": self.read_vias, "COMPONENTS": self.read_components,
                        "SPECIALNETS": self.read_special_nets}[section](tokens)
                if read != self.number(words[1]):
                    self.fail(f"{section} lists {words[1]} entries, {read} read")

    def tokens(self, section):
        for line in self.handle:
            self.line += 1
            words = line.split()
            if words[:2] == ["END", section]:
                return
            for word in words:
                if word.startswith("#"):
                    break
                yield word
        self.fail(f"no END {section}")

    def take(self, tokens):
        token = next(tokens, None)
        if token is None:
            self.fail("statement cut short")
        return token

    def number(self, token):
        try:
            return int(token)
        except ValueError:
            self.fail(f"'{token}' where a number was expected")

    def expect(self, tokens, wanted):
        token = self.take(tokens)
        if token != wanted:
            self.fail(f"'{token}' where '{wanted}' was expected")

    # vias: kept as written, compared for the ones the supply wiring uses
    def read_vias(self, tokens):
        count = 0
        for token in tokens:
            if token != "-":
                self.fail(f"'{token}' where a via was expected")
            name = self.take(tokens)
            body = []
            token = self.take(tokens)
            while token != ";":
                body.append(token)
                token = self.take(tokens)
            self.vias[name] = " ".join(body)
            count += 1
        return count

    # components: every one is parsed, only blocks are kept
    def read_components(self, tokens):
        count = 0
        for token in tokens:
            if token != "-":
                self.fail(f"'{token}' where a component was expected")
            name = self.take(tokens)
            master = self.take(tokens)
            place = ("UNPLACED", None, None, None)
            token = self.take(tokens)
            while token != ";":
                if token != "+":
                    self.fail(f"'{token}' in component {name}")
                key = self.take(tokens)
                token = self.take(tokens)
                if key in ("PLACED", "FIXED", "COVER"):
                    if token != "(":
                        self.fail(f"no location after {key} in component {name}")
                    x = self.number(self.take(tokens))
                    y = self.number(self.take(tokens))
                    self.expect(tokens, ")")
                    orient = self.take(tokens)
                    if orient not in ORIENTS:
                        self.fail(f"orientation '{orient}' in component {name}")
                    place = (key, x, y, orient)
                    token = self.take(tokens)
                elif key == "UNPLACED":
                    place = ("UNPLACED", None, None, None)
                elif key in COMPONENT_VALUES:
                    token = self.take(tokens)
                elif key == "HALO":
                    if token == "SOFT":
                        token = self.take(tokens)
                    for _ in range(4):
                        self.number(token)
                        token = self.take(tokens)
                elif key == "ROUTEHALO":
                    for _ in range(3):
                        token = self.take(tokens)
                elif key == "PROPERTY":
                    while token not in ("+", ";"):
                        token = self.take(tokens)
                else:
                    self.fail(f"'+ {key}' in component {name}")
            kind = self.classes.get(master)
            if kind is None:
                self.unknown[master] += 1
            elif kind not in CELL_CLASSES:
                self.blocks[name] = (master,) + place
            count += 1
        return count

    # special nets: connections, attributes and every shape
    def read_special_nets(self, tokens):
        count = 0
        for token in tokens:
            if token != "-":
                self.fail(f"'{token}' where a special net was expected")
            name = self.take(tokens)
            net = {"use": None, "values": {}, "connections": collections.Counter(), "shapes": collections.Counter()}
            token = self.take(tokens)
            while token == "(":
                connection = []
                token = self.take(tokens)
                while token != ")":
                    connection.append(token)
                    token = self.take(tokens)
                if len(connection) not in (2, 4) or (len(connection) == 4 and connection[2:] != ["+", "SYNTHESIZED"]):
                    self.fail(f"connection '( {' '.join(connection)} )' of {name}")
                net["connections"][tuple(connection[:2])] += 1
                token = self.take(tokens)
            while token != ";":
                if token != "+":
                    self.fail(f"'{token}' in special net {name}")
                key = self.take(tokens)
                if key in WIRING:
                    token = self.read_wiring(tokens, key, net["shapes"])
                elif key in ("RECT", "POLYGON", "VIA"):
                    token = self.read_figure(tokens, key, net["shapes"])
                elif key == "USE":
                    net["use"] = self.take(tokens)
                    token = self.take(tokens)
                elif key in NET_VALUES:
                    net["values"][key] = self.take(tokens)
                    token = self.take(tokens)
                elif key == "FIXEDBUMP":
                    net["values"][key] = ""
                    token = self.take(tokens)
                elif key == "PROPERTY":
                    words = []
                    token = self.take(tokens)
                    while token not in ("+", ";"):
                        words.append(token)
                        token = self.take(tokens)
                    net["values"][key] = " ".join(words)
                else:
                    self.fail(f"'+ {key}' in special net {name}")
            if name in self.nets:
                self.fail(f"special net {name} listed twice")
            self.nets[name] = net
            count += 1
        return count

    def read_points(self, tokens, token):
        # a '*' repeats the previous point's coordinate; vias keep their name, orientation and array
        points = []
        x = y = None
        while True:
            if token == "(":
                values = []
                token = self.take(tokens)
                while token != ")":
                    values.append(token)
                    token = self.take(tokens)
                if len(values) not in (2, 3) or (x is None and "*" in values[:2]):
                    self.fail(f"point '( {' '.join(values)} )'")
                x = x if values[0] == "*" else self.number(values[0])
                y = y if values[1] == "*" else self.number(values[1])
                points.append((x, y) + tuple(values[2:]))
            elif token == "MASK":
                points.append(("MASK", self.take(tokens)))
            elif token in ("NEW", "+", ";"):
                break
            else:
                if x is None:
                    self.fail(f"via '{token}' before any point")
                if token not in self.vias and token not in self.lef_vias:
                    self.fail(f"'{token}' is neither a keyword nor a via of the layout or the LEFs")
                via = [token]
                token = self.take(tokens)
                if token in ORIENTS:
                    via.append(token)
                    token = self.take(tokens)
                if token == "DO":
                    via.extend(["DO", self.take(tokens), self.take(tokens), self.take(tokens),
                                self.take(tokens), self.take(tokens), self.take(tokens)])
                    if via[-6] != "BY" or via[-3] != "STEP":
                        self.fail(f"via array '{' '.join(via)}'")
                    token = self.take(tokens)
                points.append(("VIA",) + tuple(via))
                continue
            token = self.take(tokens)
        if not points:
            self.fail("wire without points")
        return points, token

    def read_wiring(self, tokens, status, shapes):
        shield = self.take(tokens) if status == "SHIELD" else ""
        token = "NEW"
        while token == "NEW":
            layer = self.take(tokens)
            width = self.number(self.take(tokens))
            shape = style = ""
            token = self.take(tokens)
            while token == "+":
                key = self.take(tokens)
                if key == "SHAPE":
                    shape = self.take(tokens)
                elif key == "STYLE":
                    style = self.take(tokens)
                else:
                    self.fail(f"'+ {key}' inside a {layer} wire")
                token = self.take(tokens)
            points, token = self.read_points(tokens, token)
            shapes[(status, shield, layer, width, shape, style, tuple(points))] += 1
        return token

    def read_figure(self, tokens, kind, shapes):
        token = self.take(tokens)
        if kind == "VIA":
            head = [token]
            token = self.take(tokens)
            if token in ORIENTS:
                head.append(token)
                token = self.take(tokens)
        else:
            head = [token]
            token = self.take(tokens)
            if token == "+":
                self.expect(tokens, "MASK")
                head.append("MASK " + self.take(tokens))
                token = self.take(tokens)
        if token != "(":
            self.fail(f"no point after + {kind} {head[0]}")
        points, token = self.read_points(tokens, token)
        shapes[(kind, "", " ".join(head), None, "", "", tuple(points))] += 1
        return token


# reporting

failures = 0


def judge(ok, text):
    global failures
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def shape_text(shape):
    status, shield, layer, width, kind, style, points = shape
    words = [status] + ([shield] if shield else []) + [layer] + ([str(width)] if width is not None else [])
    if kind:
        words.append(kind)
    if style:
        words.append("STYLE " + style)
    for point in points:
        if point[0] == "VIA":
            words.append(" ".join(point[1:]))
        elif point[0] == "MASK":
            words.append("MASK " + point[1])
        else:
            words.append("(" + " ".join(str(value) for value in point) + ")")
    return " ".join(words)


def first(items, describe):
    shown = sorted(describe(item) for item in items)[:SHOWN]
    more = len(items) - len(shown)
    return "; ".join(shown) + (f"; {more} more" if more > 0 else "")


def difference(start, final, describe):
    gone = list((start - final).elements())
    new = list((final - start).elements())
    parts = []
    if gone:
        parts.append(f"gone {first(gone, describe)}")
    if new:
        parts.append(f"new {first(new, describe)}")
    return gone, new, ", ".join(parts)


def tally(shapes):
    kinds = collections.Counter()
    vias = 0
    for shape, count in shapes.items():
        kinds[shape[4] or shape[0]] += count
        vias += count * sum(1 for point in shape[6] if point[0] == "VIA")
    text = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    return f"{text}; {vias} vias"


def place_text(place):
    master, status, x, y, orient = place
    return f"{master} {status}" + (f" ({x} {y}) {orient}" if x is not None else "")


def compare(start, final):
    if start.design == final.design and start.units == final.units:
        judge(True, f"layouts: {start.design} in both, {start.units} units a micron")
    else:
        judge(False, f"layouts: design {start.design} and {final.design}, {start.units} and {final.units} units a micron")

    supply = {name: net["use"] for name, net in start.nets.items() if net["use"] in SUPPLY_USES}
    final_supply = {name: net["use"] for name, net in final.nets.items() if net["use"] in SUPPLY_USES}
    listing = ", ".join(f"{name} {use}" for name, use in sorted(supply.items()))
    if supply == final_supply:
        judge(True, f"supply nets: {listing} in both")
    else:
        final_listing = ", ".join(f"{name} {use}" for name, use in sorted(final_supply.items()))
        judge(False, f"supply nets: {listing} in the start, {final_listing or 'none'} in the final")

    used_vias = set()
    for name in sorted(supply):
        start_net = start.nets[name]
        final_net = final.nets.get(name)
        if final_net is None:
            continue
        for net in (start_net, final_net):
            for shape in net["shapes"]:
                used_vias.update(point[1] for point in shape[6] if point[0] == "VIA")
                if shape[0] == "VIA":
                    used_vias.add(shape[2].split()[0])
        total = sum(start_net["shapes"].values())
        gone, new, text = difference(start_net["shapes"], final_net["shapes"], shape_text)
        if gone or new:
            judge(False, f"{name} special wiring: {len(gone)} of {total} start shapes gone, {len(new)} new; {text}")
        else:
            judge(total > 0, f"{name} special wiring: {total} shapes the same ({tally(start_net['shapes'])})")

        connections = sum(start_net["connections"].values())
        gone, new, text = difference(start_net["connections"], final_net["connections"], " ".join)
        changed = sorted(key for key in set(start_net["values"]) | set(final_net["values"])
                         if start_net["values"].get(key) != final_net["values"].get(key))
        if gone or new or changed:
            judge(False, f"{name} connections and attributes: {len(gone)} of {connections} connections gone, "
                         f"{len(new)} new" + (f"; {text}" if text else "") +
                  (f"; changed {', '.join(changed)}" if changed else ""))
        else:
            judge(True, f"{name} connections and attributes: {connections} connections the same"
                        f" ({first(list(start_net['connections']), ' '.join) or 'none'})")

    changed = [via for via in used_vias if start.vias.get(via) != final.vias.get(via)]
    from_lef = sum(1 for via in used_vias if via not in start.vias and via not in final.vias)
    judge(not changed and used_vias,
          f"supply via definitions: {len(used_vias)} used, {len(used_vias) - from_lef} in the layouts, {from_lef} from the LEF"
          + (f"; changed or defined in one layout only {first(changed, str)}" if changed else ""))

    unknown = start.unknown | final.unknown
    if unknown:
        judge(False, f"blocks: cannot be told from cells, {sum(unknown.values())} components of {len(unknown)} masters"
                     f" in no LEF ({first(list(unknown), str)})")
        return
    names = set(start.blocks) | set(final.blocks)
    gone = sorted(name for name in names if name not in final.blocks)
    new = sorted(name for name in names if name not in start.blocks)
    moved = sorted(name for name in names if name in start.blocks and name in final.blocks
                   and start.blocks[name] != final.blocks[name])
    masters = collections.Counter(place[0] for place in start.blocks.values())
    counts = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
    if gone or new or moved:
        details = [f"moved {name} {place_text(start.blocks[name])} -> {place_text(final.blocks[name])}" for name in moved[:SHOWN]]
        details += [f"gone {name} {place_text(start.blocks[name])}" for name in gone[:SHOWN]]
        details += [f"new {name} {place_text(final.blocks[name])}" for name in new[:SHOWN]]
        judge(False, f"blocks: {len(moved)} moved or changed, {len(gone)} gone, {len(new)} new of {len(start.blocks)} "
                     f"in the start; " + "; ".join(details))
    else:
        unplaced = [name for name, place in start.blocks.items() if place[1] == "UNPLACED"]
        judge(not unplaced, f"blocks: {len(start.blocks)} in the same places ({counts or 'none'})"
                            + (f", unplaced {first(unplaced, str)}" if unplaced else ""))


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL  frozen grid check cannot run: {message}")
        sys.exit(1)


parser = Arguments(description="power grid and block places of a changed level against its start")
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--lef", nargs="+", action="extend", required=True,
                    help="technology, cell, macro and partition LEFs, for block masters and LEF vias")
arguments = parser.parse_args()

try:
    macro_classes, lef_vias = read_lefs(arguments.lef)
    start_layout = Layout(arguments.start, macro_classes, lef_vias).read()
    final_layout = Layout(arguments.final, macro_classes, lef_vias).read()
except OSError as error:
    judge(False, f"frozen grid check cannot run: {error.filename}: {error.strerror}")
except InputError as error:
    judge(False, f"frozen grid check cannot run: {error}")
else:
    compare(start_layout, final_layout)
sys.exit(1 if failures else 0)
