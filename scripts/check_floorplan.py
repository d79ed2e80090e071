#!/usr/bin/env python3
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
import floorplan  # noqa: E402


# LUT and flip-flop sites that each cell takes once packed. A distributed
# RAM takes three slices, its own two and the write port's, and the packer
# adds about 4.5% of LUTs of its own. Both figures were read off nextpnr's
# counts at placement, which stay the authority.
LUT_SITES = {"LUT4": 1.045, "CCU2C": 2.09, "TRELLIS_DPR16X4": 6}


def load(netlist):
    with open(netlist) as handle:
        design = json.load(handle)
    cells = {}
    for module in design["modules"].values():
        if module.get("attributes", {}).get("top"):
            cells.update(module.get("cells", {}))
    return cells


def ram_names(cells):
    return [name for name, cell in cells.items() if cell["type"] == "DP16KD"]


def region_use(cells):
    use = {}
    for name, cell in cells.items():
        region = floorplan.region_of(name)
        if region is None:
            continue
        luts, flops = use.get(region, (0, 0))
        luts += LUT_SITES.get(cell["type"], 0)
        flops += cell["type"].startswith("TRELLIS_FF")
        use[region] = (luts, flops)
    return use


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
def self_test(names, use):
    extra = names + ["u_unplanned.mem.0.0"]
    crowded = names + ["g_port[0].u_tx_control.u_engine.u_spare.mem.%d.0" % i for i in range(12)]
    for label, bad in (("unplanned RAM", extra), ("overfull row", crowded)):
        try:
            check(bad)
        except RuntimeError as error:
            print("floorplan self-test: %s refused (%s)" % (label, error))
            continue
        print("floorplan self-test: %s was accepted" % label)
        return False
    region = sorted(use)[0]
    sites = len(floorplan.logic_tiles(floorplan.REGIONS[region])) * floorplan.SLOTS_PER_TILE
    full = dict(use)
    full[region] = (int(sites * 0.97), use[region][1])
    try:
        floorplan.fill(full)
    except RuntimeError as error:
        print("floorplan self-test: an overfull region refused (%s)" % error)
    else:
        print("floorplan self-test: region %s at 90%% was accepted" % region)
        return False
    saved = floorplan.REGIONS["regs"]
    floorplan.REGIONS["regs"] = saved + [floorplan.REGIONS["retention_l"][0]]
    try:
        floorplan.check_regions()
    except RuntimeError as error:
        print("floorplan self-test: overlapping regions refused (%s)" % error)
    else:
        print("floorplan self-test: overlapping regions were accepted")
        return False
    finally:
        floorplan.REGIONS["regs"] = saved
    return True


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/synth/slice_top.json"
    cells = load(netlist)
    names = ram_names(cells)
    if not names:
        print("floorplan: no DP16KD in %s" % netlist)
        return 1
    use = region_use(cells)
    try:
        plan = check(names)
        floorplan.check_regions()
        fills = floorplan.fill(use)
    except RuntimeError as error:
        print(error)
        return 1
    rows = {y: sum(1 for _, row in plan.values() if row == y) for y in floorplan.ROWS}
    print("floorplan: %d EBRs placed, per row %s" % (len(plan), rows))
    for region, (luts, flops) in sorted(fills.items()):
        print("floorplan: region %-12s LUT %3.0f%%  FF %3.0f%%" % (region, 100 * luts, 100 * flops))
    missing = sorted(set(floorplan.REGIONS) - set(use))
    if missing:
        print("floorplan: regions with no cells: %s" % ", ".join(missing))
        return 1
    return 0 if self_test(names, use) else 1


if __name__ == "__main__":
    sys.exit(main())
