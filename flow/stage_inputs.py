"""Print the flow scripts that a layout stage reads: its own script and every flow script that it
sources, followed to any depth, with the level's name filled in. The Makefile hashes their contents
into the stage's stamp, so that a stage is redone when one of them changes and not otherwise."""

import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(?:\$flow|\[file dirname \[file normalize \[info script\]\]\])/(\S+\.tcl)", re.M)


def sources(script, design, found):
    """Add the script and what it sources to found, in the order first met."""
    if script in found:
        return
    found.append(script)
    text = pathlib.Path(script).read_text()
    for name in SOURCE.findall(text):
        name = name.replace("${design}", design).replace("$::env(DESIGN)", design)
        if "$" in name:
            sys.exit(f"stage_inputs: cannot resolve 'source {name}' in {script}")
        sources(str(pathlib.Path(script).parent / name), design, found)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stage_inputs.py SCRIPT DESIGN")
    found = []
    sources(sys.argv[1], sys.argv[2], found)
    print(" ".join(found))


if __name__ == "__main__":
    main()
