# pnc spare-cell map

import argparse
import os
import re
import sys

import odb

SPARE = re.compile(r"^(spare_\d+)_(\d+)$")
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}
SCAN_PINS = {"CLK", "SE", "SI"}
LVT_SUFFIX = "_ASAP7_75t_L"


def fail(message):
    print(f"spare_map: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("output")
parser.add_argument("--revision", action="append", default=[], metavar="NAME=DATABASE")
parser.add_argument("--command", default="flow/spare_map.py")
args = parser.parse_args()


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    print(f"spare_map: reading {path}", flush=True)
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    return database.getChip().getBlock()


def short(master):
    return master[:-len(LVT_SUFFIX)] if master.endswith(LVT_SUFFIX) else master


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def loads(iterm):
    net = iterm.getNet()
    if net is None:
        return set()
    found = {(other.getInst().getName(), other.getMTerm().getName()) for other in net.getITerms()
             if other.getInst().getId() != iterm.getInst().getId() and other.getIoType() != "OUTPUT"}
    return found | {("port", bterm.getName()) for bterm in net.getBTerms()}


# A tie net is driven by tie cells only
def is_tie_net(net):
    if net is None:
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    return bool(drivers) and not net.getBTerms() and all(
        str(iterm.getInst().getMaster().getType()) in TIE_TYPES for iterm in drivers)


# Pins of one spare cell that show it in use
# Outputs of tie cells may feed spare inputs, and a flop's scan output keeps the loads it has in the
# base, because the chain and its hold buffers belong to the base.
def used_pins(inst, base_inst_loads):
    master = inst.getMaster()
    pins = []
    for iterm in signal_iterms(inst):
        pin = iterm.getMTerm().getName()
        if iterm.getIoType() == "INPUT":
            if master.isSequential() and pin in SCAN_PINS:
                continue
            if not is_tie_net(iterm.getNet()):
                pins.append(pin)
            continue
        extra = loads(iterm)
        if str(master.getType()) in TIE_TYPES:
            extra = {load for load in extra if not SPARE.match(load[0])}
        elif master.isSequential():
            extra -= base_inst_loads.get(pin, set())
        if extra:
            pins.append(pin)
    return pins


def spare_cells(block):
    cells = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            cells[inst.getName()] = (match.group(1), int(match.group(2)), inst)
    return cells


# Read the base
base_block = read_block(args.base)
dbu = base_block.getDbUnitsPerMicron()
base_cells = spare_cells(base_block)
if not base_cells:
    fail(f"no spare cells (spare_NN_k) in {args.base}")
base_loads = {name: {iterm.getMTerm().getName(): loads(iterm) for iterm in signal_iterms(inst)
                     if iterm.getIoType() == "OUTPUT"} for name, (_, _, inst) in base_cells.items()}

# Sum the standard-cell area without macros, taps and fill
cell_area = 0.0
for inst in base_block.getInsts():
    master = inst.getMaster()
    kind = str(master.getType())
    if master.isBlock() or kind in ("CORE_WELLTAP", "CORE_SPACER") or kind.startswith("ENDCAP"):
        continue
    if re.match(r"^(FILLER|DECAP|TAPCELL)", master.getName()):
        continue
    cell_area += master.getWidth() * master.getHeight() / dbu ** 2

# Collect the groups
groups = {}
for name, (group, index, inst) in base_cells.items():
    groups.setdefault(group, []).append((index, inst))
spare_area = 0.0
masters = {}
for group in groups.values():
    group.sort(key=lambda item: item[0])
    for _, inst in group:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        spare_area += area
        entry = masters.setdefault(master.getName(), [0, area])
        entry[0] += 1
print(f"spare_map: {len(groups)} groups, {len(base_cells)} cells, {spare_area:.1f} um2 of {cell_area:.1f} um2", flush=True)

# Find the used cells of every database
columns = [("base", args.base)]
for item in args.revision:
    if "=" not in item:
        fail(f"--revision {item} is not NAME=DATABASE")
    columns.append(tuple(item.split("=", 1)))
usage = {}
for label, path in columns:
    block = base_block if path == args.base else read_block(path)
    cells = spare_cells(block)
    used = {}
    for name, (group, index, base_inst) in base_cells.items():
        if name not in cells:
            fail(f"{label} has no {name}, which a metal-only revision must keep")
        inst = cells[name][2]
        if inst.getMaster().getName() != base_inst.getMaster().getName() or \
                inst.getLocation() != base_inst.getLocation() or inst.getOrient() != base_inst.getOrient():
            fail(f"{label} has {name} changed in master or placement")
        pins = used_pins(inst, base_loads[name])
        if pins:
            used.setdefault(group, []).append((index, inst.getMaster().getName(), pins))
    extra = sorted(set(cells) - set(base_cells))
    if extra:
        fail(f"{label} has spare cells that the base lacks, among them {', '.join(extra[:3])}")
    for entries in used.values():
        entries.sort()
    usage[label] = used
    print(f"spare_map: {label} uses {sum(len(entries) for entries in used.values())} spare cells "
          f"in {len(used)} group{'' if len(used) == 1 else 's'}", flush=True)


# Name each master with the numbers of its cells
def composition(cells):
    runs = []
    for index, inst in cells:
        master = short(inst.getMaster().getName())
        if runs and runs[-1][0] == master and runs[-1][2] == index - 1:
            runs[-1][2] = index
        else:
            runs.append([master, index, index])
    return ", ".join(f"{master} {first}" if first == last else f"{master} {first}-{last}"
                     for master, first, last in runs)


def centre(cells):
    boxes = [inst.getBBox() for _, inst in cells]
    x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu
    y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu
    return x, y


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    lines.append("")
    return lines


# Write the page
order = sorted(groups, key=lambda group: int(group.split("_")[1]))
labels = [label for label, _ in columns]
sizes = sorted({len(cells) for cells in groups.values()})
size_text = f"{sizes[0]} cells each" if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]} cells"
share = 100 * spare_area / cell_area
lines = [
    "Spare-cell map",
    "==============",
    "",
    f"This page is generated by ``{args.command}`` (flow/spare_map.py) from {args.base}"
    + (f" and {', '.join(path for _, path in columns[1:])}" if len(columns) > 1 else "")
    + ". Change the generator, not the page.",
    "",
    f"The block ``pnc`` contains {len(groups)} spare-cell groups of {size_text}. "
    "They are placed by the spare stage (flow/spares.tcl) before global placement and fixed there. "
    "Every gate input and the flop's D input are tied to the group's TIELO net (``spare_NN_zero``), "
    "and the TIEHI output (``spare_NN_one``) has no load. The flop's clock is on the clock tree, its scan "
    "enable on ``scan_en``, and the flop is stitched into a scan chain like every other flop.",
    "",
    "You find cell k of group ``spare_NN`` as the instance ``spare_NN_k``. Masters are named without the suffix "
    f"``{LVT_SUFFIX}`` of the LVT library, and a master of another library keeps its full name.",
    "",
    "Totals",
    "------",
    "",
    "The share is taken of the standard-cell area without macros, taps and fill, spares included.",
    "",
]
lines += list_table(["Item", "Value"], [
    ["Groups", f"{len(groups)}"],
    ["Cells", f"{len(base_cells):,}"],
    ["Spare area", f"{spare_area:,.1f} um2"],
    ["Standard-cell area", f"{cell_area:,.1f} um2"],
    ["Share of standard-cell area", f"{share:.2f}%"],
] + [[f"Cells used by {label}", f"{sum(len(entries) for entries in usage[label].values())} in "
      f"{len(usage[label])} group{'' if len(usage[label]) == 1 else 's'}"] for label in labels])
