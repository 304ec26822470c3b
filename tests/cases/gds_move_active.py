# Damaged GDS for the base-layer XOR

import sys

import klayout.db as db

MASTER = "NAND2x1_ASAP7_75t_L"
ACTIVE = (11, 0)
SHIFT_UM = 0.054

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.cell("pnc")
master = layout.cell(MASTER)

# Copy the master with one active shape moved by a gate pitch
variant = layout.create_cell(MASTER + "_moved")
variant.copy_shapes(master)
active = layout.find_layer(*ACTIVE)
shape = next(iter(variant.shapes(active).each()))
before = str(shape)
shape.transform(db.Trans(round(SHIFT_UM / layout.dbu), 0))
print(f"gds_move_active: moved {before} to {shape} in {variant.name}")

# Point the lowest-left instance of the master at the copy
instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
if not instances:
    sys.exit(f"gds_move_active: no instance of {MASTER} in pnc")
instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
instance.cell_index = variant.cell_index()
print(f"gds_move_active: instance at {instance.dtrans.disp} um now uses {variant.name}")

layout.write(target)
print(f"gds_move_active: wrote {target}")
