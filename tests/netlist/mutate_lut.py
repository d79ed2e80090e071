#!/usr/bin/env python3
import json
import sys

# Write a copy of a synthesized netlist with the INIT of one LUT4 changed,
# as a bad input for the netlist smoke test.
if len(sys.argv) not in (4, 5):
    sys.exit("usage: mutate_lut.py IN_JSON OUT_JSON CELL_NAME [XOR_MASK]")

source, target, name = sys.argv[1:4]
mask = int(sys.argv[4], 0) if len(sys.argv) == 5 else 0xFFFF

design = json.load(open(source))
top = design["modules"]["slice_top"]
cell = top["cells"].get(name)
if cell is None or cell["type"] != "LUT4":
    sys.exit(f"mutate_lut: no LUT4 named {name} in {source}")

old = int(cell["parameters"]["INIT"], 2)
new = (old ^ mask) & 0xFFFF
if new == old:
    sys.exit("mutate_lut: the mask leaves INIT as it was")
cell["parameters"]["INIT"] = format(new, "016b")
json.dump(design, open(target, "w"))
print(f"{name}: INIT {old:04x} -> {new:04x}")
