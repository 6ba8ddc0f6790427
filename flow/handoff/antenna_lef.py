import os
import re
import sys
from pathlib import Path

import odb


def missing(text):
    print(f"missing input: {text}")
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        missing(f"{name} is not set")
    return value


def input_file(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        missing(f"'{path}'")
    return path


# BLOCKS INSIDE
# A hardened block inside has no antenna data in the database, so its pins take the areas that its
# own hand-off abstract carries.
def block_areas(path):
    areas = {}
    text = Path(input_file(path)).read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    if not macro:
        missing(f"no MACRO in {path}")
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA ([0-9.eE+-]+)", body))
        diff = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA ([0-9.eE+-]+)", body))
        areas[(macro.group(1), name)] = (gate, diff)
    return areas


blocks = {}
for path in os.environ.get("HANDOFF_BLOCK_LEFS", "").split():
    blocks.update(block_areas(path))
block_masters = {master for master, _ in blocks}


# A pin with areas on several layers has one gate and one diffusion behind it, so the largest
# entry is taken, not the sum.
def pin_areas(iterm):
    master = iterm.getInst().getMaster()
    mterm = iterm.getMTerm()
    if master.getName() in block_masters:
        key = (master.getName(), mterm.getName())
        if key not in blocks:
            missing(f"pin {key[1]} of {key[0]} is not in its abstract")
        return blocks[key]
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
    diff = max([area for area, _ in mterm.getDiffArea()], default=0.0)
    return gate, diff


# AREAS
# Each pin gets the gate and diffusion areas of every cell pin on its net inside the block. The
# diffusion of an input is that of the antenna diodes on its net, which the kit's rules count.
db = odb.dbDatabase.create()
odb.read_db(db, input_file(setting("HANDOFF_DB")))
block = db.getChip().getBlock()
areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = diff = 0.0
    if net is not None:
        for iterm in net.getITerms():
            pin_gate, pin_diff = pin_areas(iterm)
            gate += pin_gate
            diff += pin_diff
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        missing(f"pin {bterm.getName()} has shapes on {len(layers)} layers")
    areas[bterm.getName()] = (bterm.getIoType(), layers.pop(), gate, diff)

# ABSTRACT
# The lines go into the copy of the abstract after each pin's USE line, in the cell LEF's order.
source = setting("HANDOFF_LEF")
text = Path(input_file(source)).read_text()
if "ANTENNA" in text:
    missing(f"{source} already carries antenna data")
written = set()
counts = {"INPUT": [0, 0, 0], "OUTPUT": [0, 0, 0], "INOUT": [0, 0, 0]}


def annotate(match):
    name = match.group(1)
    if name not in areas:
        return match.group(0)
    direction, layer, gate, diff = areas[name]
    lines = ""
    if diff > 0:
        lines += f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;\n"
    if gate > 0:
        lines += f"    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;\n"
    written.add(name)
    count = counts[direction]
    count[0] += 1
    count[1] += gate > 0
    count[2] += diff > 0
    return match.group(0) + lines


text = re.sub(r"^  PIN (\S+)\n(?:    DIRECTION \S+ ;\n)?    USE SIGNAL ;\n", annotate, text, flags=re.M)
left = sorted(set(areas) - written)
if left:
    missing(f"{len(left)} signal pins of the database not found in {source}: {' '.join(left[:5])}")
Path(setting("HANDOFF_OUT")).write_text(text)

for direction, (pins, with_gate, with_diff) in counts.items():
    if pins:
        print(f"antenna: {pins} {direction.lower()} pins, {with_gate} with gate area, {with_diff} with diffusion area")
if "clk" in areas:
    print(f"antenna: clk gate {areas['clk'][2]:.4f} um2, diffusion {areas['clk'][3]:.4f} um2")
