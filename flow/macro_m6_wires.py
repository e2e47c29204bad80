# M6 WIRE OVER A COEFFICIENT MACRO, BY NET GROUP
# Reads a routed database and sums, for each group of nets, the M6 wire that lies over one macro (default
# u_coef.u_sram_lateral.u_macro). Net names are grouped with their bit indices and numbers replaced by N, so
# that a bus counts once. An analysis run by hand, not a stage:
#   ICC_DB=build/b0/8_final.odb openroad -python -exit -no_init -threads 1 flow/macro_m6_wires.py
import os
import re
import sys

import odb
from openroad import Design, Tech

db_path = os.environ.get("ICC_DB")
if not db_path:
    sys.exit("macro M6 wires: set ICC_DB to a routed database")
macro_name = os.environ.get("ICC_MACRO", "u_coef.u_sram_lateral.u_macro")
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
inst = block.findInst(macro_name)
if inst is None:
    sys.exit(f"macro M6 wires: no instance {macro_name}")
box = inst.getBBox()
mx0, my0, mx1, my1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
dbu = block.getDbUnitsPerMicron()
length = {}
count = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    total = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia() or shape.layer.getName() != "M6":
                continue
            x0 = max(shape.shape.xMin(), mx0)
            x1 = min(shape.shape.xMax(), mx1)
            y0 = max(shape.shape.yMin(), my0)
            y1 = min(shape.shape.yMax(), my1)
            if x1 > x0 and y1 > y0:
                total += x1 - x0
    if total:
        group = re.sub(r"[0-9]+", "N", re.sub(r"\[[0-9]+\]", "[]", net.getName()))
        length[group] = length.get(group, 0) + total
        count[group] = count.get(group, 0) + 1
if not length:
    sys.exit(f"macro M6 wires: no M6 wire over {macro_name}; is the database routed?")
print(f"{macro_name} at ({mx0 / dbu}, {my0 / dbu}) to ({mx1 / dbu}, {my1 / dbu}) um")
print("M6 wire over it: %.1f um on %d nets" % (sum(length.values()) / dbu, sum(count.values())))
for group in sorted(length, key=lambda g: -length[g]):
    print("%-70s %5d nets %9.1f um" % (group, count[group], length[group] / dbu))
