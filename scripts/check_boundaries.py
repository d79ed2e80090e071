#!/usr/bin/env python3
"""Every net that leaves one floorplan region for another must come
straight from a flip-flop, so that no path crosses a region boundary
after logic and no valid, ready or enable goes out and back in one
cycle. Fanout is reported for the nets over the limit."""
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
import floorplan  # noqa: E402

REGISTERED = {"TRELLIS_FF"}
# Block RAM outputs count as registered only with the output register on.
RAM = "DP16KD"
FANOUT_LIMIT = 64
# Nets that a global or a synchronizer carries, by the name of their driver
GLOBAL_DRIVERS = ("u_clock_reset.",)


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit("boundaries: %s has %d top modules" % (path, len(tops)))
    return tops[0]


def net_names(top):
    names = {}
    for name, net in top.get("netnames", {}).items():
        hidden = net.get("hide_name", 0)
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or not hidden):
                names.setdefault(bit, name)
    return names


def check(top):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            direction = directions.get(port)
            if direction is None:
                raise SystemExit("boundaries: cell %s port %s has no direction" % (name, port))
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, cell, port)
                else:
                    sinks[bit].append((name, port))

    names = net_names(top)
    crossings = collections.defaultdict(set)
    violations = collections.defaultdict(set)
    fanout = []
    for bit, (driver, cell, port) in drivers.items():
        users = sinks.get(bit, [])
        if len(users) > FANOUT_LIMIT and cell["type"] in ("LUT4", "TRELLIS_FF") \
                and not driver.startswith(GLOBAL_DRIVERS):
            fanout.append((len(users), names.get(bit, str(bit)), driver))
        source = floorplan.region_of(driver)
        if source is None:
            continue
        targets = {floorplan.region_of(user) for user, _ in users} - {None, source}
        if not targets:
            continue
        registered = cell["type"] in REGISTERED or (
            cell["type"] == RAM and cell["parameters"].get("REGMODE_A", "NOREG") != "NOREG"
            and port.startswith("DOA")) or (
            cell["type"] == RAM and cell["parameters"].get("REGMODE_B", "NOREG") != "NOREG"
            and port.startswith("DOB"))
        net = names.get(bit, str(bit))
        base = re.sub(r"\[\d+\]$", "", net)
        for target in targets:
            key = (source, target, base)
            crossings[key].add(bit)
            if not registered:
                violations[key].add(bit)
    return crossings, violations, fanout


def report(crossings, violations, fanout, limit=40):
    print("boundaries: %d nets between regions, %d of them after logic"
          % (sum(len(b) for b in crossings.values()), sum(len(b) for b in violations.values())))
    for (source, target, net), bits in sorted(violations.items()):
        print("  after logic: %-12s -> %-12s %4d bits  %s" % (source, target, len(bits), net))
    fanout.sort(reverse=True)
    print("boundaries: %d nets above a fanout of %d" % (len(fanout), FANOUT_LIMIT))
    for count, net, driver in fanout[:limit]:
        print("  fanout %5d  %s" % (count, net))


# BAD INPUT
# A LUT placed on a crossing net must be found.
def self_test(top):
    crossings, violations, _ = check(top)
    if not crossings:
        print("boundaries self-test: no crossing nets found at all")
        return False
    (source, target, net), bits = sorted(crossings.items())[0]
    bit = sorted(bits)[0]
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_FF" and bit in cell["connections"].get("Q", []):
            break
    else:
        print("boundaries self-test: no flip-flop drives %s" % net)
        return False
    planted = dict(top)
    planted["cells"] = dict(top["cells"])
    ff = dict(cell)
    ff["type"] = "LUT4"
    ff["port_directions"] = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}
    ff["connections"] = {"A": cell["connections"]["DI"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [bit]}
    planted["cells"][name] = ff
    _, found, _ = check(planted)
    if (source, target, net) not in found:
        print("boundaries self-test: a LUT driving %s from %s to %s was not found" % (net, source, target))
        return False
    print("boundaries self-test: a LUT on %s (%s to %s) is found" % (net, source, target))
    return True


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/synth/slice_top.json"
    top = load(path)
    crossings, violations, fanout = check(top)
    report(crossings, violations, fanout)
    ok = self_test(top)
    if violations:
        print("boundaries: FAIL, %d crossings after logic" % len(violations))
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
