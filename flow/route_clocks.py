# CLOCK CONSTRAINTS FOR THE ROUTING RUN
# Run by nextpnr-ecp5 with --pre-route on a placed netlist. nextpnr keeps
# the constraint file's frequencies on the nets it names, but the global
# buffers it inserted while packing drive new nets, and the constraints it
# derived for them are not saved with the placement. This sets each one
# again from the constraint file. A global clock net without a target, or
# a target whose net is missing, stops the run.

import re

# net named in the constraint file, and the factor from its frequency
DERIVED = {
    "$glbnet$tx_clk90": ("tx_clk", 1.0),
    "$glbnet$sdram_clk_shift": ("sdram_clk", 1.0),
    "$glbnet$u_host_link.g_side[0].u_side.clk": ("lnk_l_rx_clk", 0.5),
    "$glbnet$u_host_link.g_side[1].u_side.clk": ("lnk_r_rx_clk", 0.5),
}


def lpf_frequencies(path):
    found = {}
    for kind, name, value in re.findall(r'^FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;',
                                        open(path).read(), re.M):
        found[name] = (kind, float(value))
    return found


def apply(ctx, lpf="constraints/slice.lpf"):
    given = lpf_frequencies(lpf)
    nets = []
    for name, net in ctx.nets:
        nets.append(name)
    targets = {}
    for name, (kind, mhz) in given.items():
        glbnet = "$glbnet$" + name + ("$TRELLIS_IO_IN" if kind == "PORT" else "")
        if glbnet in nets:
            targets[glbnet] = mhz
    for glbnet, (source, factor) in DERIVED.items():
        if source not in given:
            raise RuntimeError("route_clocks: %s is not in %s" % (source, lpf))
        targets[glbnet] = given[source][1] * factor
    missing = [name for name in targets if name not in nets]
    loose = [name for name in nets if name.startswith("$glbnet$") and name not in targets]
    if missing or loose:
        raise RuntimeError("route_clocks: nets missing %s, global nets without a target %s" % (missing, loose))
    for name, mhz in sorted(targets.items()):
        ctx.addClock(name, mhz)
    print("route_clocks: %d global clocks constrained" % len(targets))


if "ctx" in globals():
    apply(ctx)
