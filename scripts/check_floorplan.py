#!/usr/bin/env python3
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
import floorplan  # noqa: E402


def ram_names(netlist):
    with open(netlist) as handle:
        design = json.load(handle)
    names = []
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] == "DP16KD":
                names.append(name)
    return names


def check(names):
    plan = floorplan.build_plan(names)
    sites = list(plan.values())
    if len(set(sites)) != len(sites):
        raise RuntimeError("floorplan: two RAMs on one site")
    for x, y in sites:
        if y not in floorplan.ROWS or x not in floorplan.SITE_X:
            raise RuntimeError("floorplan: X%d/Y%d is not an EBR site" % (x, y))
    return plan


# BAD INPUTS
# Each must be refused, or the check itself is broken.
def self_test(names):
    extra = names + ["u_unplanned.mem.0.0"]
    crowded = names + ["g_port[0].u_tx_control.u_engine.u_spare.mem.%d.0" % i for i in range(4)]
    for label, bad in (("unplanned RAM", extra), ("overfull row", crowded)):
        try:
            check(bad)
        except RuntimeError as error:
            print("floorplan self-test: %s refused (%s)" % (label, error))
            continue
        print("floorplan self-test: %s was accepted" % label)
        return False
    return True


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/synth/slice_top.json"
    names = ram_names(netlist)
    if not names:
        print("floorplan: no DP16KD in %s" % netlist)
        return 1
    try:
        plan = check(names)
    except RuntimeError as error:
        print(error)
        return 1
    rows = {y: sum(1 for _, row in plan.values() if row == y) for y in floorplan.ROWS}
    print("floorplan: %d EBRs placed, per row %s" % (len(plan), rows))
    return 0 if self_test(names) else 1


if __name__ == "__main__":
    sys.exit(main())
