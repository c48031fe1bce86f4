# Window coverage of design-rule draws

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one for each draw")
parser.add_argument("--columns", type=int, default=14)
parser.add_argument("--rows", type=int, default=21)
parser.add_argument("--gate", default="7/0", help="gate layer as layer/datatype")
parser.add_argument("--boundary", default="235/0", help="die boundary layer as layer/datatype")
parser.add_argument("--prior", help="a map printed by this script, whose counts are added")
parser.add_argument("--windows", type=int, default=59, help="windows in each draw")
args = parser.parse_args()

gate_layer, gate_type = (int(x) for x in args.gate.split("/"))
boundary_layer, boundary_type = (int(x) for x in args.boundary.split("/"))
counts = [[0] * args.columns for _ in range(args.rows)]
errors = []


def fail(message):
    errors.append(message)
    print(f"ERROR {message}")


# Place one clip on the die's grid
# The command names no window, so a clip is placed by the cell that holds most of its gate
# area, and the cell that the gates' extent covers most must be the same.
def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary = db.Region(top.begin_shapes_rec(layout.layer(boundary_layer, boundary_type)))
    if boundary.is_empty():
        fail(f"{path}: no die boundary on {args.boundary}")
        return None
    die = boundary.bbox()
    gates = db.Region(top.begin_shapes_rec(layout.layer(gate_layer, gate_type))).merged()
    if gates.is_empty():
        fail(f"{path}: no gate shapes on {args.gate}")
        return None
    width = die.width() / args.columns
    height = die.height() / args.rows

    def cell_box(column, row):
        return db.Box(
            round(die.left + column * width),
            round(die.bottom + row * height),
            round(die.left + (column + 1) * width),
            round(die.bottom + (row + 1) * height),
        )

    # Measure gate area and extent in each grid cell
    extent = gates.bbox()
    by_area = {}
    by_extent = {}
    for row in range(args.rows):
        for column in range(args.columns):
            box = cell_box(column, row)
            if not box.overlaps(extent):
                continue
            by_area[(column, row)] = (gates & db.Region(box)).area()
            by_extent[(column, row)] = (extent & box).area()
    area_cell = max(by_area, key=by_area.get)
    extent_cell = max(by_extent, key=by_extent.get)
    if area_cell != extent_cell:
        fail(f"{path}: gate area places it in {area_cell}, gate extent in {extent_cell}")
        return None
    share = by_area[area_cell] / gates.area()
    print(
        f"{os.path.basename(os.path.dirname(os.path.abspath(path)))}/{os.path.basename(path)}: "
        f"column {area_cell[0]}, row {area_cell[1]}, {100 * share:.0f}% of its gate area, "
        f"die {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um"
    )
    return area_cell


# Count the windows of each draw
draws = 0
rules_by_draw = {}
for folder in args.folders:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(os.path.basename(p)[6:-4]))
    if len(clips) != args.windows:
        fail(f"{folder}: {len(clips)} clips, not {args.windows}")
        continue
    cells = set()
    for clip in clips:
        cell = place(clip)
        if cell is None:
            continue
        if cell in cells:
            fail(f"{clip}: window {cell} drawn twice in one draw")
        cells.add(cell)
    for column, row in cells:
        counts[row][column] += 1
    draws += 1

    # Count the draw's markers by rule
    markers = {}
    report = os.path.join(folder, "violations.txt")
    if not os.path.exists(report):
        fail(f"{folder}: no violations.txt")
        continue
    for line in open(report):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{report}: unparsed line {line.strip()}")
            continue
        markers[fields[0]] = markers.get(fields[0], 0) + 1
    rules_by_draw[folder] = markers

# Add the counts of an earlier map
prior_draws = 0
if args.prior:
    lines = [line.split() for line in open(args.prior) if line.strip() and line.split()[0].isdigit()]
    for line in lines:
        if len(line) != args.columns + 1:
            fail(f"{args.prior}: unparsed line {' '.join(line)}")
            continue
        row = int(line[0])
        for column, value in enumerate(line[1:]):
            counts[row][column] += 0 if value == "." else int(value)
    if len(lines) != args.rows:
        fail(f"{args.prior}: {len(lines)} rows, not {args.rows}")
    for line in open(args.prior):
        if line.startswith("draws"):
            prior_draws = int(line.split()[1])
    if not prior_draws:
        fail(f"{args.prior}: no line 'draws N'")

# Print the map, top row first, with "." for a window never drawn
total = draws + prior_draws
drawn = sum(1 for row in counts for value in row if value)
cells = args.rows * args.columns
print()
for row in reversed(range(args.rows)):
    print(f"{row:3d}  " + " ".join("." if value == 0 else str(value) for value in counts[row]))
print()
print(f"draws {total}")
print(f"windows drawn {drawn} of {cells}, never {cells - drawn}")
print(f"uniform draws would reach {cells * (1 - (1 - args.windows / cells) ** total):.0f}")
never = [(column, row) for row in range(args.rows) for column in range(args.columns) if not counts[row][column]]
print("never drawn (column, row): " + " ".join(f"({c},{r})" for c, r in never))
# Print the markers by rule over the draws read here
print()
rules = sorted({rule for markers in rules_by_draw.values() for rule in markers})
rules.sort(key=lambda rule: -sum(markers.get(rule, 0) for markers in rules_by_draw.values()))
print(f"{'rule':18s} {'draws':>5s} {'least':>7s} {'most':>7s}")
for rule in rules:
    values = [markers.get(rule, 0) for markers in rules_by_draw.values()]
    print(f"{rule:18s} {sum(1 for v in values if v):5d} {min(values):7d} {max(values):7d}")
totals = [sum(markers.values()) for markers in rules_by_draw.values()]
if totals:
    print(f"{'total':18s} {len(totals):5d} {min(totals):7d} {max(totals):7d}")
if errors:
    print(f"drc-windows: {len(errors)} errors")
    sys.exit(1)
