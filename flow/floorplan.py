# EBR AND LOGIC FLOORPLAN
# Run by nextpnr-ecp5 with --pre-place. It fixes every DP16KD of the
# design to a site chosen here, and it confines each unit's logic to a
# region next to its RAMs and pins. Left to itself the placer spread one
# unit's RAMs over all four rows and the whole width, and let the units
# mix, so that nets between neighbouring units crossed congested tiles
# (runs/pnr-full-3 and runs/pnr-full-4 record the figures).
#
# The LFE5U-85F has logic tiles at X = 2..124 and Y = 2..93, except the
# multiplier rows (Y = 10, 34, 58) and the four EBR rows (Y = 22, 46, 70,
# 82). Each EBR row has 52 sites, 28 at X = 4..64 and 24 at X = 69..120.
# The die is split at X = 63. The left half serves ports 0 and 1 with the
# left link side and the left SDRAM, the right half ports 2 and 3:
#   Y 2..31   host link side by its pins, the ports' MACs under the PHYs
#   Y 32..67  the two transmit controls of the half, on EBR rows 46, 70
#   Y 68..93  retention by the SDRAM pins, the frame builders, and the
#             register unit in the centre, on EBR row 82
# A RAM that no rule names, a plan that runs out of sites, or a region
# over its fill limit stops the run with an error.

import os
import re

ROWS = (22, 46, 70, 82)
SITE_X = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40,
          42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78,
          80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111,
          114, 116, 118, 120)

LOGIC_X = (2, 124)
LOGIC_Y = (2, 93)
NO_LOGIC_ROWS = (10, 22, 34, 46, 58, 70, 82)
SLOTS_PER_TILE = 8

# Fill limit of a region, in LUT and in flip-flop sites. The design takes
# 80% of the die's LUT sites, so regions at the 80% that would leave the
# router room everywhere would need the whole die, and the row and column
# grid does not divide it that finely. The limit is therefore 90%, and
# every region's figure is printed.
FILL_LIMIT = 0.90

# Each region reaches this many tiles into its neighbours at placement,
# so that the legaliser is not boxed in at a boundary. With hard
# boundaries and regions at 79%, the analytic placer gave up on a cell of
# the retention region after 10,000 tries. Fill is counted on the region
# without the margin.
MARGIN = 2


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def mirror(rects):
    return [(126 - x1, y0, 126 - x0, y1) for x0, y0, x1, y1 in rects]


# REGIONS
# Rectangles (x0, y0, x1, y1), inclusive. A region may hold several.
LEFT = {
    "link": [(2, 2, 38, 31)],
    "ports": [(39, 2, 62, 32)],
    "txc_a": [(2, 32, 38, 32), (2, 33, 62, 49), (2, 50, 31, 50)],
    "txc_b": [(32, 50, 62, 50), (2, 51, 62, 67)],
    "retention": [(2, 68, 19, 93)],
    "builder_a": [(20, 68, 33, 93)],
    "builder_b": [(34, 68, 47, 93)],
}
REGIONS = {"regs": [(48, 68, 78, 93)]}
for key, rects in LEFT.items():
    REGIONS[key + "_l"] = rects
    REGIONS[key + "_r"] = mirror(rects)

# Each port's units and the regions that hold them
PORT_REGIONS = {
    0: {"control": "txc_a_l", "builder": "builder_a_l", "mac": "ports_l", "link": "link_l"},
    1: {"control": "txc_b_l", "builder": "builder_b_l", "mac": "ports_l", "link": "link_l"},
    2: {"control": "txc_a_r", "builder": "builder_b_r", "mac": "ports_r", "link": "link_r"},
    3: {"control": "txc_b_r", "builder": "builder_a_r", "mac": "ports_r", "link": "link_r"},
}

