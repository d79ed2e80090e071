#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

CONSTANTS = {"0", "1", "x", "z"}

# Combinational cells, each output with the inputs it depends on.
COMBINATIONAL = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "CCU2C": {out: ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"] for out in ("S0", "S1", "COUT")},
    "$_TBUF_": {"Y": ["A", "E"]},
    "DELAYF": {"Z": ["A"], "CFLAG": ["LOADN", "MOVE", "DIRECTION"]},
    "DELAYG": {"Z": ["A"]},
}

# Clock cells, whose output clock is taken from an input clock.
CLOCK_THROUGH = {"CLKDIVF": "CLKI", "ECLKSYNCB": "ECLKI", "DCCA": "CLKI"}

# Generate loops of single-bit synchronizers that carry one bus between them.
# Every other sync_bit is taken as an independent level or toggle.
SYNC_BUSES = [
    (r"(^|\.)g_frames_sync\[\d+\]\.u_sync$", "written-frame count, Gray"),
]

# Crossings that need no synchronizer, by the name of the launching register.
EXCEPTIONS = [
    (r"\.u_clocking\.ddr_rst$",
     "DDR and divider reset, released while ECLKSYNCB holds the edge clock stopped"),
]

PATH_EVENT = re.compile(r"^(posedge|negedge) (\S.*)$")


class CheckError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


# NETLIST

