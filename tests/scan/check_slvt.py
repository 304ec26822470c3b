# SLVT share of the standard cells

import os
import re
import sys

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r'^\w+_ASAP7_75t_(L|SL|R)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def fail(reason):
    print(f'slvt: FAIL, {reason}')
    sys.exit(1)


def netlist_masters(path):
    instance = re.compile(r'^\s*(\w+_ASAP7_75t_\w+)\s+\S')
    with open(path) as netlist:
        return [match.group(1) for match in map(instance.match, netlist) if match]


# Read a database with OpenROAD's Python (openroad -python)
def database_masters(path):
    try:
        import odb
    except ImportError:
        fail('a database needs openroad -python')
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        fail(f'cannot read {path}')
    return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]


if len(sys.argv) != 2:
    sys.exit('usage: check_slvt.py NETLIST.v, or openroad -python check_slvt.py DATABASE.odb')
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f'{path} is missing')
print(f'slvt: reading {path}')
masters = database_masters(path) if path.endswith('.odb') else netlist_masters(path)

# Count logic cells by flavour
# Taps, fillers and decaps carry no logic, so they are left out of the share.
counts = {}
for name in masters:
    match = FLAVOUR.match(name)
    if match and not PHYSICAL.match(name):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
cells = sum(counts.values())
if cells == 0:
    fail(f'no standard cells in {path}')
share = 100.0 * counts.get('SL', 0) / cells
print(f'slvt: {cells} standard cells, ' + ', '.join(f'{counts[key]} {key}VT' for key in sorted(counts)))
print(f'slvt: SLVT share {share:.1f}%, limit {LIMIT_PCT:.0f}%')
if share > LIMIT_PCT:
    fail(f'SLVT share over {LIMIT_PCT:.0f}%')
print('slvt: PASS')
