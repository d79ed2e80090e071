ctx.createRectangularRegion("left", 0, 0, 63, 94)
ctx.createRectangularRegion("right", 62, 0, 125, 94)
kinds = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
left = ("g_port[0].", "g_port[1].", "u_retention_l.", "u_host_link.g_side[0].")
right = ("g_port[2].", "g_port[3].", "u_retention_r.", "u_host_link.g_side[1].")
count = {"left": 0, "right": 0}
for name, cell in ctx.cells:
    if cell.type not in kinds:
        continue
    if name.startswith(left):
        ctx.constrainCellToRegion(name, "left"); count["left"] += 1
    elif name.startswith(right):
        ctx.constrainCellToRegion(name, "right"); count["right"] += 1
print("floorplan", count)
