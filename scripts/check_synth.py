#!/usr/bin/env python3
import re
import sys


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_synth: cannot read {path}: {error}")

    if re.search(r"^ERROR", text, re.M):
        sys.exit("check_synth: yosys reported an error")

    # the last statistics block is the whole design
    blocks = text.split("=== design hierarchy ===")
    if len(blocks) < 2:
        blocks = text.split("=== slice_top ===")
    if len(blocks) < 2:
        sys.exit("check_synth: no statistics block for slice_top in the log")
    tail = blocks[-1]

    counts = {}
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "CCU2C", "EHXPLLL",
                 "IDDRX2F", "ODDRX2F", "IDDRX1F", "ODDRX1F", "DELAYF", "DELAYG",
                 "ECLKSYNCB", "CLKDIVF"):
        match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", tail, re.M)
        counts[cell] = int(match.group(1)) if match else 0

    if counts["LUT4"] == 0:
        sys.exit("check_synth: no LUT4 count found, the statistics could not be parsed")

    latches = re.findall(r"Latch inferred", text)
    if latches:
        sys.exit(f"check_synth: {len(latches)} latches inferred")

    for cell, count in counts.items():
        print(f"{cell:12s} {count}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_synth.py YOSYS_LOG")
    main(sys.argv[1])
