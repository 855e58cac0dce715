import collections
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

THREADS = 4

# LAYER CLASSES
# Classes go by the kit's layer name, the part of its layer table's entry
# before the dot, and take in every datatype of that layer. A name in none of
# the sets below can't be classified, and the comparison fails on it.
#
# Base layers are the front-end of the kit, every layer that is processed
# before Metal1, with Cont among them. The marker and recognition layers that
# define devices or the rules applied to them count as base layers too,
# because the extraction of a device reads them (Recog, with its antenna
# diode datatype, DigiBnd, DigiSub, SRAM, RES, TRANS, Substrate).
BASE = {
    "Substrate", "NWell", "PWell", "nBuLay", "nBuLayCut", "RedBuLay", "isoNWell",
    "Activ", "GatPoly", "PolyRes", "BasPoly", "EmPoly",
    "pSD", "nSD", "SalBlock", "ThickGateOx", "EXTBlock",
    "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
    "BiWind", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "DeepCo", "ColOpen", "ColWind", "Varicap",
    "Cont",
    "Recog", "DigiBnd", "DigiSub", "SRAM", "RES", "TRANS",
}

# Metal1 and every layer above it.
BACK_END = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv", "dfpad",
}

# Layers that make no mask and mark no device.
NO_MASK = {"prBoundary", "TEXT", "NoRCX", "NoDRC", "NoMetFiller"}


def fail(text):
    print(f"mask_compare: {text}", file=sys.stderr)
    sys.exit(2)


def kit_layers():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        entries = tree.parse(path).getroot().iter("properties")
    except (OSError, tree.ParseError) as error:
        fail(f"can't read the kit's layer table {path}: {error}")
    names = {}
    for entry in entries:
        name = entry.findtext("name", "").strip()
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", "").strip())
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        fail(f"no layers found in {path}")
    return names


def layer_name(name):
    return name.split(".")[0]


def classify(name):
    if name is None:
        return "unknown"
    layer = layer_name(name)
    if layer in BASE:
        return "base"
    if layer in BACK_END:
        return "back-end"
    if layer in NO_MASK:
        return "no-mask"
    return "unknown"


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


def present(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


# The flow writes pin shapes (datatype 2) over the drawn metal, so they are
# compared as shapes and a difference there names the metal's mask, as one
# in the metal resistor marker (datatype 29) does. Labels
# (the text datatype 25, and texts on the pin datatype) are compared by
# string and position, and a row that differs only in labels orders no mask.
def labels(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def region(layout, top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


if len(sys.argv) != 4:
    fail("usage: mask_compare.py OLD.gds NEW.gds TOP")
old_path, new_path, top_name = sys.argv[1:]
for path in (old_path, new_path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
names = kit_layers()
old_layout, old_top = load(old_path, top_name)
new_layout, new_top = load(new_path, top_name)
if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
    fail(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
dbu = old_layout.dbu
old_layers = present(old_layout, old_top)
new_layers = present(new_layout, new_top)

# DEEP MODE
# One shape store holds both hierarchies, so the XOR is computed on the cells
# and the result is that of the flattened tops.
store = db.DeepShapeStore()
store.threads = THREADS

print(f"compare {old_path} {new_path} top {top_name}")
print(f"{'layer':<22} {'gds':<8} {'class':<9} {'diff_um2':>16} {'labels':>8}")

differing = []
errors = []
for key in sorted(set(old_layers) | set(new_layers)):
    name = names.get(key)
    kind = classify(name)
    gds = f"{key[0]}/{key[1]}"
    old_index = old_layers.get(key)
    new_index = new_layers.get(key)
    try:
        difference = region(old_layout, old_top, old_index, store) ^ region(new_layout, new_top, new_index, store)
        area = difference.area() * dbu * dbu
        old_labels = labels(old_layout, old_top, old_index)
        new_labels = labels(new_layout, new_top, new_index)
    except Exception as error:
        print(f"{name or '?':<22} {gds:<8} {kind:<9} {'error':>16} {'-':>8}")
        errors.append(f"{gds} can't be read: {error}")
        continue
    label_count = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
    label_field = str(label_count) if old_labels or new_labels else "-"
    print(f"{name or '?':<22} {gds:<8} {kind:<9} {area:>16.6f} {label_field:>8}")
    if kind == "unknown":
        errors.append(f"{gds} ({name or 'not in the kit table'}) is in no layer class")
    if area > 0 or label_count > 0:
        differing.append((name or gds, kind, area > 0))

# SUMMARY
masks = sorted({layer_name(name) for name, kind, shapes in differing if shapes and kind in ("base", "back-end")})
base = sorted({layer_name(name) for name, kind, shapes in differing if kind == "base"})
label_only = [name for name, kind, shapes in differing if not shapes]
no_mask = [name for name, kind, shapes in differing if shapes and kind == "no-mask"]
summary = f"masks to order: {' '.join(masks) or 'none'}"
if base:
    summary += f", base layers differ: {' '.join(base)}"
if label_only:
    summary += f", labels only: {' '.join(label_only)}"
if no_mask:
    summary += f", no mask: {' '.join(no_mask)}"
print(summary)

for error in errors:
    print(f"mask_compare: {error}", file=sys.stderr)
if errors:
    sys.exit(2)
if base:
    sys.exit(1)
