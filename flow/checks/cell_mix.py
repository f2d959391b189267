#!/usr/bin/env python3
import os
import pathlib
import re
import sys

SLVT_LIMIT_PCT = 32.0
PLANNED_CELLS = 116000
CELLS_TOLERANCE_PCT = 10.0
SLICES = 4
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACROS = {"pdcr_slice", "fakeregfile_64x64", "fakeram_256x64"}


def components(path):
    text = pathlib.Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        raise ValueError(f"{path} lists {section.group(1)} components, {len(found)} read")
    return found


def mix(path):
    counts = {"cells": 0, "L": 0, "R": 0, "SL": 0, "other": 0, "slices": 0}
    for name, master in components(path):
        if master == "pdcr_slice":
            counts["slices"] += 1
        if master in MACROS or PHYSICAL.match(master):
            continue
        counts["cells"] += 1
        flavour = FLAVOUR.search(master)
        counts[flavour.group(1) if flavour else "other"] += 1
    return counts


failures = 0


def judge(ok, text):
    global failures
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def share(counts):
    return 100.0 * counts["SL"] / counts["cells"] if counts["cells"] else 100.0


levels = {}
for level, path in (("pdcr_slice", sys.argv[1]), ("pdcr_top", sys.argv[2])):
    try:
        levels[level] = mix(path)
    except (OSError, ValueError) as error:
        judge(False, f"{level}: cannot read its layout ({error})")
if failures:
    sys.exit(1)

slice_counts = levels["pdcr_slice"]
top_counts = levels["pdcr_top"]
for level, counts in levels.items():
    judge(counts["cells"] > 0 and counts["other"] == 0 and share(counts) <= SLVT_LIMIT_PCT,
          f"{level} SLVT {counts['SL']} of {counts['cells']} cells, {share(counts):.1f}%, at most {SLVT_LIMIT_PCT:.0f}%"
          f" (LVT {counts['L']}, RVT {counts['R']}, other {counts['other']})")
judge(top_counts["slices"] == SLICES, f"pdcr_top places {top_counts['slices']} slices, planned {SLICES}")

block = {key: SLICES * slice_counts[key] + top_counts[key] for key in ("cells", "L", "R", "SL")}
judge(share(block) <= SLVT_LIMIT_PCT,
      f"block SLVT {block['SL']} of {block['cells']} cells, {share(block):.1f}%, at most {SLVT_LIMIT_PCT:.0f}%")
deviation = 100.0 * (block["cells"] - PLANNED_CELLS) / PLANNED_CELLS
judge(abs(deviation) <= CELLS_TOLERANCE_PCT,
      f"block {block['cells']} placed cells ({SLICES} x {slice_counts['cells']} in the slices, {top_counts['cells']} in the top),"
      f" {deviation:+.1f}% from about {PLANNED_CELLS}, within {CELLS_TOLERANCE_PCT:.0f}%")

# a later stepping may place no more cells than the one that it replaces
if os.environ.get("CELLS_AT_MOST"):
    ceiling = int(os.environ["CELLS_AT_MOST"])
    judge(block["cells"] <= ceiling, f"block {block['cells']} placed cells, at most {ceiling}")
sys.exit(1 if failures else 0)
