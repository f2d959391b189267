#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 3
PIN_KEYWORDS = ("TAPERRULE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                "ANTENNAMAXCUTCAR", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


class InputError(Exception):
    pass


def number(text, path, line):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        raise InputError(f"{path} line {line}: '{text}' is not a number")


def read_macro(path, name):
    """Size and pins of one macro: each pin's direction, use and set of (layer, shape) pairs."""
    try:
        with open(path, encoding="latin-1") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    ended = False
    for count, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) >= 2 and (name is None or words[1] == name):
                macro = words[1]
            continue
        if ended:
            break
        keyword = words[0]
        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
        elif pin is None:
            if keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path} line {count}: SIZE without width BY height")
                size = (number(words[1], path, count), number(words[3], path, count))
            elif keyword == "PIN" and len(words) >= 2:
                pin = words[1]
                if pin in pins:
                    raise InputError(f"{path} line {count}: pin {pin} defined twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) >= 2 and words[1] == macro:
                ended = True
        elif in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                points = tuple(number(value, path, count) for value in values)
                if layer is None or len(points) < 4 or len(points) % 2:
                    raise InputError(f"{path} line {count}: {keyword} without a layer or with odd coordinates")
                pins[pin]["shapes"].add((layer, keyword, points))
            elif keyword == "VIA":
                values = [word for word in words[1:] if word != ";"]
                pins[pin]["shapes"].add(("VIA", values[-1], tuple(number(value, path, count) for value in values[:2])))
            elif keyword == "CLASS":
                pass
            elif keyword == "END" and len(words) == 1:
                in_port = False
                layer = None
            else:
                raise InputError(f"{path} line {count}: '{keyword}' in a PORT of pin {pin} is not read")
        else:
            if keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "SHAPE" or keyword in PIN_KEYWORDS:
                pass
            elif keyword == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            else:
                raise InputError(f"{path} line {count}: '{keyword}' in pin {pin} is not read")
    if macro is None:
        raise InputError(f"{path}: no MACRO{' ' + name if name else ''}")
    if not ended:
        raise InputError(f"{path}: ends before END {macro}")
    if size is None:
        raise InputError(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise InputError(f"{path}: MACRO {macro} has no PIN")
    for pin, values in pins.items():
        if not values["shapes"]:
            raise InputError(f"{path}: pin {pin} has no shape")
    return macro, size, pins


def shape_text(shape):
    return " ".join([shape[0]] + [str(value) for value in shape[2]])


def differences(reference, candidate):
    found = []
    for key in ("direction", "use"):
        if reference[key] != candidate[key]:
            found.append(f"{key} {reference[key]} now {candidate[key]}")
    gone = sorted(reference["shapes"] - candidate["shapes"])
    new = sorted(candidate["shapes"] - reference["shapes"])
    if gone or new:
        found.append("shapes " + (", ".join(shape_text(shape) for shape in gone[:SHOWN]) or "none")
                     + " now " + (", ".join(shape_text(shape) for shape in new[:SHOWN]) or "none"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro")
    arguments = parser.parse_args()

    try:
        macro, reference_size, reference_pins = read_macro(arguments.reference, arguments.macro)
        _, size, pins = read_macro(arguments.candidate, macro)
    except InputError as error:
        print(f"FAIL  LEF pin check cannot run: {error}")
        return 1

    failed = False
    size_text = f"{size[0]} by {size[1]} um"
    if size == reference_size:
        print(f"PASS  size of {macro}: {size_text}")
    else:
        print(f"FAIL  size of {macro}: {size_text}, reference {reference_size[0]} by {reference_size[1]} um")
        failed = True

    gone = sorted(set(reference_pins) - set(pins))
    new = sorted(set(pins) - set(reference_pins))
    changed = {}
    for pin in sorted(set(reference_pins) & set(pins)):
        found = differences(reference_pins[pin], pins[pin])
        if found:
            changed[pin] = found
    if gone or new or changed:
        parts = [f"{len(gone)} gone, {len(new)} new, {len(changed)} changed of {len(reference_pins)}"]
        if gone:
            parts.append("gone " + " ".join(gone[:SHOWN]))
        if new:
            parts.append("new " + " ".join(new[:SHOWN]))
        for pin in list(changed)[:SHOWN]:
            parts.append(f"changed {pin} ({'; '.join(changed[pin])})")
        print(f"FAIL  pins of {macro}: " + "; ".join(parts))
        failed = True
    else:
        print(f"PASS  pins of {macro}: {len(pins)}, each with the reference's direction, use, layers and shapes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