class Netlist:
    def __init__(self, path):
        design = load_json(path, "netlist")
        tops = [module for module in design.get("modules", {}).values()
                if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1"]
        if len(tops) != 1:
            raise CheckError(f"{len(tops)} top modules in {path}")
        top = tops[0]
        self.cells = top["cells"]
        self.ports = top["ports"]

        self.names = defaultdict(list)
        self.widths = {name: len(net["bits"]) for name, net in top["netnames"].items()}
        for name, net in top["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names[bit].append((name.startswith("$"), len(label), label))

        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit not in CONSTANTS:
                        self.driver[bit] = (name, port, index)
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("$port", name, index)

    def net_name(self, bit):
        if bit in CONSTANTS:
            return bit
        labels = sorted(self.names.get(bit, []))
        return labels[0][2] if labels else f"${bit}"

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits else "x"


# CLOCKS

def clock_root(netlist, bit, seen=None):
    seen = seen or set()
    if bit in seen or bit not in netlist.driver:
        return ("none", netlist.net_name(bit))
    seen.add(bit)
    cell, port, _ = netlist.driver[bit]
    if cell == "$port":
        return ("pin", port)
    kind = netlist.cells[cell]["type"]
    if kind == "EHXPLLL":
        return ("pll", cell)
    if kind in CLOCK_THROUGH:
        return clock_root(netlist, netlist.pin(cell, CLOCK_THROUGH[kind]), seen)
    return ("fabric", netlist.net_name(bit))


def sequential_ports(netlist, name):
    """Yield (input port, clock bit, edge) for every clocked input of a cell."""
    cell = netlist.cells[name]
    kind = cell["type"]
    conn = cell["connections"]
    if kind == "TRELLIS_FF":
        edge = "negedge" if cell["parameters"].get("CLKMUX") == "INV" else "posedge"
        for port in ("DI", "CE", "LSR"):
            if port in conn:
                yield port, conn["CLK"][0], edge
    elif kind == "DP16KD":
        for port in conn:
            match = re.match(r"^(AD|DI|CS|CE|OCE|WE|RST)([AB])\d*$", port)
            if match:
                side = match.group(2)
                if match.group(1) == "DI" and ram_width(cell, "A") == 36:
                    side = "A"
                yield port, conn.get("CLK" + side, ["x"])[0], "posedge"
    elif kind == "TRELLIS_DPR16X4":
        for port in ("DI", "WAD", "WRE"):
            yield port, conn["WCK"][0], "posedge"
    elif kind in ("ODDRX1F", "ODDRX2F"):
        for port in ("D0", "D1", "D2", "D3", "RST"):
            if port in conn:
                yield port, conn["SCLK"][0], "posedge"
    elif kind in ("IDDRX1F", "IDDRX2F"):
        for port in ("RST", "ALIGNWD"):
            if port in conn:
                yield port, conn["SCLK"][0], "posedge"


def ram_width(cell, side):
    """Data width of an EBR port. At 36 bits one port takes both data buses."""
    value = str(cell["parameters"].get("DATA_WIDTH_" + side, "18"))
    return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value)


def output_clock(netlist, name, port):
    """The clock that launches a cell output, or None for a combinational one."""
    cell = netlist.cells[name]
    kind = cell["type"]
    conn = cell["connections"]
    if kind == "TRELLIS_FF":
        edge = "negedge" if cell["parameters"].get("CLKMUX") == "INV" else "posedge"
        return conn["CLK"][0], edge
    if kind == "DP16KD":
        side = "B" if ram_width(cell, "B") == 36 else port[2]
        return conn["CLK" + side][0], "posedge"
    if kind in ("IDDRX1F", "IDDRX2F"):
        return conn["SCLK"][0], "posedge"
    if kind == "MULT18X18D":
        clock = conn.get("CLK0", ["0"])[0]
        if clock not in CONSTANTS:
            return clock, "posedge"
    return None


# FAN-IN

class FanIn:
    """Launch points of every net, through combinational cells and LUT RAM reads."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def inputs_of(self, name, port):
        cell = self.netlist.cells[name]
        kind = cell["type"]
        conn = cell["connections"]
        if kind in COMBINATIONAL:
            if port not in COMBINATIONAL[kind]:
                raise CheckError(f"{name}: output {port} of {kind} not known")
            return [bit for p in COMBINATIONAL[kind][port] for bit in conn.get(p, [])]
        if kind == "TRELLIS_DPR16X4":
            return list(conn["RAD"])
        if kind == "MULT18X18D":
            return [bit for p, bits in conn.items()
                    if cell["port_directions"].get(p) == "input" for bit in bits]
        return []

    def launches(self, bit):
        """Set of (kind, clock bit, edge) that can change the net."""
        if bit in CONSTANTS:
            return frozenset()
        stack = [(bit, False)]
        on_stack = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = frozenset()
                continue
            name, port, _ = driver
            if name == "$port":
                self.memo[current] = frozenset([("pin", port, "")])
                continue
            kind = self.netlist.cells[name]["type"]
            if kind == "EHXPLLL":
                self.memo[current] = frozenset([("pin", f"{name}.{port}", "")])
                continue
            clocked = output_clock(self.netlist, name, port)
            if clocked:
                self.memo[current] = frozenset([("reg", clocked[0], clocked[1])])
                continue
            own = set()
            if kind == "TRELLIS_DPR16X4":
                own.add(("ram", self.netlist.pin(name, "WCK"), "posedge"))
            inputs = [b for b in self.inputs_of(name, port) if b not in CONSTANTS]
            if not expanded:
                if current in on_stack:
                    raise CheckError(f"combinational loop through {self.netlist.net_name(current)}")
                on_stack.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in inputs if b not in self.memo)
                continue
            on_stack.discard(current)
            result = set(own)
            for b in inputs:
                result |= self.memo.get(b, frozenset())
            self.memo[current] = frozenset(result)
        return self.memo[bit]


# STRUCTURE

def launching_cell(netlist, bit, kind, clock):
    """The cell that drives a net directly, or the first one of the kind found behind it."""
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if current in seen or current in CONSTANTS or current not in netlist.driver:
            continue
        seen.add(current)
        name, port, _ = netlist.driver[current]
        if name == "$port":
            if kind == "pin" and port == clock:
                return port
            continue
        cell = netlist.cells[name]
        if cell["type"] == "EHXPLLL":
            if kind == "pin":
                return name
            continue
        clocked = output_clock(netlist, name, port)
        if clocked:
            if kind == "reg" and clocked[0] == clock:
                return name
            continue
        if cell["type"] == "TRELLIS_DPR16X4" and kind == "ram" and netlist.pin(name, "WCK") == clock:
            return name
        if cell["type"] in COMBINATIONAL or cell["type"] in ("TRELLIS_DPR16X4", "MULT18X18D"):
            stack.extend(FanIn(netlist).inputs_of(name, port))
    return "(not found)"


def labels_of(netlist, name):
    """Every public name of a register's output net, or the cell name of another cell."""
    cell = netlist.cells.get(name)
    if cell is None or cell["type"] != "TRELLIS_FF":
        return [name]
    q = cell["connections"].get("Q", ["x"])[0]
    found = sorted(label for private, _, label in netlist.names.get(q, []) if not private)
    return found or [netlist.net_name(q)]


def first_match(pattern, labels):
    for label in labels:
        match = re.search(pattern, label)
        if match:
            return match
    return None


def find_crossings(netlist):
    fan_in = FanIn(netlist)
    roots = {}

    def domain(bit, edge):
        if bit not in roots:
            roots[bit] = clock_root(netlist, bit)
        return netlist.net_name(bit), roots[bit]

    crossings = []
    related = []
    for name in netlist.cells:
        cell = netlist.cells[name]
        if cell["type"] == "DP16KD":
            write, read = cell["connections"].get("CLKA", ["x"])[0], cell["connections"].get("CLKB", ["x"])[0]
            if write not in CONSTANTS and read not in CONSTANTS and write != read:
                (write_clock, write_root), (read_clock, read_root) = domain(write, ""), domain(read, "")
                if write_root != read_root or write_root[0] == "fabric":
                    crossings.append(dict(sink=name, port="CLKB", bit=read, kind="ebr", source=name, driver=name,
                                          source_clock=write_clock, sink_clock=read_clock))
        for port, clock, edge in sequential_ports(netlist, name):
            if clock in CONSTANTS:
                continue
            sink_clock, sink_root = domain(clock, edge)
            for bit in netlist.cells[name]["connections"].get(port, []):
                for kind, source_bit, source_edge in fan_in.launches(bit):
                    if kind != "pin" and source_bit == clock:
                        continue
                    source = launching_cell(netlist, bit, kind, source_bit)
                    driver = netlist.driver.get(bit, ("(none)",))[0]
                    if kind == "pin":
                        if netlist.cells[name]["type"] == "TRELLIS_FF":
                            crossings.append(dict(sink=name, port=port, bit=bit, kind="pin", driver=driver,
                                                  source=source, source_clock=source_bit,
                                                  sink_clock=sink_clock))
                        continue
                    source_clock, source_root = domain(source_bit, source_edge)
                    record = dict(sink=name, port=port, bit=bit, kind=kind, source=source, driver=driver,
                                  source_clock=source_clock, sink_clock=sink_clock,
                                  source_edge=source_edge, sink_edge=edge)
                    if source_root == sink_root and source_root[0] != "fabric":
                        related.append(record)
                    else:
                        crossings.append(record)
    return crossings, related


def fifo_instances(netlist):
    found = set()
    for labels in netlist.names.values():
        for _, _, label in labels:
            match = re.match(r"^(.*)\.(wr|rd)_gray_meta(\[\d+\])?$", label)
            if match:
                found.add(match.group(1))
    return found


def classify(netlist, crossings):
    """Sort every crossing into a named group, or into the unsynchronized list."""
    fifos = fifo_instances(netlist)
    pointers = defaultdict(list)
    syncs = defaultdict(list)
    resets = defaultdict(list)
    memories = defaultdict(list)
    pins = defaultdict(list)
    excepted = defaultdict(list)
    bad = []
    for item in crossings:
        sinks = labels_of(netlist, item["sink"])
        sources = labels_of(netlist, item["source"])
        item["sink_label"], item["source_label"] = sinks[0], sources[0]
        fifo = next((f for f in fifos for label in sinks if label.startswith(f + ".")), None)
        # A synchronizer flop is known by its source file as well as its name.
        source_file = netlist.cells[item["sink"]].get("attributes", {}).get("src", "")
        in_synchronizer = "sync_bit.sv" in source_file or "reset_sync.sv" in source_file
        chain = first_match(r"^(.*)\.chain(\[(\d+)\])?$", sinks) if in_synchronizer else None
        instance = chain.group(1) if chain else None
        first_stage = chain is not None and int(chain.group(3) or 0) == 0

        reason = next((why for pattern, why in EXCEPTIONS if first_match(pattern, sources)), None)
        if reason:
            excepted[reason].append(item)
            continue

        if item["kind"] == "pin":
            if instance is not None and (first_stage or item["port"] == "LSR"):
                item["sink_label"] = chain.group(0)
                pins[instance].append(item)
            else:
                pins["(interface registers)"].append(item)
            continue

        if item["port"] == "LSR":
            fifo_chain = first_match(r"^(.*\.(wr|rd)_rst_chain)\[\d+\]$", sinks) \
                if fifo and "cdc_fifo.sv" in source_file else None
            if instance is not None or fifo_chain or "reset_sync.sv" in source_file:
                resets[instance or (fifo_chain.group(1) if fifo_chain else item["sink_label"])].append(item)
            else:
                bad.append((item, "asynchronous reset from another clock without a reset synchronizer"))
            continue

        if item["kind"] in ("ram", "ebr"):
            owner = next((f for f in fifos if item["source"].startswith(f + ".")), None)
            if owner and any(label.startswith(owner + ".") for label in sinks):
                memories[owner].append(item)
            else:
                bad.append((item, "RAM written in another clock outside a cdc_fifo"))
            continue

        pointer = first_match(r"^(.*)\.(wr|rd)_gray_meta\[(\d+)\]$", sinks)
        if pointer and pointer.group(1) in fifos and item["port"] == "DI" and "cdc_fifo.sv" in source_file:
            item["sink_label"] = pointer.group(0)
            expected = f"{pointer.group(1)}.{pointer.group(2)}_gray[{pointer.group(3)}]"
            if expected not in sources:
                bad.append((item, f"pointer synchronizer fed by {', '.join(sources)}, not {expected}"))
                continue
            item["source_label"] = expected
            pointers[(pointer.group(1), pointer.group(2))].append(item)
            continue

        if first_stage and item["port"] == "DI":
            item["sink_label"] = chain.group(0)
            syncs[instance].append(item)
            continue

        bad.append((item, "no synchronizer"))
    return fifos, pointers, syncs, resets, memories, pins, excepted, bad


# REPORT

def read_report(path):
    report = load_json(path, "report")
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            raise CheckError(f"{path}: no '{section}' section (run nextpnr with --detailed-timing-report)")
    periods = {}
    for clock, entry in report["fmax"].items():
        try:
            periods[clock] = 1000.0 / float(entry["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            raise CheckError(f"{path}: cannot parse fmax entry {clock}: {entry}")
    endpoints = defaultdict(list)
    for number, net in enumerate(report["detailed_net_timings"]):
        try:
            launch = net["event"]
            for sink in net["endpoints"]:
                low, high = (float(value) for value in sink["delay"])
                endpoints[(sink["cell"], sink["port"])].append(
                    dict(net=net["net"], driver=net["driver"], launch=launch,
                         capture=sink["event"], low=low, high=high))
                for event in (launch, sink["event"]):
                    if event != "<async>" and not PATH_EVENT.match(event):
                        raise ValueError(f"event '{event}'")
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: cannot parse net timing entry {number}: {error}")
    return periods, endpoints


def event_clock(event):
    match = PATH_EVENT.match(event)
    return match.group(2) if match else None


def routed_delay(endpoints, item, errors):
    """The routed arrival, launch and capture clocks of a crossing at its first flop."""
    found = []
    for port in ("DI", "M"):
        found += endpoints.get((item["sink"], port), [])
    crossing = [entry for entry in found if entry["launch"] != entry["capture"]]
    if len(crossing) != 1:
        errors.append(f"{item['sink_label']}: {len(crossing)} crossing entries in the report for "
                      f"cell {item['sink']}, expected 1")
        return None
    entry = crossing[0]
    if entry["driver"] != item["driver"]:
        errors.append(f"{item['sink_label']}: report net {entry['net']} is driven by {entry['driver']}, "
                      f"the netlist has {item['driver']}")
        return None
    return entry


# CHECK

def main():
    parser = argparse.ArgumentParser(description="List and bound every clock crossing of a routed design.")
    parser.add_argument("netlist", help="netlist JSON that nextpnr placed and routed")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--all", action="store_true", help="also list every single-bit synchronizer")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        periods, endpoints = read_report(args.report)
        crossings, related = find_crossings(netlist)
        fifos, pointers, syncs, resets, memories, pins, excepted, bad = classify(netlist, crossings)
    except CheckError as error:
        print(f"check_crossings: {error}")
        return 1

    errors = [f"{item['sink_label']} ({item['port']}) from {item['source']}, "
              f"{item['source_clock']} to {item['sink_clock']}: {why}" for item, why in bad]

    # MULTI-BIT GROUPS
    groups = []
    for (fifo, side), items in sorted(pointers.items()):
        groups.append((f"{fifo} {side}_gray", items))
    for fifo in sorted(fifos):
        for side in ("wr", "rd"):
            found = len(pointers.get((fifo, side), []))
            width = netlist.widths.get(f"{fifo}.{side}_gray_meta", 0)
            if found == 0 or found != width:
                errors.append(f"{fifo}: {found} {side}_gray pointer bits cross, the synchronizer has {width}")
    bus_members = defaultdict(list)
    for instance, items in sorted(syncs.items()):
        for pattern, _ in SYNC_BUSES:
            if re.search(pattern, instance):
                bus_members[re.sub(r"\[\d+\](?=\.[^.]+$)", "[*]", instance)] += items
    for bus, items in sorted(bus_members.items()):
        groups.append((bus, items))

    rows = []
    for label, items in groups:
        delays = []
        for item in items:
            entry = routed_delay(endpoints, item, errors)
            if entry is None:
                continue
            delays.append((item, entry))
        if len(delays) != len(items) or len(items) < 2:
            if len(items) < 2:
                errors.append(f"{label}: {len(items)} bit(s), a bus needs two or more")
            continue
        launch = {event_clock(entry["launch"]) for _, entry in delays}
        capture = {event_clock(entry["capture"]) for _, entry in delays}
        if len(launch) != 1 or len(capture) != 1 or None in launch | capture:
            errors.append(f"{label}: bits launched by {sorted(map(str, launch))} and captured by {sorted(map(str, capture))}")
            continue
        source, destination = launch.pop(), capture.pop()
        if source not in periods or destination not in periods:
            errors.append(f"{label}: no clock constraint for {source} or {destination} in the report")
            continue
        low = min(entry["low"] for _, entry in delays)
        high = max(entry["high"] for _, entry in delays)
        slowest = max(delays, key=lambda pair: pair[1]["high"])
        skew = high - low
        skew_bound = periods[destination]
        delay_bound = min(periods[source], periods[destination])
        verdict = "ok"
        if skew >= skew_bound:
            verdict = "SKEW"
            errors.append(f"{label}: skew {skew:.3f} ns not below the {destination} period {skew_bound:.3f} ns "
                          f"(slowest bit {slowest[0]['sink_label']}, {slowest[1]['high']:.3f} ns)")
        if high >= delay_bound:
            verdict = "DELAY" if verdict == "ok" else verdict + "+DELAY"
            errors.append(f"{label}: delay {high:.3f} ns of {slowest[0]['sink_label']} not below "
                          f"{delay_bound:.3f} ns, the shorter period of {source} and {destination}")
        rows.append((label, source, destination, len(items), low, high, skew, skew_bound, delay_bound, verdict))

    print("MULTI-BIT CROSSINGS (routed arrival at the first synchronizer flop, ns)")
    print(f"{'crossing':64s} {'from':28s} {'to':28s} {'bits':>4s} {'min':>6s} {'max':>6s} "
          f"{'skew':>6s} {'T dst':>6s} {'T min':>6s}  result")
    for label, source, destination, bits, low, high, skew, skew_bound, delay_bound, verdict in rows:
        print(f"{label:64s} {source:28s} {destination:28s} {bits:4d} {low:6.3f} {high:6.3f} "
              f"{skew:6.3f} {skew_bound:6.3f} {delay_bound:6.3f}  {verdict}")

    # SINGLE-BIT SYNCHRONIZERS
    print()
    print("SINGLE-BIT SYNCHRONIZERS")
    worst = {}
    in_buses = {id(item) for items in bus_members.values() for item in items}
    for instance, items in sorted(syncs.items()):
        for item in items:
            if id(item) in in_buses:
                continue
            entry = routed_delay(endpoints, item, errors)
            if entry is None:
                continue
            pair = (event_clock(entry["launch"]), event_clock(entry["capture"]))
            worst.setdefault(pair, []).append((entry["high"], instance))
            if args.all:
                print(f"  {instance:70s} {pair[0]} -> {pair[1]}  {entry['high']:.3f} ns")
    loops = defaultdict(list)
    for instance in syncs:
        group = re.sub(r"\[\d+\](?=\.[^.]+$)", "[*]", instance)
        if group != instance and group not in bus_members:
            loops[group].append(instance)
    for group, members in sorted(loops.items()):
        if len(members) > 1:
            print(f"  taken as {len(members)} independent bits, not a bus: {group}")
    for pair, values in sorted(worst.items()):
        high, instance = max(values)
        print(f"  {pair[0]} -> {pair[1]}: {len(values)} synchronizers, longest {high:.3f} ns ({instance})")
    for instance, items in sorted(pins.items()):
        if instance != "(interface registers)":
            print(f"  pin {items[0]['source']} -> {instance}")
    print(f"  reset synchronizers and FIFO reset chains with an asynchronous reset from another clock: {len(resets)}")
    for instance, items in sorted(resets.items()):
        clocks = sorted({item["source_clock"] for item in items})
        if args.all:
            print(f"    {instance} from {', '.join(clocks)}")

    # OTHER TRANSFERS
    print()
    print("FIFO STORAGE WRITTEN IN ONE CLOCK AND READ IN THE OTHER")
    lut_ram = {fifo for fifo, items in memories.items() if any(item["kind"] == "ram" for item in items)}
    block_ram = {fifo for fifo, items in memories.items() if any(item["kind"] == "ebr" for item in items)}
    print(f"  {len(fifos)} cdc_fifo instances, {len(lut_ram)} in LUT RAM, {len(block_ram)} in EBR")
    for fifo in sorted(fifos - set(memories)):
        errors.append(f"{fifo}: no storage crossing found")

    # nextpnr does not time a LUT RAM write against its read in another
    # clock, so these paths rest on the pointer delay of two read cycles.
    print("  write to read through the storage is not in the routed report")
    interface = pins.get("(interface registers)", [])
    print(f"INPUT PINS INTO REGISTERS WITHOUT A SYNCHRONIZER (interface timing): {len(interface)}")
    for item in interface:
        if args.all:
            print(f"    {item['source']} -> {item['sink_label']} ({item['port']})")
    pairs = defaultdict(int)
    for item in related:
        pairs[(item["source_clock"], item["source_edge"], item["sink_clock"], item["sink_edge"])] += 1
    print("TRANSFERS BETWEEN CLOCKS OF ONE SOURCE (timed as single-cycle paths)")
    for (source, source_edge, sink, sink_edge), count in sorted(pairs.items()):
        print(f"  {source_edge} {source} -> {sink_edge} {sink}: {count} inputs")

    # PAIRS OF CLOCKS IN THE ROUTED REPORT
    print()
    print("ROUTED ARRIVALS BETWEEN DIFFERENT CLOCKS, BY PAIR (ns)")
    by_pair = defaultdict(list)
    for entries in endpoints.values():
        for entry in entries:
            if entry["launch"] != entry["capture"]:
                by_pair[(entry["launch"], entry["capture"])].append(entry)
    for (launch, capture), entries in sorted(by_pair.items()):
        print(f"  {launch:48s} -> {capture:48s} {len(entries):5d} inputs, "
              f"min {min(e['low'] for e in entries):6.3f}, max {max(e['high'] for e in entries):6.3f}")

    print()
    if errors:
        for error in errors:
            print(f"check_crossings: {error}")
        print(f"check_crossings: FAILED, {len(errors)} fault(s)")
        return 1
    print(f"check_crossings: {len(rows)} multi-bit crossings within bounds, "
          f"{sum(len(v) for v in worst.values())} single-bit synchronizers read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
