"""Copy a macro's Liberty view without its internal and leakage power.

Sign-off adds the specification's power for each macro instance to what the view gives, so the
kit's own figures would be counted twice.
"""

import argparse
import re
from pathlib import Path


def drop_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\)\s*\{")
    kept = []
    position = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        start = line_start if text[line_start:match.start()].strip() == "" else match.start()
        kept.append(text[position:start])
        position = index
        if text[position:position + 1] == "\n":
            position += 1
    kept.append(text[position:])
    return "".join(kept), len(kept) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    text, internal = drop_groups(text, "internal_power")
    text, leakage_groups = drop_groups(text, "leakage_power")
    text, leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.MULTILINE)
    if internal == 0 and leakage == 0 and leakage_groups == 0:
        raise SystemExit(f"{arguments.source}: no power groups found")
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(text)
    print(f"{arguments.copy}: {internal} internal power groups, {leakage + leakage_groups} leakage entries removed")


if __name__ == "__main__":
    main()
