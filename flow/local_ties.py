#!/usr/bin/env python3
import json
import sys
from collections import defaultdict

# nextpnr folds a constant into a LUT's table, a flip-flop's enable and
# reset, a block RAM's or multiplier's input muxes and most carry inputs. The
# inputs left over (LUT RAM addresses and data, the carry-in of a chain,
# carry C and D pins whose partner is not tied high, flip-flop data and I/O
# cell controls) stay on one constant net driven from a single LUT, which
# router2 found the most congested net of the die. Each group of such inputs
# gets its own tie LUT here instead, so the placer puts it beside its loads.

GROUP_LIMIT = 32
FOLDED = {"LUT4", "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL", "DCCA", "$scopeinfo"}
FOLDED_FF_PORTS = {"CE", "LSR", "CLK"}
CARRY_ALWAYS_FOLDED = {"A0", "A1", "B0", "B1"}
CARRY_PARTNER = {"C0": "D0", "D0": "C0", "C1": "D1", "D1": "C1"}


def folded(cell, port, value):
    kind = cell["type"]
    if kind in FOLDED:
        return True
    if kind == "TRELLIS_FF":
        return port in FOLDED_FF_PORTS
    if kind == "CCU2C":
        if port == "CIN":
            return False
        if value == "1" or port in CARRY_ALWAYS_FOLDED:
            return True
        return cell["connections"].get(CARRY_PARTNER[port], ["1"]) == ["1"]
    return False


def group_name(cell_name):
    return cell_name.rsplit(".", 1)[0] if "." in cell_name else "top"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: local_ties.py IN.json OUT.json")
    design = json.load(open(sys.argv[1]))
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"local_ties: expected one top module, found {len(tops)}")
    module = design["modules"][tops[0]]

    next_bit = 2 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    loads = defaultdict(list)
    for name, cell in sorted(module["cells"].items()):
        directions = cell.get("port_directions", {})
        for port, bits in sorted(cell["connections"].items()):
            if directions.get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if bit in ("0", "1") and not folded(cell, port, bit):
                    loads[(group_name(name), bit)].append((cell, port, index))

    ties = 0
    rewired = 0
    for (group, value), members in sorted(loads.items()):
        for start in range(0, len(members), GROUP_LIMIT):
            bit = next_bit
            next_bit += 1
            tie = f"{group}.tie_{'high' if value == '1' else 'low'}_{start // GROUP_LIMIT}"
            module["cells"][tie] = {
                "hide_name": 0,
                "type": "LUT4",
                "parameters": {"INIT": ("1" if value == "1" else "0") * 16},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [bit]},
            }
            module["netnames"][tie + "_net"] = {"hide_name": 0, "bits": [bit], "attributes": {}}
            for cell, port, index in members[start:start + GROUP_LIMIT]:
                cell["connections"][port][index] = bit
                rewired += 1
            ties += 1

    json.dump(design, open(sys.argv[2], "w"))
    print(f"local_ties: {rewired} constant inputs moved onto {ties} tie LUTs")


if __name__ == "__main__":
    main()
