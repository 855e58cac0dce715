import json
import os
import re
import sys

import klayout.db as db

SITE = 0.48
MOVED_CELL = "sg13g2_nand2_1"
METAL2 = 10
ADDED_WIDTH = 3.0
ADDED_HEIGHT = 2.0
CLEARANCE = 2.0
SEARCH_STEP = 10.0
UNKNOWN_LAYER = (250, 0)
BASE_MOVED = {"Activ", "GatPoly", "Cont"}


def fail(text):
    print(f"mask_cases: {text}", file=sys.stderr)
    sys.exit(2)


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def gds_key(layout, index):
    info = layout.get_info(index)
    return f"{info.layer}/{info.datatype}"


# MOVED CELL
# The instance of the named cell lowest in the die, then leftmost, is moved
# right by one site. Its neighbours and the wires to its pins stay, so only
# layers that the cell draws on may differ.
def write_moved(source, top_name, path):
    layout, top = load(source, top_name)
    candidates = [inst for inst in top.each_inst() if inst.cell.name == MOVED_CELL]
    if not candidates:
        fail(f"{top_name} has no instance of {MOVED_CELL}")
    inst = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    start = inst.dtrans.disp
    inst.transform(db.DTrans(db.DVector(SITE, 0)))
    cell = inst.cell
    layers = sorted(gds_key(layout, index) for index in layout.layer_indexes()
                    if not cell.begin_shapes_rec(index).at_end())
    layout.write(path)
    return {"cell": MOVED_CELL, "from": [start.x, start.y], "to": [start.x + SITE, start.y], "layers": layers}


# ADDED SHAPE
# A box on drawn Metal2 where no datatype of Metal2 lies within the
# clearance, so that the difference is exactly its area.
def empty_spot(layout, top):
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == METAL2]
    die = top.dbbox()
    y = die.bottom + SEARCH_STEP
    while y + ADDED_HEIGHT + SEARCH_STEP < die.top:
        x = die.left + SEARCH_STEP
        while x + ADDED_WIDTH + SEARCH_STEP < die.right:
            box = db.DBox(x, y, x + ADDED_WIDTH, y + ADDED_HEIGHT)
            window = box.enlarged(CLEARANCE, CLEARANCE)
            if all(top.begin_shapes_rec_overlapping(index, window).at_end() for index in indexes):
                return box
            x += SEARCH_STEP
        y += SEARCH_STEP
    fail("no empty spot on Metal2")


def write_added(source, top_name, path):
    layout, top = load(source, top_name)
    box = empty_spot(layout, top)
    top.shapes(layout.layer(METAL2, 0)).insert(box)
    layout.write(path)
    return {"box": [box.left, box.bottom, box.right, box.top], "area": ADDED_WIDTH * ADDED_HEIGHT}


# SMALL FILES
# Two boxes in a top of their own, one on Activ and one on a layer that the
# kit's table doesn't name.
def write_small(top_name, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    top.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 1, 1))
    top.shapes(layout.layer(*UNKNOWN_LAYER)).insert(db.DBox(2, 0, 3, 1))
    layout.write(path)


# CHECKS
ROW = re.compile(r"^(\S+)\s+(\d+/\d+)\s+(\S+)\s+(\S+)\s+(\S+)$")


def read_case(folder, name):
    try:
        with open(os.path.join(folder, f"{name}.rc")) as status:
            code = int(status.read().strip())
        with open(os.path.join(folder, f"{name}.txt")) as output:
            lines = output.read().splitlines()
        with open(os.path.join(folder, f"{name}.err")) as errors:
            messages = errors.read()
    except (OSError, ValueError) as error:
        return None, [], "", "", f"no result: {error}"
    rows = []
    summary = ""
    for line in lines[2:]:
        if line.startswith("masks to order:"):
            summary = line
            continue
        match = ROW.match(line)
        if not match:
            return code, rows, summary, messages, f"unparsed line: {line}"
        layer, gds, kind, area, labels = match.groups()
        if area == "error":
            return code, rows, summary, messages, f"layer {gds} not read"
        rows.append({"name": layer, "gds": gds, "class": kind, "area": float(area),
                     "labels": 0 if labels == "-" else int(labels)})
    return code, rows, summary, messages, None


