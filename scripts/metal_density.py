import sys

import klayout.db as db

# LAYERS
# GDS layer numbers of the kit's routing metals. The kit's density rules count
# drawn metal and metal fill, less slits, which is what is measured here.
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
FILL = 22
SLIT = 24
DIE_AREA = (189, 4)

# WINDOWS
# The kit's window for Metal1 to Metal5 (rules MFil.h and MFil.k) is 800 um
# square. Here it is stepped by half its width from the die's lower left
# corner, and where the steps fall short of the top or right edge, a last row
# or column is placed flush with that edge. A die smaller than the window is
# one window.
WINDOW = 800.0
STEP = WINDOW / 2.0


def fail(text):
    print(f"metal_density: {text}", file=sys.stderr)
    sys.exit(1)


def starts(low, high):
    if high - low <= WINDOW:
        return [low]
    found = []
    position = low
    while position + WINDOW <= high + 1e-6:
        found.append(position)
        position += STEP
    if found[-1] + WINDOW < high - 1e-6:
        found.append(high - WINDOW)
    return found


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


if len(sys.argv) < 4:
    fail("usage: metal_density.py LAYOUT.gds TABLE.txt LAYER...")
gds_file, table_file, names = sys.argv[1], sys.argv[2], sys.argv[3:]
unknown = [name for name in names if name not in LAYERS]
if unknown:
    fail(f"no such routing layer: {', '.join(unknown)}")

layout = db.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    fail(f"can't read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu

# DIE
die = region(layout, top, *DIE_AREA)
if die.is_empty():
    fail(f"{gds_file} has no die area on layer {DIE_AREA[0]}/{DIE_AREA[1]}")
box = die.bbox()
die_area = die.merged().area() * dbu * dbu
x0, y0, x1, y1 = (value * dbu for value in (box.left, box.bottom, box.right, box.top))
windows = []
for wy in starts(y0, y1):
    for wx in starts(x0, x1):
        windows.append(db.DBox(wx, wy, min(wx + WINDOW, x1), min(wy + WINDOW, y1)).to_itype(dbu))

# DENSITY PER LAYER
rows = []
for name in names:
    number = LAYERS[name]
    metal = (region(layout, top, number, DRAWING) + region(layout, top, number, FILL)).merged()
    metal -= region(layout, top, number, SLIT)
    if metal.is_empty():
        fail(f"{gds_file} has no shapes on {name} ({number}/{DRAWING})")
    area = metal.area() * dbu * dbu
    ratios = [metal.area(window) / window.area() for window in windows]
    rows.append((name, area, area / die_area, min(ratios), max(ratios)))

with open(table_file, "w") as table:
    table.write(f"{top.name}: die {x1 - x0:.2f} x {y1 - y0:.2f} um, {die_area:.0f} um2; "
                f"{len(windows)} windows of {WINDOW:.0f} um stepped by {STEP:.0f} um\n")
    table.write(f"{'layer':<10} {'drawn_um2':>12} {'density_pct':>12} {'window_min_pct':>15} {'window_max_pct':>15}\n")
    for name, area, ratio, lowest, highest in rows:
        table.write(f"{name:<10} {area:>12.0f} {100 * ratio:>12.1f} {100 * lowest:>15.1f} {100 * highest:>15.1f}\n")
print(f"metal_density {top.name}: {len(rows)} layers, {len(windows)} windows, written to {table_file}")
