# EBR FLOORPLAN
# Run by nextpnr-ecp5 with --pre-place. It fixes every DP16KD of the
# design to a site chosen here, so that each unit's block RAMs sit side
# by side on one EBR row and the placer pulls the unit's logic around
# them. Left to itself the placer spread one unit's RAMs over all four
# rows and the whole width (runs/pnr-full-3 records the figures).
#
# The LFE5U-85F has four EBR rows (Y = 22, 46, 70, 82) of 52 sites, 28 at
# X = 4..64 and 24 at X = 69..120. The plan, by row:
#   22  host link side 0, port 0 and 1 receive and transmit MACs (left);
#       the same for side 1 and ports 2 and 3 (right), near their pins
#   46  transmit control of port 0 (left) and port 2 (right)
#   70  transmit control of port 1 (left) and port 3 (right), with the
#       two RAMs of port 2's scheduler that do not fit on row 46
#   82  retention FIFOs at each end, frame builders, statistics and
#       counters, and the scheduler RAMs of port 3 that do not fit on 70
# Every unit's list is filled in the order of its RAM names, so the
# sixteen columns of an engine's word RAM stand next to each other.
# A RAM that no rule names, or a plan that runs out of sites, stops the
# run with an error.

import re

ROWS = (22, 46, 70, 82)
SITE_X = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40,
          42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78,
          80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111,
          114, 116, 118, 120)


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


# Each entry: cell-name prefix, row, and the direction in which that
# row's sites are taken ("L" from X = 4 upward, "R" from X = 120 down).
# Entries on one row and side are laid one after another.
PLAN = [
    # row 22, left: side 0 of the host link, then ports 0 and 1
    ("u_host_link.g_side[0].u_side.u_rx_fifo.", 22, "L"),
    ("u_host_link.g_side[0].u_side.u_bulk_fifo.", 22, "L"),
    ("u_host_link.g_side[0].g_port[0].", 22, "L"),
    ("u_host_link.g_side[0].g_port[1].", 22, "L"),
    ("g_port[0].u_port_rx.", 22, "L"),
    ("g_port[0].u_port_tx_mac.", 22, "L"),
    ("g_port[1].u_port_rx.", 22, "L"),
    ("g_port[1].u_port_tx_mac.", 22, "L"),
    # row 22, right: side 1 and ports 3 and 2
    ("u_host_link.g_side[1].u_side.u_rx_fifo.", 22, "R"),
    ("u_host_link.g_side[1].u_side.u_bulk_fifo.", 22, "R"),
    ("u_host_link.g_side[1].g_port[1].", 22, "R"),
    ("u_host_link.g_side[1].g_port[0].", 22, "R"),
    ("g_port[3].u_port_rx.", 22, "R"),
    ("g_port[3].u_port_tx_mac.", 22, "R"),
    ("g_port[2].u_port_rx.", 22, "R"),
    ("g_port[2].u_port_tx_mac.", 22, "R"),
    # row 46: engines and schedulers of ports 0 and 2
    ("g_port[0].u_tx_control.u_engine.", 46, "L"),
    ("g_port[0].u_tx_control.u_scheduler.", 46, "L"),
    ("g_port[2].u_tx_control.u_engine.", 46, "R"),
    ("g_port[2].u_tx_control.u_scheduler.u_buckets.", 46, "R"),
    ("g_port[2].u_tx_control.u_scheduler.u_queues.", 46, "R"),
    # row 70: ports 1 and 3, and the rest of port 2's scheduler
    ("g_port[1].u_tx_control.u_engine.", 70, "L"),
    ("g_port[1].u_tx_control.u_scheduler.", 70, "L"),
    ("g_port[2].u_tx_control.u_scheduler.", 70, "R"),
    ("g_port[3].u_tx_control.u_engine.", 70, "R"),
    ("g_port[3].u_tx_control.u_scheduler.u_queues.", 70, "R"),
    # row 82: retention, builders, statistics, the rest of port 3
    ("u_retention_l.", 82, "L"),
    ("g_port[0].u_frame_builder.", 82, "L"),
    ("g_port[1].u_frame_builder.", 82, "L"),
    ("u_regs.g_stats[0].", 82, "L"),
    ("u_regs.g_stats[1].", 82, "L"),
    ("u_retention_r.", 82, "R"),
    ("g_port[3].u_tx_control.u_scheduler.", 82, "R"),
    ("g_port[3].u_frame_builder.", 82, "R"),
    ("g_port[2].u_frame_builder.", 82, "R"),
    ("u_regs.g_stats[3].", 82, "R"),
    ("u_regs.g_stats[2].", 82, "R"),
    ("u_regs.", 82, "L"),
]


def build_plan(ram_names):
    """Map each RAM cell name to (x, y). Raises on an unplaced RAM or a
    row side that runs out of sites."""
    left_over = sorted(ram_names, key=natural)
    taken = {}
    next_l = {y: 0 for y in ROWS}
    next_r = {y: len(SITE_X) - 1 for y in ROWS}
    for prefix, y, side in PLAN:
        group = [n for n in left_over if n.startswith(prefix)]
        left_over = [n for n in left_over if not n.startswith(prefix)]
        for n in group:
            if next_l[y] > next_r[y]:
                raise RuntimeError("floorplan: row %d is full at %s" % (y, n))
            if side == "L":
                x = SITE_X[next_l[y]]
                next_l[y] += 1
            else:
                x = SITE_X[next_r[y]]
                next_r[y] -= 1
            taken[n] = (x, y)
    if left_over:
        raise RuntimeError("floorplan: no rule for %s" % ", ".join(left_over))
    return taken


def apply(ctx):
    # The cell map's iterator works in a for statement only.
    rams = []
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            rams.append(name)
    plan = build_plan(rams)
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            sites[(loc.x, loc.y)] = bel
    per_row = {y: 0 for y in ROWS}
    for name, (x, y) in sorted(plan.items()):
        bel = sites.get((x, y))
        if bel is None:
            raise RuntimeError("floorplan: no EBR site at X%d/Y%d" % (x, y))
        ctx.cells[name].setAttr("BEL", str(bel))
        per_row[y] += 1
    print("floorplan: %d EBRs fixed, per row %s" % (len(plan), per_row))


if "ctx" in globals():
    apply(ctx)
