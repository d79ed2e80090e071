#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

CELLS = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Skew of one global clock between any two of its loads, and between two
# outputs of one PLL. nextpnr gives every global clock load the same delay,
# so this figure is assumed, not read.
SKEW_ASSUMED = 0.30

# Clocks of one PLL, by the time from the launching edge to the capturing
# edge (ns). The DQ output registers take the falling edge of the shifted
# clock, although nextpnr reports them on its rising edge.
RELATED = {
    ("$glbnet$sdram_clk", "$glbnet$sdram_clk_shift"): (7.5, 3.75 + 2.1875),
    ("$glbnet$sdram_clk_shift", "$glbnet$sdram_clk"): (7.5, 7.5 - 2.1875),
}

# DELAYF takes LOADN and MOVE without a clock of its own, and the Trellis
# data has no hold figure for them, so none is assumed. Pad inputs belong
# to the interface budgets and are left out here.
NO_HOLD_DATA = {("IOL", "LOADN"), ("IOL", "MOVE")}

EVENT = re.compile(r"^(posedge|negedge) (\S.*)$")


class CheckError(Exception):
    pass


def hold_figures(path):
    """Largest hold time of each (cell class, pin) in the speed grade's cell data, ns."""
    try:
        cells = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read cell timing {path}: {error}")
    classes = {
        "FF": ["SLOGICB"],
        "DPRAM": ["SDPRAME"],
        "EBR": [name for name in cells if name.startswith("DP16KD")],
        "IOL": [name for name in cells if name.startswith("IOLOGIC")],
    }
    figures = {}
    for kind, names in classes.items():
        for name in names:
            if name not in cells:
                raise CheckError(f"{path}: no cell {name}")
            for arc in cells[name]:
                if arc.get("type") != "SetupHold" or not isinstance(arc.get("pin"), str):
                    continue
                pin = re.sub(r"\d+$", "", arc["pin"])
                value = max(arc["hold"]) / 1000.0
                figures[(kind, pin)] = max(value, figures.get((kind, pin), 0.0))
    return figures


def cell_class(cell):
    if cell.endswith("$IOL"):
        return "IOL"
    if "$DPRAM" in cell:
        return "DPRAM"
    if "TRELLIS_FF" in cell:
        return "FF"
    if re.search(r"\.\d+\.\d+$", cell):
        return "EBR"
    return None


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read report {path}: {error}")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path}: no 'detailed_net_timings' section (run nextpnr with --detailed-timing-report)")
    arrivals = []
    for number, net in enumerate(report["detailed_net_timings"]):
        try:
            for sink in net["endpoints"]:
                low, high = (float(value) for value in sink["delay"])
                arrivals.append((net["event"], sink["event"], sink["cell"], sink["port"], low, high, net["net"]))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: cannot parse net timing entry {number}: {error}")
    return arrivals


def clock_of(event):
    match = EVENT.match(event)
    return match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser(description="Hold margins of a routed design from nextpnr's report.")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("canary", help="nextpnr log of tests/cases/hold/hold_skew_launch.v")
    parser.add_argument("--cells", default=CELLS, help="Trellis cell timing of the speed grade")
    parser.add_argument("--skew", type=float, default=SKEW_ASSUMED, help="clock skew allowed for, ns")
    args = parser.parse_args()

    errors = []
    try:
        figures = hold_figures(args.cells)
        arrivals = read_report(args.report)
        log = open(args.log).read()
        canary = open(args.canary).read()
    except (CheckError, OSError) as error:
        print(f"check_hold: {error}")
        return 1

    # NEXTPNR'S OWN CHECK
    # It prints nothing when it finds no violation, so the canary, which it
    # always flags, shows that this build runs the check at all.
    canary_flagged = re.search(r"^Info: \d+ Hold/min time violations", canary, re.M) is not None
    if not canary_flagged:
        errors.append(f"{args.canary}: no hold violation reported for the canary, so nextpnr's check is not shown to run")
    if "Critical path report for clock" not in log:
        errors.append(f"{args.log}: no critical path report, so the timing report did not run")
    found = re.findall(r"Hold/min time violation for (?:clock|path) '([^']+)'(?: -> '([^']+)')?", log)
    for launch, capture in found:
        errors.append(f"{args.log}: nextpnr reports a hold violation from {launch} to {capture or launch}")
    print(f"nextpnr hold check: {len(found)} violation(s) reported, canary {'flagged' if canary_flagged else 'NOT flagged'}")

    # MARGINS ON ONE CLOCK AND BETWEEN CLOCKS OF ONE PLL
    worst = {}
    counts = defaultdict(int)
    for launch_event, capture_event, cell, port, low, high, net in arrivals:
        launch, capture = clock_of(launch_event), clock_of(capture_event)
        if launch is None or capture is None or net.endswith("$TRELLIS_IO_IN"):
            continue
        if launch == capture:
            shift, window = 0.0, None
        elif (launch, capture) in RELATED:
            period, window = RELATED[(launch, capture)]
            shift = period - window
        else:
            continue
        kind = cell_class(cell)
        pin = re.sub(r"\d+$", "", port)
        if kind is None:
            errors.append(f"{cell}.{port}: cell of unknown class on {capture}")
            continue
        if (kind, pin) in NO_HOLD_DATA:
            continue
        if (kind, pin) not in figures:
            errors.append(f"{cell}.{port}: no hold figure for {kind} pin {pin}")
            continue
        margin = low + shift - figures[(kind, pin)] - args.skew
        key = (launch, capture)
        counts[key] += 1
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, low, figures[(kind, pin)], f"{net} -> {cell}.{port}")
        if window is not None and high >= window:
            errors.append(f"{cell}.{port}: {high:.3f} ns from {launch} not below the {window:.3f} ns to {capture}")

    print(f"hold margin = least arrival + edge offset - hold time - skew {args.skew:.2f} ns")
    print(f"{'launch':42s} {'capture':42s} {'inputs':>6s} {'least':>6s} {'hold':>6s} {'margin':>7s}  worst input")
    for (launch, capture), (margin, low, hold, where) in sorted(worst.items()):
        print(f"{launch:42s} {capture:42s} {counts[(launch, capture)]:6d} {low:6.3f} {hold:6.3f} {margin:7.3f}  {where[:90]}")
        if margin <= 0:
            errors.append(f"{launch} -> {capture}: hold margin {margin:.3f} ns at {where}")
    for pair in RELATED:
        if pair not in worst:
            print(f"{pair[0]} -> {pair[1]}: no transfer in this design")

    if errors:
        for error in errors:
            print(f"check_hold: {error}")
        print(f"check_hold: FAILED, {len(errors)} fault(s)")
        return 1
    print(f"check_hold: {sum(counts.values())} inputs with positive hold margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
