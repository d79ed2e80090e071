#!/usr/bin/env python3
import json
import sys

# Copy a netlist and add nextpnr settings to its top module. nextpnr reads
# a module's settings along with the netlist, and this is the only way to
# set router2's tuning values, which have no command-line option.
if len(sys.argv) < 4:
    sys.exit("usage: route_settings.py IN_JSON OUT_JSON NAME=VALUE...")

with open(sys.argv[1]) as handle:
    design = json.load(handle)
tops = [module for module in design["modules"].values()
        if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1"]
if len(tops) != 1:
    sys.exit("route_settings: %d top modules in %s" % (len(tops), sys.argv[1]))

settings = tops[0].setdefault("settings", {})
for item in sys.argv[3:]:
    name, _, value = item.partition("=")
    if not name or not value:
        sys.exit("route_settings: bad setting '%s'" % item)
    settings[name] = value

with open(sys.argv[2], "w") as handle:
    json.dump(design, handle)
