# nextpnr-ecp5 --pre-place script: each target channel's logic in a region of its own
import re

# four columns by two rows on the right two thirds, between the top SRAM band and the bottom edge
columns = [(40, 61), (62, 82), (83, 104), (105, 125)]
rows = [(24, 58), (59, 93)]
logic = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

for target in range(8):
    x0, x1 = columns[target % 4]
    y0, y1 = rows[target // 4]
    ctx.createRectangularRegion(f"target{target}", x0, y0, x1, y1)

placed = [0] * 8
for name, cell in ctx.cells:
    match = re.match(r"target\[(\d)\]\.", name)
    if match and cell.type in logic:
        target = int(match.group(1))
        ctx.constrainCellToRegion(name, f"target{target}")
        placed[target] += 1

print("floorplan: cells per target region " + " ".join(str(n) for n in placed))
