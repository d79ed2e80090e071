#!/usr/bin/env python3
import json
import re
import sys

# Targets of the specification, MHz, by the net name nextpnr reports.
TARGETS = {
    "core_clk": 90.0,
    "tx_clk": 125.0,
    "tx_clk90": 125.0,
    "sdram_clk": 133.33,
    "sdram_clk_shift": 133.33,
    "rgmii_rxc": 125.0,
    "g_side[0].u_side.clk": 150.0,       # link_l
    "g_side[1].u_side.clk": 150.0,       # link_r
    "ref_clk": 25.0,
}


def target_for(clock):
    for name, value in TARGETS.items():
        if name in clock:
            return value
    return None


def unit_of(cell):
    """Instance path down to the unit, for grouping paths."""
    parts = cell.split(".")
    if parts[0].startswith("g_port[") and len(parts) > 1:
        return ".".join(parts[:2])
    if parts[0] == "u_host_link" and len(parts) > 1 and parts[1].startswith("g_side["):
        return ".".join(parts[:2])
    if cell.startswith("$"):
        return "(packer cell)"
    return parts[0]


def print_paths(paths):
    # Worst path per pair of clocks, split into logic and routing
    print(f"{'from clock -> to clock':58s} {'total':>6s} {'logic':>6s} {'route':>6s} {'lvls':>4s} "
          f"{'worst net':>9s}  from unit -> to unit")
    for path in paths:
        segments = path["path"]
        if not segments:
            raise KeyError("empty path")
        logic = sum(seg["delay"] for seg in segments if seg["type"] != "routing")
        routing = sum(seg["delay"] for seg in segments if seg["type"] == "routing")
        levels = sum(1 for seg in segments if seg["type"] == "logic")
        worst_net = max([seg["delay"] for seg in segments if seg["type"] == "routing"] or [0.0])
        clocks = f"{path['from']} -> {path['to']}".replace("$glbnet$", "").replace("posedge ", "")
        source = unit_of(segments[0]["from"]["cell"])
        sink = unit_of(segments[-1]["to"]["cell"])
        print(f"{clocks[:58]:58s} {logic + routing:6.2f} {logic:6.2f} {routing:6.2f} {levels:4d} "
              f"{worst_net:9.2f}  {source} -> {sink}")


def main(log_path, report_path, hold_path):
    try:
        log = open(log_path).read()
    except OSError as error:
        print(f"timing_report: cannot read {log_path}: {error}")
        return 1

    # the last block of frequency lines is the routed one
    lines = re.findall(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log)
    if not lines:
        print("timing_report: no clock frequency lines in the log")
        return 1
    final = {}
    for clock, achieved, verdict, constraint in lines:
        final[clock] = (float(achieved), float(constraint), verdict)

    failures = 0
    print(f"{'clock':40s} {'fmax':>8s} {'target':>8s} {'spec':>8s}  result")
    for clock, (achieved, constraint, verdict) in sorted(final.items()):
        spec = target_for(clock)
        spec_text = f"{spec:8.2f}" if spec else "    none"
        ok = verdict == "PASS" and (spec is None or achieved >= spec)
        if spec is None:
            ok = False
        failures += not ok
        print(f"{clock:40s} {achieved:8.2f} {constraint:8.2f} {spec_text}  {'met' if ok else 'MISSED'}")

    # nextpnr's own hold check prints only violations, and it misses a late
    # capture clock, so hold counts as shown only by scripts/check_hold.py.
    try:
        hold = open(hold_path).read()
    except OSError:
        hold = ""
    if re.search(r"Hold/min time violation", log):
        print("hold: violations reported by nextpnr")
        failures += 1
    elif not re.search(r"^check_hold: \d+ inputs with positive hold margin$", hold, re.M):
        print("hold: not shown by scripts/check_hold.py")
        failures += 1
    else:
        print("hold: " + hold.strip().splitlines()[-1])

    util = re.search(r"Device utilisation:(.*?)\n\n", log, re.S)
    if util:
        print(util.group(1).rstrip())
    else:
        print("timing_report: no utilisation section")
        failures += 1

    try:
        report = json.load(open(report_path))
        paths = report["critical_paths"]
        print(f"report: {len(paths)} critical paths")
        print_paths(paths)
    except (OSError, ValueError, KeyError) as error:
        print(f"timing_report: cannot read the critical paths of {report_path}: {error}")
        failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: timing_report.py NEXTPNR_LOG REPORT_JSON HOLD_REPORT")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3]))
