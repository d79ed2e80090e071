#!/usr/bin/env python3
import argparse
import functools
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


def flag(module, name):
    return str(module.get("attributes", {}).get(name, "0")).lstrip("0") == "1"


def top_module(design, path):
    tops = [module for module in design.get("modules", {}).values() if flag(module, "top")]
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} top modules in {path}")
    return tops[0]


# NETLIST

class Netlist:
    def __init__(self, path):
        top = top_module(load_json(path, "netlist"), path)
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

    def fan_in(self, bit):
        """Launches of a net's own driver, and the nets that it depends on."""
        driver = self.netlist.driver.get(bit)
        if bit in CONSTANTS or driver is None:
            return set(), []
        name, port, _ = driver
        if name == "$port":
            return {("pin", port, "")}, []
        kind = self.netlist.cells[name]["type"]
        if kind == "EHXPLLL":
            return {("pin", f"{name}.{port}", "")}, []
        clocked = output_clock(self.netlist, name, port)
        if clocked:
            return {("reg", clocked[0], clocked[1])}, []
        own = set()
        if kind == "TRELLIS_DPR16X4":
            own.add(("ram", self.netlist.pin(name, "WCK"), "posedge"))
        return own, [b for b in self.inputs_of(name, port) if b not in CONSTANTS]

    def launches(self, bit):
        """Set of (kind, clock bit, edge) that can change the net."""
        return gather(bit, self.fan_in, self.memo, self.netlist.net_name)


def gather(start, fan_in, memo, describe):
    """Every launch behind a node, in memo for the node and all behind it.

    fan_in(node) gives the node's own launches and the nodes it depends on."""
    stack = [(start, False)]
    active = set()
    while stack:
        node, expanded = stack.pop()
        if node in memo:
            continue
        own, children = fan_in(node)
        if not expanded:
            if node in active:
                raise CheckError(f"combinational loop through {describe(node)}")
            active.add(node)
            stack.append((node, True))
            stack.extend((child, False) for child in children if child not in memo)
            continue
        active.discard(node)
        for child in children:
            own |= memo[child]
        memo[node] = frozenset(own)
    return memo[start]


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


def fed_by_register(netlist, item):
    """True when a flop input is the output of one register, with nothing between."""
    name, port, _ = netlist.driver.get(item["bit"], ("$port", "", 0))
    return name != "$port" and netlist.cells[name]["type"] == "TRELLIS_FF" and port == "Q"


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
            if expected not in sources or not fed_by_register(netlist, item):
                through = netlist.cells.get(item["driver"], {}).get("type", "nothing")
                bad.append((item, f"pointer synchronizer fed by {', '.join(sources)} through {through}, "
                                  f"not by the register {expected}"))
                continue
            item["source_label"] = expected
            pointers[(pointer.group(1), pointer.group(2))].append(item)
            continue

        if first_stage and item["port"] == "DI":
            item["sink_label"] = chain.group(0)
            if item["kind"] != "pin" and not fed_by_register(netlist, item):
                through = netlist.cells.get(item["driver"], {}).get("type", "nothing")
                bad.append((item, f"first flop fed through {through}, not by one register"))
                continue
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


# ELABORATED DESIGN
# The design as yosys leaves it after proc and flatten, before FSM
# recoding, optimization and technology mapping, so a decode in front of a
# synchronizer is still a cell of its own. A bitwise cell is traced bit by
# bit and any other cell as a whole.

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
             "$dffsr", "$dffsre"}
BITWISE = {"$buf": ("A",), "$pos": ("A",), "$not": ("A",), "$and": ("A", "B"), "$or": ("A", "B"),
           "$xor": ("A", "B"), "$xnor": ("A", "B"), "$bweqx": ("A", "B"), "$bwmux": ("A", "B", "S")}
WHOLE = {"$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor",
         "$reduce_xnor", "$reduce_bool", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
         "$add", "$sub", "$neg", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
         "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux", "$lut", "$sop"}
