# pnc base-layer XOR

import argparse
import os
import sys
import time

import klayout.db as db

# Base layers of the ASAP7 layer map, V0 and everything under it
BASE_LAYERS = [
    ("WELL", 1, 0), ("WELL.PIN", 1, 251),
    ("FIN", 2, 0),
    ("P_SUB.PIN", 3, 251),
    ("GATE", 7, 0), ("GATE.LABEL", 7, 2), ("GATE.NET", 7, 3), ("GATE.PIN", 7, 251),
    ("DUMMY", 8, 0),
    ("GCUT", 10, 0),
    ("ACTIVE", 11, 0),
    ("NSELECT", 12, 0),
    ("PSELECT", 13, 0),
    ("LIG", 16, 0), ("LIG.LABEL", 16, 2), ("LIG.NET", 16, 3), ("LIG.BLOCKAGE", 16, 4), ("LIG.PIN", 16, 251),
    ("LISD", 17, 0), ("LISD.LABEL", 17, 2), ("LISD.NET", 17, 3), ("LISD.BLOCKAGE", 17, 4), ("LISD.PIN", 17, 251),
    ("V0", 18, 0), ("V0.BLOCKAGE", 18, 4), ("V0.PIN", 18, 251), ("V0.LABEL", 29, 0),
    ("SDT", 88, 0), ("SDT.BLOCKAGE", 88, 4),
    ("SLVT", 97, 0),
    ("LVT", 98, 0),
    ("SRAMVT", 110, 0),
]

# Layer numbers that a metal-only revision may change
# M1 to M9, V1 to V9, and the SRAMDRC, BOUNDARY, TEXT and DIEAREA markers.
UPPER_NUMBERS = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95, 99, 100, 101, 235}


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revision")
parser.add_argument("report")
parser.add_argument("--top", default="pnc")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
start = time.time()
if os.path.exists(args.report):
    os.remove(args.report)


def write_report(lines):
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"gds_xor: wrote {args.report}")


def fail(message):
    write_report(["pnc base-layer XOR, written by flow/gds_xor.py", f"base      {args.base}",
                  f"revision  {args.revision}", "", f"gds_xor: FAIL, {message}"])
    print(f"gds_xor: FAIL, {message}")
    sys.exit(1)


# Read both files
layouts = []
for path in (args.base, args.revision):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    print(f"gds_xor: reading {path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(args.top):
        fail(f"{path} has no cell {args.top}")
    others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
    if others:
        fail(f"{path} has top cells besides {args.top}: {', '.join(others[:5])}")
    layouts.append(layout)
base, revision = layouts
if abs(base.dbu - revision.dbu) > 1e-9:
    fail(f"database units differ, {base.dbu} and {revision.dbu} um")

# Sort the layers of both files
# A layer outside the kit's map is compared as well, because nothing tells which level it is on
# (the DEF regions stream to 31/0).
names = {(number, datatype): name for name, number, datatype in BASE_LAYERS}
present = []
for layout in layouts:
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            keys.add((info.layer, info.datatype))
    present.append(keys)
unmapped = sorted(key for key in present[0] | present[1] if key not in names and key[0] not in UPPER_NUMBERS)
for key in unmapped:
    names[key] = "unmapped"
compared = [(number, datatype) for _, number, datatype in BASE_LAYERS] + unmapped


# Strings of the texts on one layer, taken from the cells without flattening
def text_strings(layout, index):
    strings = set()
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            strings.add(shape.text_string)
    return strings


# XOR each layer flat from the top cell, in deep mode
store = db.DeepShapeStore()
store.threads = args.threads
rows = []
failures = []
for key in compared:
    number, datatype = key
    label = f"{number}/{datatype}"
    in_base, in_revision = key in present[0], key in present[1]
    if not in_base and not in_revision:
        rows.append((names[key], label, "no", "no", "", ""))
        continue
    if in_base != in_revision:
        rows.append((names[key], label, "yes" if in_base else "no", "yes" if in_revision else "no", "", ""))
        failures.append(f"{names[key]} {label} is only in the {'base' if in_base else 'revision'}")
        print(f"gds_xor: {names[key]} {label} only in the {'base' if in_base else 'revision'}", flush=True)
        continue
    layer_start = time.time()
    indexes = [layout.find_layer(number, datatype) for layout in layouts]
    tops = [layout.cell(args.top) for layout in layouts]
    regions = [db.Region(top.begin_shapes_rec(index), store) for top, index in zip(tops, indexes)]
    shape_differences = (regions[0] ^ regions[1]).count()

    # Compare texts string by string as small squares, so that a moved or renamed label counts
    strings = text_strings(base, indexes[0]) | text_strings(revision, indexes[1])
    texts = [db.Texts(top.begin_shapes_rec(index), store) for top, index in zip(tops, indexes)] if strings else []
    text_differences = 0
    for string in sorted(strings):
        marks = [text.with_text(string, False).polygons(1) for text in texts]
        text_differences += (marks[0] ^ marks[1]).count()
    rows.append((names[key], label, "yes", "yes", str(shape_differences), str(text_differences)))
    if shape_differences or text_differences:
        failures.append(f"{names[key]} {label} has {shape_differences} shape and {text_differences} text differences")
    print(f"gds_xor: {names[key]:14} {label:7} {shape_differences} shape, {text_differences} text differences "
          f"({time.time() - layer_start:.1f} s)", flush=True)

# Write the report
elapsed = time.time() - start
verdict = "PASS" if not failures else "FAIL"
lines = [
    "pnc base-layer XOR, written by flow/gds_xor.py",
    f"base      {args.base}",
    f"revision  {args.revision}",
    f"top cell  {args.top}, flattened, dbu {base.dbu} um",
    "",
    f"{'layer':14} {'gds':7} {'base':>5} {'revision':>9} {'shapes':>7} {'texts':>6}",
]
lines += [f"{name:14} {label:7} {a:>5} {b:>9} {shapes:>7} {text:>6}" for name, label, a, b, shapes, text in rows]
lines.append("")
lines += [f"difference: {failure}" for failure in failures]
lines.append(f"gds_xor: {verdict}, {len(failures)} of {len(compared)} layers differ, {elapsed:.0f} s")
write_report(lines)
print(lines[-1])
sys.exit(0 if not failures else 1)