def differing(rows):
    return [row for row in rows if row["area"] > 0 or row["labels"] > 0]


def summary_part(summary, label):
    match = re.search(label + r": ([^,]*)", summary)
    return set(match.group(1).split()) if match else set()


def check_identity(code, rows, summary, messages, expected):
    if code != 0:
        return f"exit {code}, expected 0"
    if not rows or differing(rows):
        return f"{len(differing(rows))} of {len(rows)} rows differ"
    if summary != "masks to order: none":
        return f"summary '{summary}'"
    return None


def check_moved(code, rows, summary, messages, expected):
    if code != 1:
        return f"exit {code}, expected 1"
    named = summary_part(summary, "base layers differ")
    if not BASE_MOVED <= named:
        return f"base layers named: {' '.join(sorted(named)) or 'none'}, expected at least {' '.join(sorted(BASE_MOVED))}"
    stray = [row["gds"] for row in differing(rows) if row["gds"] not in expected["layers"]]
    if stray:
        return f"layers that the cell doesn't draw on differ: {' '.join(stray)}"
    return None


def check_added(code, rows, summary, messages, expected):
    if code != 0:
        return f"exit {code}, expected 0"
    changed = differing(rows)
    if [row["gds"] for row in changed] != [f"{METAL2}/0"]:
        return f"rows differ: {' '.join(row['gds'] for row in changed) or 'none'}, expected {METAL2}/0 only"
    if abs(changed[0]["area"] - expected["area"]) > 1e-6:
        return f"area {changed[0]['area']:.6f} um2, expected {expected['area']:.6f}"
    if summary != "masks to order: Metal2":
        return f"summary '{summary}'"
    return None


def check_error(message):
    def check(code, rows, summary, messages, expected):
        if code != 2:
            return f"exit {code}, expected 2"
        if message not in messages:
            return f"no '{message}' in its messages"
        return None
    return check


CASES = {
    "identity": check_identity,
    "moved": check_moved,
    "added": check_added,
    "missing_file": check_error("is missing"),
    "missing_top": check_error("has no cell"),
    "unknown_layer": check_error("in no layer class"),
}


def check(folder):
    with open(os.path.join(folder, "expected.json")) as source:
        expected = json.load(source)
    failed = 0
    for name, test in CASES.items():
        code, rows, summary, messages, problem = read_case(folder, name)
        if problem is None:
            problem = test(code, rows, summary, messages, expected.get(name, {}))
        if problem:
            failed += 1
        print(f"{name:<14} {'FAIL ' + problem if problem else 'pass'}")
        for row in differing(rows):
            print(f"    {row['name']} {row['gds']} {row['class']} {row['area']:.6f} um2, {row['labels']} labels")
        if summary:
            print(f"    {summary}")
    print(f"mask self-test: {len(CASES) - failed} of {len(CASES)} cases pass")
    return 1 if failed else 0


if len(sys.argv) == 5 and sys.argv[1] == "write":
    source, top_name, folder = sys.argv[2:]
    expected = {
        "moved": write_moved(source, top_name, os.path.join(folder, "moved.gds")),
        "added": write_added(source, top_name, os.path.join(folder, "added.gds")),
    }
    write_small(top_name, os.path.join(folder, "small.gds"))
    with open(os.path.join(folder, "expected.json"), "w") as target:
        json.dump(expected, target, indent=1)
    print(f"moved {MOVED_CELL} from {expected['moved']['from']} to {expected['moved']['to']}")
    print(f"added Metal2 box {expected['added']['box']}, {expected['added']['area']:.6f} um2")
elif len(sys.argv) == 3 and sys.argv[1] == "check":
    sys.exit(check(sys.argv[2]))
else:
    fail("usage: mask_cases.py write BASE.gds TOP FOLDER | check FOLDER")