# Each entry: cell-name prefix and its region. The first match counts.
# The stages and reset copies of the top level go with the unit whose
# logic they face.
UNITS = [
    ("u_host_link.g_side[0].", "link_l"),
    ("u_host_link.g_side[1].", "link_r"),
    ("u_retention_l.", "retention_l"),
    ("u_retention_rst_l.", "retention_l"),
    ("u_sdram_rst_l.", "retention_l"),
    ("u_retention_r.", "retention_r"),
    ("u_retention_rst_r.", "retention_r"),
    ("u_sdram_rst_r.", "retention_r"),
    ("u_regs.", "regs"),
]
for port, unit in sorted(PORT_REGIONS.items()):
    where = "g_port[%d]." % port
    UNITS += [
        (where + "u_port_rx.", unit["mac"]),
        (where + "u_port_tx_mac.", unit["mac"]),
        (where + "u_port_rst.", unit["mac"]),
        (where + "u_mac_rst.", unit["mac"]),
        (where + "u_mac_tx_rst.", unit["mac"]),
        (where + "u_fwd_stage.", unit["mac"]),
        (where + "u_tx_stage.", unit["mac"]),
        (where + "u_tx_control.", unit["control"]),
        (where + "u_control_rst.", unit["control"]),
        (where + "u_hev_stage.", unit["control"]),
        (where + "ctl_r", unit["control"]),
        (where + "u_frame_builder.", unit["builder"]),
        (where + "u_builder_rst.", unit["builder"]),
        (where + "tpl_r", unit["builder"]),
        (where + "u_grant_stage.", unit["link"]),
        (where + "u_rrd_send.", "retention_l" if port < 2 else "retention_r"),
        (where + "u_rrd_receive.", unit["builder"]),
    ]


def region_of(name):
    for prefix, region in UNITS:
        if name.startswith(prefix):
            return region
    return None


def logic_tiles(rects):
    tiles = set()
    for x0, y0, x1, y1 in rects:
        for x in range(max(x0, LOGIC_X[0]), min(x1, LOGIC_X[1]) + 1):
            for y in range(max(y0, LOGIC_Y[0]), min(y1, LOGIC_Y[1]) + 1):
                if y not in NO_LOGIC_ROWS:
                    tiles.add((x, y))
    return tiles


def grown(rects):
    return [(max(x0 - MARGIN, LOGIC_X[0]), max(y0 - MARGIN, LOGIC_Y[0]),
             min(x1 + MARGIN, LOGIC_X[1]), min(y1 + MARGIN, LOGIC_Y[1]))
            for x0, y0, x1, y1 in rects]


def check_regions():
    """Regions must not overlap."""
    owner = {}
    for region, rects in REGIONS.items():
        for tile in logic_tiles(rects):
            if tile in owner:
                raise RuntimeError("floorplan: regions %s and %s overlap at X%d/Y%d"
                                   % (owner[tile], region, tile[0], tile[1]))
            owner[tile] = region
    return owner


def fill(use):
    """use: region -> (LUT sites, FF sites) needed. Returns region ->
    (LUT fill, FF fill), and raises when one is over the limit."""
    result = {}
    for region, (luts, flops) in sorted(use.items()):
        sites = len(logic_tiles(REGIONS[region])) * SLOTS_PER_TILE
        result[region] = (luts / sites, flops / sites)
    over = ["%s %.0f%%/%.0f%%" % (r, 100 * a, 100 * b) for r, (a, b) in result.items()
            if max(a, b) > FILL_LIMIT]
    if over:
        raise RuntimeError("floorplan: regions over %.0f%% full: %s"
                           % (100 * FILL_LIMIT, ", ".join(over)))
    return result


# EBR PLAN
# Each entry: cell-name prefix, row, and where on that row its sites are
# taken: "L" from X = 4 upward, "R" from X = 120 down, "CL" and "CR" from
# the centre of the die outward. Entries are laid one after another.
PLAN = [
    # row 22: the host link sides at the ends, then the MACs of their ports
    ("u_host_link.g_side[0].", 22, "L"),
    ("g_port[0].u_port_rx.", 22, "L"),
    ("g_port[0].u_port_tx_mac.", 22, "L"),
    ("g_port[1].u_port_rx.", 22, "L"),
    ("g_port[1].u_port_tx_mac.", 22, "L"),
    ("u_host_link.g_side[1].", 22, "R"),
    ("g_port[3].u_port_rx.", 22, "R"),
    ("g_port[3].u_port_tx_mac.", 22, "R"),
    ("g_port[2].u_port_rx.", 22, "R"),
    ("g_port[2].u_port_tx_mac.", 22, "R"),
    # rows 46 and 70: one transmit control on each side of each row
    ("g_port[0].u_tx_control.", 46, "L"),
    ("g_port[2].u_tx_control.", 46, "R"),
    ("g_port[1].u_tx_control.", 70, "L"),
    ("g_port[3].u_tx_control.", 70, "R"),
    # row 82: retention at the ends, the builders, the register unit in
    # the centre
    ("u_retention_l.", 82, "L"),
    ("g_port[0].u_frame_builder.", 82, "L"),
    ("g_port[1].u_frame_builder.", 82, "L"),
    ("u_retention_r.", 82, "R"),
    ("g_port[3].u_frame_builder.", 82, "R"),
    ("g_port[2].u_frame_builder.", 82, "R"),
    ("u_regs.g_stats[0].", 82, "CL"),
    ("u_regs.g_stats[1].", 82, "CL"),
    ("u_regs.g_stats[2].", 82, "CR"),
    ("u_regs.g_stats[3].", 82, "CR"),
    ("u_regs.", 82, "CL"),
]