lines += ["Spare area by master, largest first:", ""]
lines += list_table(["Master", "Cells", "Area each (um2)", "Area (um2)"], [
    [f"``{name}``", f"{count:,}", f"{area:.4f}", f"{count * area:,.2f}"]
    for name, (count, area) in sorted(masters.items(), key=lambda item: -item[1][0] * item[1][1])])
lines += [
    "Groups",
    "------",
    "",
    "The location is the centre of the box around the group's cells, from the block's lower-left corner. "
    "A cell counts as used when an "
    "input other than a flop's CLK, SE or SI is off every tie net, or when its output has a load. "
    "A tie cell's output may feed spare inputs, and a flop's scan output may keep the loads it has in "
    "the base, without counting. A used cell is given by number, master and the pins that show it in use.",
    "",
]


def used_text(label, group):
    cells = usage[label].get(group, [])
    if not cells:
        return "none"
    return ", ".join(f"{index} {short(master)} ({' '.join(pins)})" for index, master, pins in cells)


lines += list_table(["Group", "x (um)", "y (um)", "Cells"] + [f"Used by {label}" for label in labels], [
    [f"``{group}``", f"{centre(groups[group])[0]:.2f}", f"{centre(groups[group])[1]:.2f}",
     composition(groups[group])] + [used_text(label, group) for label in labels]
    for group in order])

with open(args.output, "w") as page:
    page.write("\n".join(lines).rstrip() + "\n")
print(f"spare_map: wrote {args.output}")
print(f"spare_map: {len(groups)} groups, {len(base_cells)} cells, {spare_area:.1f} um2, "
      f"{share:.2f}% of {cell_area:.1f} um2 of standard cells")
