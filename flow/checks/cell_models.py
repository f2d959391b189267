#!/usr/bin/env python3
import pathlib
import re
import sys

kit = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

# the kit models only the RVT flavour, so the LVT and SLVT cells are the same models under their own names
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    sys.exit(f"FAIL  no cell models in {kit}")
for source in sources:
    text = source.read_text()

    # a flop output moves 10 ps after its clock, so that clock buffers and gates, which take no time here,
    # never let a flop see its neighbour's new value in the same edge
    if "_SEQ_" in source.name:
        text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
    for flavour in ("L", "R", "SL"):
        named = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        (out / source.name.replace("_RVT_", f"_{flavour}VT_")).write_text(named)
# cells without logic, which layouts hold for wells, fill and decoupling
physical = ["TAPCELL", "FILLER", "FILLERxp5"] + [f"DECAPx{size}" for size in (1, 2, 4, 6, 10)]
with open(out / "physical_cells.v", "w") as file:
    for flavour in ("L", "R", "SL"):
        for name in physical:
            file.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
print(f"cell models of {len(sources)} groups in three flavours in {out}")
