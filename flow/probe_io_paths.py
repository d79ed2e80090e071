#!/usr/bin/env python3
import json
import re
import sys

CELLS = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

INPUTS = ("spi_sck", "spi_cs_n", "spi_mosi", "mdio")
OUTPUTS = (("spi_miso", "I"), ("mdc", "I"), ("mdio", "I"), ("mdio", "T"))
BUFFER = {"I": "PADDO", "T": "PADDT"}
AGREE = 0.002                                # ns between the report and the SDF sum


def fail(message):
    print("probe paths: " + message)
    sys.exit(1)


def window(text):
    least, _, most = text.split(":")
    return float(least) / 1000, float(most) / 1000


def read_sdf(path):
    """Cells as instance -> (type, arcs, checks) and wires as (from, to) -> delay, in ns."""
    text = open(path).read().replace("\\", "")
    cells = {}
    for block in re.split(r"\(CELL\s", text)[1:]:
        kind = re.search(r'\(CELLTYPE "([^"]+)"\)', block)
        name = re.search(r"\(INSTANCE ([^)]+)\)", block)
        if not kind or not name:
            continue
        arcs = {(source, target): window(delay)
                for source, target, delay in re.findall(r"\(IOPATH (\S+) (\S+) \(([-\d.:]+)\)", block)}
        checks = {pin: (window(setup)[1], window(hold)[1])
                  for pin, setup, hold in re.findall(
                      r"\(SETUPHOLD \(posedge (\S+)\) \(posedge CLK\) \(([-\d.:]+)\) \(([-\d.:]+)\)\)", block)}
        cells[name.group(1)] = (kind.group(1), arcs, checks)
    wires = {(source, target): window(delay)
             for source, target, delay in re.findall(r"\(INTERCONNECT (\S+) (\S+) \(([-\d.:]+)\)", text)}
    return cells, wires


# nextpnr gives the pad cell no delay, so the LVCMOS33 buffers come from
# the Trellis timing data.
def buffer_delay(pin):
    for entry in json.load(open(CELLS))["PIO:IOTYPE=LVCMOS33"]:
        if entry.get("type") == "IOPath" and entry["from_pin"] == pin:
            return entry["rising"][0] / 1000, entry["rising"][2] / 1000
    fail("no LVCMOS33 %s arc in the Trellis data" % pin)


def add(a, b):
    return a[0] + b[0], a[1] + b[1]


def main():
    if len(sys.argv) != 3:
        fail("usage: probe_io_paths.py REPORT_JSON ROUTED_SDF")

    # The report's arrival at a pin counts from the clock edge at the
    # register, or from the pad cell for an input, and takes the slow route
    # delay even for its least figure. The least is therefore summed from
    # the fast figures of the SDF of the same run, whose slow sum must equal
    # the report's arrival.
    report = json.load(open(sys.argv[1]))
    if "detailed_net_timings" not in report:
        fail("the report has no detailed net timings")
    arrival = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            arrival[(end["cell"], end["port"])] = end["delay"][1]
    cells, wires = read_sdf(sys.argv[2])
    forward, backward = {}, {}
    for (source, target), delay in wires.items():
        forward.setdefault(source, []).append((target, delay))
        backward.setdefault(target, []).append((source, delay))

    def checked(cell, port, sdf_most):
        reported = arrival.get((cell, port))
        if reported is None:
            fail("no arrival at %s.%s in the report" % (cell, port))
        if abs(reported - sdf_most) > AGREE:
            fail("%s.%s arrives at %.3f ns in the report and %.3f ns in the SDF" % (cell, port, reported, sdf_most))
        return reported

    # PAD TO REGISTER
    # Each input is followed through LUTs to the flip-flops it reaches.
    pad_in = buffer_delay("PAD")
    print("%-9s %-4s %-48s %17s %17s %12s" % ("pin", "way", "register", "route", "pad to D", "setup, hold"))
    for pin in INPUTS:
        found = False
        stack = [(pin + "$tr_io/O", (0.0, 0.0), (0.0, 0.0))]
        while stack:
            source, delay, route = stack.pop()
            for target, wire in forward.get(source, []):
                cell, port = target.rsplit("/", 1)
                kind, arcs, checks = cells.get(cell, (None, {}, {}))
                here, wired = add(delay, wire), add(route, wire)
                if kind == "TRELLIS_FF":
                    most = checked(cell, port, here[1])
                    setup, hold = checks.get(port, (0.0, 0.0))
                    print("%-9s %-4s %-48s %7.3f - %7.3f %7.3f - %7.3f %5.3f %5.3f"
                          % (pin, "in", "%s.%s" % (cell, port), wired[0], wired[1],
                             here[0] + pad_in[0], most + pad_in[1], setup, hold))
                    found = True
                elif kind == "TRELLIS_COMB":
                    for (inner, out), arc in arcs.items():
                        if inner == port:
                            stack.append(("%s/%s" % (cell, out), add(here, arc), wired))
                else:
                    fail("%s reaches %s, which is not a flip-flop or a LUT" % (pin, target))
        if not found:
            fail("no register found behind pin %s" % pin)

    # REGISTER TO PAD
    # Each pad input is followed back through LUTs to the flip-flop that drives it.
    print("%-9s %-4s %-48s %17s %17s" % ("pin", "way", "register", "route", "clock to pad"))
    for pin, pad_port in OUTPUTS:
        pad = buffer_delay(BUFFER[pad_port])
        paths = []
        stack = [(pin + "$tr_io/" + pad_port, (0.0, 0.0), (0.0, 0.0))]
        while stack:
            target, delay, route = stack.pop()
            for source, wire in backward.get(target, []):
                cell, port = source.rsplit("/", 1)
                kind, arcs, _ = cells.get(cell, (None, {}, {}))
                here, wired = add(delay, wire), add(route, wire)
                if kind == "TRELLIS_FF":
                    if ("CLK", "Q") not in arcs:
                        fail("%s has no clock-to-Q arc" % cell)
                    paths.append((cell, wired, add(here, arcs[("CLK", "Q")])))
                elif kind == "TRELLIS_COMB":
                    for (inner, out), arc in arcs.items():
                        if out == port:
                            stack.append(("%s/%s" % (cell, inner), add(here, arc), wired))
                else:
                    fail("%s.%s is driven by %s, which is not a flip-flop or a LUT" % (pin, pad_port, source))
        if not paths:
            fail("no register found in front of %s.%s" % (pin, pad_port))
        slowest = max(total[1] for _, _, total in paths)
        checked(pin + "$tr_io", pad_port, slowest)
        for cell, route, total in paths:
            print("%-9s %-4s %-48s %7.3f - %7.3f %7.3f - %7.3f"
                  % (pin, "out" if pad_port == "I" else "oe", cell, route[0], route[1],
                     total[0] + pad[0], total[1] + pad[1]))


if __name__ == "__main__":
    main()