SELECTORS = {"$mux", "$pmux", "$tribuf"}
MEMORY = {"$memrd_v2", "$memwr_v2"}
WITHOUT_OUTPUTS = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume",
                   "$cover", "$specify2", "$specify3", "$specrule"}
SOURCES = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF"}
INPUT_DDR = {"IDDRX1F", "IDDRX2F"}
OUTPUT_DDR = {"ODDRX1F", "ODDRX2F"}
PRIMITIVES = SOURCES | INPUT_DDR | OUTPUT_DDR | {"DELAYF", "DELAYG"}

# A reset synchronizer may take several resets at once, joined by OR. Its
# input then rises only when one of them rises, and a short drop while one
# falls as another rises is absorbed by the chain.
RESET_GATES = {"$or", "$logic_or", "$reduce_or", "$reduce_bool", "$not", "$logic_not", "$buf", "$pos"}


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, int):
        return value
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise CheckError(f"cannot parse parameter {name} = {value!r} of a {cell['type']} cell")


class Elaborated:
    def __init__(self, path):
        design = load_json(path, "netlist")
        try:
            self.read(design, path)
        except (KeyError, IndexError, TypeError, AttributeError, ValueError) as error:
            raise CheckError(f"cannot parse netlist {path}: {type(error).__name__} {error}")
        self.memo = {}

    def read(self, design, path):
        top = top_module(design, path)
        for name, module in design["modules"].items():
            if module is not top and not flag(module, "blackbox"):
                raise CheckError(f"{path}: module {name} is not flattened into the top")
        self.cells = top["cells"]

        self.nets = {}
        self.names = defaultdict(list)
        for name, net in top["netnames"].items():
            self.nets[name] = net["bits"]
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names[bit].append((bool(net.get("hide_name", 0)), len(label), label))

        self.driver = {}
        self.writes = defaultdict(set)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not (kind in REGISTERS or kind in BITWISE or kind in WHOLE or kind in SELECTORS
                    or kind in MEMORY or kind in WITHOUT_OUTPUTS or kind in PRIMITIVES):
                raise CheckError(f"{name}: cell type {kind} not known, so its inputs cannot be traced")
            if kind == "$memwr_v2":
                if not parameter(cell, "CLK_ENABLE"):
                    raise CheckError(f"{name}: memory write without a clock")
                self.writes[cell["parameters"]["MEMID"].lstrip("\\")].add(
                    (cell["connections"]["CLK"][0], parameter(cell, "CLK_POLARITY")))
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit not in CONSTANTS:
                        self.driver[bit] = (name, port, index)
        for name, port in top["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("$port", name, index)

    def labels(self, bit):
        """Names of a net, the name of its register first and then the shortest."""
        # yosys-slang names a register cell after the variable it drives
        if bit in CONSTANTS:
            return [f"constant {bit}"]
        found = [label for _, _, label in sorted(self.names.get(bit, []))] or [f"${bit}"]
        driver = self.driver.get(bit)
        if driver and driver[0].startswith("$driver$"):
            own = driver[0][len("$driver$"):]
            bits = self.nets.get(own, [])
            if bit in bits:
                own = own if len(bits) == 1 else f"{own}[{bits.index(bit)}]"
                return [own] + [label for label in found if label != own]
        return found

    def label(self, bit):
        return self.labels(bit)[0]

    def instances(self, source, net):
        """Instances of a module, by the file of its registers and the name of one of them."""
        found = set()
        for cell in self.cells.values():
            if cell["type"] in REGISTERS and \
                    re.search(rf"(^|[/|]){re.escape(source)}:", cell["attributes"].get("src", "")):
                for bit in cell["connections"]["Q"]:
                    for label in self.labels(bit):
                        match = re.match(rf"^(.*)\.{net}(\[\d+\])?$", label)
                        if match:
                            found.add(match.group(1))
        return sorted(found)

    def unbuffered(self, bit):
        """The net behind any buffers that drive a net."""
        found = self.driver.get(bit)
        while found and found[0] != "$port" and self.cells[found[0]]["type"] in ("$buf", "$pos"):
            bit = self.cells[found[0]]["connections"]["A"][found[2]]
            found = self.driver.get(bit)
        return bit

    def register_of(self, bit):
        """The register cell and bit index whose output is the net, or None."""
        found = self.driver.get(self.unbuffered(bit))
        if found and found[0] != "$port" and self.cells[found[0]]["type"] in REGISTERS and found[1] == "Q":
            return found[0], found[2]
        return None

    def clock_of(self, name):
        cell = self.cells[name]
        return cell["connections"]["CLK"][0], parameter(cell, "CLK_POLARITY", 1)

    def net_name(self, bit):
        return self.label(bit)

    def pin(self, cell, port):
        return self.cells[cell]["connections"][port][0]

    @functools.lru_cache(maxsize=None)
    def root(self, bit):
        """Where a clock comes from: a pin, a PLL, or fabric logic."""
        return clock_root(self, bit)

    # FAN-IN
    def fan_in(self, node):
        """Launches of a node itself, and the nodes that it depends on.

        A launch is (reg, clock, edge), (ram, write clock, edge, memory),
        (pin, port) or (pll, cell output)."""
        form, key = node
        if form == "cell":
            cell = self.cells[key]
            return set(), [("bit", bit) for port, bits in cell["connections"].items()
                           if cell["port_directions"][port] == "input" for bit in bits]
        if key in CONSTANTS or key not in self.driver:
            return set(), []
        name, port, index = self.driver[key]
        if name == "$port":
            return {("pin", port)}, []
        cell = self.cells[name]
        kind = cell["type"]
        conn = cell["connections"]
        if kind in REGISTERS:
            return {("reg",) + self.clock_of(name)}, []
        if kind in INPUT_DDR:
            return {("reg", conn["SCLK"][0], 1)}, []
        if kind in SOURCES:
            return {("pll", f"{name}.{port}")}, []
        if kind == "$memrd_v2":
            if parameter(cell, "CLK_ENABLE"):
                return {("reg", conn["CLK"][0], parameter(cell, "CLK_POLARITY"))}, []
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            return ({("ram", clock, edge, memory) for clock, edge in self.writes[memory]},
                    [("bit", bit) for bit in conn["ADDR"] + conn["EN"]])
        if kind in COMBINATIONAL:
            return set(), [("bit", bit) for source in COMBINATIONAL[kind][port] for bit in conn.get(source, [])]
        if kind in WHOLE:
            return set(), [("cell", name)]
        if kind in BITWISE:
            bits = []
            for source in BITWISE[kind]:
                inputs = conn[source]
                if index < len(inputs):
                    bits.append(inputs[index])
                elif inputs and parameter(cell, source + "_SIGNED", 0):
                    bits.append(inputs[-1])
            return set(), [("bit", bit) for bit in bits]
        if kind == "$mux":
            return set(), [("bit", bit) for bit in (conn["A"][index], conn["B"][index], conn["S"][0])]
        if kind == "$pmux":
            width = len(conn["A"])
            return set(), [("bit", bit) for bit in [conn["A"][index]] + conn["B"][index::width] + conn["S"]]
        if kind == "$tribuf":
            return set(), [("bit", bit) for bit in (conn["A"][index], conn["EN"][0])]
        raise CheckError(f"{name}: output {port} of {kind} cannot be traced")

    def launches(self, bit):
        return gather(("bit", bit), self.fan_in, self.memo,
                      lambda node: self.label(node[1]) if node[0] == "bit" else node[1])

    def behind(self, bit):
        """Every node behind a net, with the launches of each."""
        seen, stack = set(), [("bit", bit)]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            own, children = self.fan_in(node)
            yield node, own
            stack.extend(children)

    def launchers(self, bit, launch=None):
        """Names of the registers, memories, pins or PLL outputs behind a net, of one launch or all."""
        found = []
        for node, own in self.behind(bit):
            for each in own:
                if launch is None or each == launch:
                    found.append([each[3]] if each[0] == "ram" else self.labels(node[1]))
        return sorted(found)

    def gates(self, bit):
        """Cells between a net and the registers, pins and PLL outputs behind it."""
        found = set()
        for node, own in self.behind(bit):
            if node[0] == "bit" and node[1] in self.driver and self.driver[node[1]][0] != "$port":
                name = self.driver[node[1]][0]
                cell = self.cells[name]
                leaf = cell["type"] in REGISTERS | SOURCES | INPUT_DDR or \
                    (cell["type"] == "$memrd_v2" and parameter(cell, "CLK_ENABLE"))
                if not leaf:
                    found.add((cell["type"], name))
        return found

    # CLOCKED INPUTS
    def clocked_inputs(self):
        """(cell, port, bits, clock, asynchronous) for every clocked input."""
        for name, cell in self.cells.items():
            kind = cell["type"]
            conn = cell["connections"]
            if kind in REGISTERS:
                clock = conn["CLK"][0]
                sampled, asynchronous = ("D", "EN", "SRST"), ("ARST", "ALOAD", "AD", "SET", "CLR")
            elif kind in MEMORY and parameter(cell, "CLK_ENABLE"):
                clock = conn["CLK"][0]
                sampled, asynchronous = ("ADDR", "DATA", "EN", "SRST"), ("ARST",)
            elif kind in OUTPUT_DDR or kind in INPUT_DDR:
                clock = conn["SCLK"][0]
                sampled, asynchronous = ("D0", "D1", "D2", "D3", "ALIGNWD"), ("RST",)
            elif kind == "CLKDIVF":
                clock = conn["CLKI"][0]
                sampled, asynchronous = ("ALIGNWD",), ("RST",)
            else:
                continue
            for port in sampled + asynchronous:
                if port in conn:
                    yield name, port, conn[port], clock, port in asynchronous


def named(found):
    return ", ".join(labels[0] for labels in found) or "nothing"


def chain_inputs(design, fifos, errors):
    """The input of the first flop of every synchronizer chain."""
    rows, data_syncs, reset_syncs = [], {}, {}
    instances = design.instances("sync_bit.sv", "chain") + design.instances("reset_sync.sv", "chain")
    chains = [(instance, instance + ".chain") for instance in instances]
    chains += [(f"{fifo}.{side}_rst_chain",) * 2 for fifo in fifos for side in ("wr", "rd")]
    for instance, net in chains:
        if net not in design.nets:
            raise CheckError(f"{instance}: no register {net}")
        first = design.nets[net][0]
        register = design.register_of(first)
        if register is None:
            raise CheckError(f"{instance}: {design.label(first)} is not a register")
        name, index = register
        conn = design.cells[name]["connections"]
        clock = design.label(conn["CLK"][0])
        d = design.unbuffered(conn["D"][index])

        # a chain that loads a constant is crossed by its asynchronous input
        if d in CONSTANTS:
            reset_syncs[name] = instance
            inputs = [bit for port in ("ARST", "ALOAD") for bit in conn.get(port, []) if bit not in CONSTANTS]
            if not inputs:
                errors.append(f"{instance}: neither its data nor its asynchronous input is driven")
            for bit in inputs:
                wrong = sorted({kind for kind, _ in design.gates(bit) if kind not in RESET_GATES})
                if wrong:
                    errors.append(f"{instance}: asynchronous input {design.label(bit)} passes through "
                                  f"{', '.join(wrong)} from {named(design.launchers(bit))}, "
                                  f"not only resets, pins and PLL lock joined by OR")
                rows.append(("reset", instance, named(design.launchers(bit)), clock))
            continue

        data_syncs[first] = instance
        source = design.driver.get(d)
        register = design.register_of(d)
        if source and source[0] == "$port":
            rows.append(("pin", instance, source[1], clock))
        elif register is None:
            through = design.cells[source[0]]["type"] if source else "nothing"
            errors.append(f"{instance}: first flop fed through {through} from "
                          f"{named(design.launchers(d))}, not by one register")
        elif design.clock_of(register[0])[0] == conn["CLK"][0]:
            errors.append(f"{instance}: first flop fed by {design.label(d)}, a register of its own clock {clock}")
        else:
            rows.append(("data", instance, design.label(d),
                         f"{design.label(design.clock_of(register[0])[0])} to {clock}"))
    return rows, data_syncs, reset_syncs


def pointer_inputs(design, fifos, errors):
    """The input of every Gray pointer synchronizer flop, which must be the pointer register."""
    pointer_bits = set()
    for fifo in fifos:
        for side in ("wr", "rd"):
            meta, gray = design.nets.get(f"{fifo}.{side}_gray_meta"), design.nets.get(f"{fifo}.{side}_gray")
            if not meta or not gray or len(meta) != len(gray):
                raise CheckError(f"{fifo}: no {side}_gray and {side}_gray_meta registers of one width")
            for position, bit in enumerate(meta):
                register = design.register_of(bit)
                if register is None:
                    raise CheckError(f"{fifo}.{side}_gray_meta[{position}] is not a register")
                pointer_bits.add(bit)
                where = f"{fifo}.{side}_gray_meta[{position}]"
                expected = f"the register {fifo}.{side}_gray[{position}]"
                d = design.unbuffered(design.cells[register[0]]["connections"]["D"][register[1]])
                source = design.register_of(d)
                if source is None:
                    through = design.cells[design.driver[d][0]]["type"] if d in design.driver else "nothing"
                    errors.append(f"{where}: fed through {through} from {named(design.launchers(d))}, "
                                  f"not by {expected}")
                elif d != design.unbuffered(gray[position]):
                    errors.append(f"{where}: fed by {design.label(d)}, not by {expected}")
                elif design.clock_of(source[0])[0] == design.clock_of(register[0])[0]:
                    errors.append(f"{where}: on the clock of its own pointer")
    return pointer_bits


def check_elaborated(path, show_all):
    """Every crossing of the elaborated design, and the input of every synchronizer."""
    design = Elaborated(path)
    errors = []
    fifos = design.instances("cdc_fifo.sv", "wr_gray_meta")
    rows, data_syncs, reset_syncs = chain_inputs(design, fifos, errors)
    pointer_bits = pointer_inputs(design, fifos, errors)

    # EVERY OTHER CROSSING
    storage, related, excepted = defaultdict(int), defaultdict(int), defaultdict(int)
    pins = 0
    for name, port, bits, clock, asynchronous in design.clocked_inputs():
        conn = design.cells[name]["connections"]
        for position, bit in enumerate(bits):
            sink = conn["Q"][position] if port in ("D", "AD") else conn.get("Q", [None])[0]
            where = f"{design.label(sink) if sink else name} ({port})"
            for launch in design.launches(bit):
                kind = launch[0]
                if kind in ("reg", "ram") and launch[1] == clock:
                    continue
                if (asynchronous and name in reset_syncs) or \
                        (port == "D" and (sink in data_syncs or sink in pointer_bits)):
                    continue
                owner = launch[3][:-len(".mem")] if kind == "ram" and launch[3].endswith(".mem") else None
                if owner in fifos and any(label.startswith(owner + ".") for label in design.labels(sink)):
                    storage[owner] += 1
                    continue

                sources = design.launchers(bit, launch)
                reason = next((why for pattern, why in EXCEPTIONS
                               if any(first_match(pattern, labels) for labels in sources)), None)
                if reason:
                    excepted[reason] += 1
                    continue
                if kind == "pin" and not asynchronous:
                    pins += 1
                    continue
                if kind in ("pin", "pll"):
                    errors.append(f"{where}: {launch[1]} taken without a synchronizer")
                    continue
                from_clock, to_clock = design.label(launch[1]), design.label(clock)
                if kind == "reg" and design.root(launch[1]) == design.root(clock) \
                        and design.root(clock)[0] in ("pin", "pll"):
                    driver = design.driver.get(design.unbuffered(bit), ("$port",))[0]
                    if driver == "$port" or design.cells[driver]["type"] not in REGISTERS | INPUT_DDR:
                        errors.append(f"{where}: from {named(sources)} through logic, {from_clock} to "
                                      f"{to_clock}, clocks of one source")
                    related[(from_clock, to_clock)] += 1
                elif asynchronous:
                    errors.append(f"{where}: from {named(sources)}, {from_clock} to {to_clock}, "
                                  f"asynchronous input without a reset synchronizer")
                elif kind == "ram":
                    errors.append(f"{where}: RAM {launch[3]} written in {from_clock} and read in {to_clock} "
                                  f"outside a cdc_fifo")
                else:
                    errors.append(f"{where}: from {named(sources)}, {from_clock} to {to_clock}, no synchronizer")
    for fifo in fifos:
        if not storage.get(fifo):
            errors.append(f"{fifo}: no read of its storage in the other clock found")

    # LISTING
    counts = defaultdict(int)
    for kind, _, _, _ in rows:
        counts[kind] += 1
    print("SYNCHRONIZERS OF THE ELABORATED DESIGN, BY WHAT FEEDS THE FIRST FLOP")
    print(f"  one register of another clock: {counts['data']}")
    print(f"  an input pin: {counts['pin']}")
    print(f"  resets joined by OR (reset synchronizers and FIFO reset chains): {counts['reset']}")
    print(f"  cdc_fifo Gray pointers: {len(pointer_bits)} bits of {len(fifos)} FIFOs, "
          f"storage read in the other clock in {len(storage)}")
    if show_all:
        for kind, instance, source, clocks in sorted(rows):
            print(f"    {kind:5s} {instance:64s} {source}  {clocks}")
    print("TRANSFERS BETWEEN CLOCKS OF ONE SOURCE")
    for (source, sink), count in sorted(related.items()):
        print(f"  {source} -> {sink}: {count} inputs")
    print(f"INPUT PINS INTO REGISTERS WITHOUT A SYNCHRONIZER (interface timing): {pins}")
    for reason, count in sorted(excepted.items()):
        print(f"EXCEPTED, {count} inputs: {reason}")
    return conclude(errors, f"{len(rows)} synchronizers and {len(pointer_bits)} pointer bits, each fed by "
                            f"one register of another clock, a pin or resets joined by OR")


def conclude(errors, passed):
    print()
    if errors:
        for error in errors:
            print(f"check_crossings: {error}")
        print(f"check_crossings: FAILED, {len(errors)} fault(s)")
        return 1
    print(f"check_crossings: {passed}")
    return 0


# CHECK

def main():
    parser = argparse.ArgumentParser(description="List and bound every clock crossing of a routed design, "
                                     "or check every synchronizer input of the elaborated design.")
    parser.add_argument("netlist", help="netlist JSON that nextpnr placed and routed, or the elaborated design")
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--elaborated", action="store_true",
                        help="the netlist is the design after yosys proc and flatten, and no report is read")
    parser.add_argument("--all", action="store_true", help="also list every single-bit synchronizer")
    args = parser.parse_args()
    if args.elaborated == (args.report is not None):
        parser.error("give a report for a routed netlist, and none with --elaborated")

    try:
        if args.elaborated:
            return check_elaborated(args.netlist, args.all)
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

    return conclude(errors, f"{len(rows)} multi-bit crossings within bounds, "
                            f"{sum(len(v) for v in worst.values())} single-bit synchronizers read")


if __name__ == "__main__":
    sys.exit(main())
