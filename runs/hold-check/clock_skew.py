# Routing delay from each global clock to its flop, RAM and DDR cell clock
# pins, run inside nextpnr on a routed design with --run.

from collections import defaultdict

CLOCK_PINS = ("CLK", "SCLK", "ECLK", "CLKA", "CLKB", "WCK")

with open("build/timing-d/clock_skew.txt", "w") as out:
    for name, net in ctx.nets:
        if not name.startswith("$glbnet$") and "eclk" not in name:
            continue
        delays = defaultdict(list)
        for user in net.users:
            if user.port in CLOCK_PINS:
                delays[user.port].append(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)))
        for port, values in sorted(delays.items()):
            out.write("%s %s %d loads, %.3f to %.3f ns\n" % (name, port, len(values), min(values), max(values)))
