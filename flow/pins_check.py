# pnc pins against a pin file
# openroad -python flow/pins_check.py DB PIN_FILE [MOVE_PIN]
# With MOVE_PIN, that pin's expected box is shifted by one track first, so the check must fail.

import re
import sys

import odb

db_file, pin_file = sys.argv[1], sys.argv[2]
moved = sys.argv[3] if len(sys.argv) > 3 else None

db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Expected pins
expected = {}
pattern = re.compile(r"place_pin -pin_name \{(.+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
for line in open(pin_file):
    match = pattern.match(line)
    if not match:
        continue
    name, layer, x, y, width, height = match.groups()
    x, y, width, height = (float(value) for value in (x, y, width, height))
    if name == moved:
        y += 0.048
    expected[name] = (layer, round((x - width / 2) * dbu), round((y - height / 2) * dbu),
                      round((x + width / 2) * dbu), round((y + height / 2) * dbu))
if not expected:
    sys.exit(f"pins: no pin read from {pin_file}")

# Compare each signal pin's layer and rectangle
differing = []
found = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if name not in expected or len(boxes) != 1:
        differing.append(name)
        continue
    found += 1
    box = boxes[0]
    actual = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if actual != expected[name]:
        differing.append(name)
missing = len(expected) - found
print(f"pins: {found} pins compared with {pin_file}, {len(differing)} differ, {missing} expected but missing")
if differing:
    print("pins: differing " + ", ".join(differing[:10]))
if differing or missing:
    print("pins: FAIL")
    sys.exit(1)
print("pins: PASS")