CENTRE_L = max(x for x in SITE_X if x < 63)
CENTRE_R = min(x for x in SITE_X if x > 63)


def build_plan(ram_names):
    """Map each RAM cell name to (x, y). Raises on an unplaced RAM or a
    row that runs out of sites."""
    left_over = sorted(ram_names, key=natural)
    taken = {}
    free = {y: list(SITE_X) for y in ROWS}
    for prefix, y, side in PLAN:
        group = [n for n in left_over if n.startswith(prefix)]
        left_over = [n for n in left_over if not n.startswith(prefix)]
        for n in group:
            sites = free[y]
            if side == "L":
                choice = [x for x in sites if x < 63][:1] or sites[:1]
            elif side == "R":
                choice = [x for x in sites if x > 63][-1:] or sites[-1:]
            elif side == "CL":
                choice = [x for x in sites if x <= CENTRE_L][-1:]
            else:
                choice = [x for x in sites if x >= CENTRE_R][:1]
            if not choice:
                raise RuntimeError("floorplan: row %d is full at %s" % (y, n))
            sites.remove(choice[0])
            taken[n] = (choice[0], y)
    if left_over:
        raise RuntimeError("floorplan: no rule for %s" % ", ".join(left_over))
    return taken


# CELLS WITHOUT A UNIT NAME
# The packer names the halves of each carry cell after a counter, so they
# lose their unit. Each such cell takes the region that most of its
# neighbours on ordinary nets have, and a carry chain takes one region
# for all its cells, since the placer keeps a chain in one column.
CARRY_PORTS = ("FCI", "FCO")


def net_cells(net):
    # The port lists iterate in a for statement only, not in a comprehension.
    names = []
    for user in net.users:
        if user.cell is not None:
            names.append(user.cell.name)
    if net.driver.cell is not None:
        names.append(net.driver.cell.name)
    return names


def neighbour_regions(ctx, name, cell, known):
    votes = {}
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name in CARRY_PORTS:
            continue
        users = net_cells(net)
        if len(users) > 64:
            continue
        for other in users:
            region = known.get(other)
            if region is not None:
                votes[region] = votes.get(region, 0) + 1
    return votes


def carry_groups(ctx, names):
    """Union the cells joined by carry nets."""
    parent = {n: n for n in names}

    def find(n):
        while parent[n] != n:
            parent[n] = parent[parent[n]]
            n = parent[n]
        return n

    for n in names:
        cell = ctx.cells[n]
        for port_name, port in cell.ports:
            if port_name not in CARRY_PORTS or port.net is None:
                continue
            net = port.net
            for other in net_cells(net):
                if other in parent:
                    parent[find(other)] = find(n)
    groups = {}
    for n in names:
        groups.setdefault(find(n), []).append(n)
    return list(groups.values())


LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "MULT18X18D")


def is_carry(cell):
    for port_name, port in cell.ports:
        if port_name in CARRY_PORTS and port.net is not None:
            return True
    return False


def assign_regions(ctx):
    known = {}
    carry = []
    for name, cell in ctx.cells:
        if cell.type not in LOGIC_TYPES:
            continue
        region = region_of(name)
        if region is not None:
            known[name] = region
        if cell.type == "TRELLIS_COMB" and is_carry(cell):
            carry.append(name)

    # A chain takes the region that most of its named cells have, or else
    # the one that most of its neighbours have, for all of its cells.
    for group in carry_groups(ctx, carry):
        votes = {}
        for n in group:
            if n in known:
                votes[known[n]] = votes.get(known[n], 0) + 1
        if not votes:
            for n in group:
                for region, count in neighbour_regions(ctx, n, ctx.cells[n], known).items():
                    votes[region] = votes.get(region, 0) + count
        if votes:
            region = max(sorted(votes), key=lambda r: votes[r])
            for n in group:
                known[n] = region
        else:
            for n in group:
                known.pop(n, None)

    # The packer pairs a LUT with a flip-flop that its output feeds, and the
    # pair must be placeable in both cells' regions. A LUT that feeds a
    # flip-flop of another region is left free, and so is a flip-flop of
    # another region fed by a carry chain, since the chain keeps its own.
    # With hard regions the analytic placer gave up on such a LUT (of the
    # retention side, feeding the builder) after 10,000 tries.
    chained = set(carry)
    free = set()
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        for port_name, port in cell.ports:
            if port_name != "DI" or port.net is None:
                continue
            driver = port.net.driver.cell
            if driver is None or driver.type != "TRELLIS_COMB":
                continue
            lut = driver.name
            if known.get(lut) == known.get(name):
                continue
            if lut in chained:
                free.add(name)
            else:
                free.add(lut)
    for name in free:
        known.pop(name, None)
    return known


def apply(ctx):
    check_regions()

    # block RAMs
    rams = []
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            rams.append(name)
    plan = build_plan(rams)
    sites = {}
    tiles = {}
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        kind = ctx.getBelType(bel)
        if kind == "DP16KD":
            sites[(loc.x, loc.y)] = bel
        elif kind in LOGIC_TYPES:
            tiles.setdefault((loc.x, loc.y), []).append(bel)
    per_row = {y: 0 for y in ROWS}
    for name, (x, y) in sorted(plan.items()):
        bel = sites.get((x, y))
        if bel is None:
            raise RuntimeError("floorplan: no EBR site at X%d/Y%d" % (x, y))
        ctx.cells[name].setAttr("BEL", str(bel))
        per_row[y] += 1
    print("floorplan: %d EBRs fixed, per row %s" % (len(plan), per_row))

    # logic regions
    # FLOORPLAN_REGIONS=0 leaves them all out, and a list of region names
    # or prefixes (link,txc) keeps only those.
    chosen = os.environ.get("FLOORPLAN_REGIONS", "all")
    if chosen == "0":
        print("floorplan: logic regions left out")
        return None
    comb_tiles = {xy for xy, bels in tiles.items()
                  if any(ctx.getBelType(b) == "TRELLIS_COMB" for b in bels)}
    expected = logic_tiles([(LOGIC_X[0], LOGIC_Y[0], LOGIC_X[1], LOGIC_Y[1])])
    if comb_tiles != expected:
        raise RuntimeError("floorplan: the device's logic tiles differ from the plan's "
                           "(%d against %d)" % (len(comb_tiles), len(expected)))
    for region, rects in sorted(REGIONS.items()):
        rects = grown(rects)
        ctx.createRectangularRegion(region, *rects[0])
        for rect in rects[1:]:
            for xy in logic_tiles([rect]):
                for bel in tiles.get(xy, []):
                    ctx.addBelToRegion(region, bel)
            for x in range(rect[0], rect[2] + 1):
                for y in range(rect[1], rect[3] + 1):
                    for bel in tiles.get((x, y), []):
                        if ctx.getBelType(bel) == "MULT18X18D":
                            ctx.addBelToRegion(region, bel)

    known = assign_regions(ctx)
    if chosen != "all":
        keep = tuple(chosen.split(","))
        known = {name: region for name, region in known.items() if region.startswith(keep)}
        print("floorplan: only the regions %s are kept" % chosen)
    use = {}
    for name, region in known.items():
        cell = ctx.cells[name]
        ctx.constrainCellToRegion(name, region)
        luts, flops = use.get(region, (0, 0))
        if cell.type == "TRELLIS_COMB":
            luts += 1
        elif cell.type == "TRELLIS_FF":
            flops += 1
        use[region] = (luts, flops)
    loose = 0
    for name, cell in ctx.cells:
        if cell.type in LOGIC_TYPES and name not in known:
            loose += 1
    for region, (luts, flops) in sorted(use.items()):
        sites = len(logic_tiles(REGIONS[region])) * SLOTS_PER_TILE
        print("floorplan: region %-12s LUT %3.0f%%  FF %3.0f%%  (%d and %d of %d)"
              % (region, 100.0 * luts / sites, 100.0 * flops / sites, luts, flops, sites))
    fill(use)
    print("floorplan: %d logic cells in regions, %d free" % (len(known), loose))
    return use


if "ctx" in globals():
    apply(ctx)
