# Diagnostic: where the routed wires of a database meet their standard-cell
# pins, against each pin's preferred access point. For every signal net's
# wire, the wire's points (segment ends, vias, junctions) that lie on one of
# a pin's M1 or M2 shapes are taken, and the pin is counted by cell and pin
# name when none of them is within 0.1 um (and within 0.5 um) of its
# preferred access point. A detailed-route worker whose box holds such a
# meeting point and none of the pin's access points stops with DRT-1231,
# which is why eco/top_closing.tcl removes the scan enable nets' wires.
#
# Run: CIVET_ODB=DATABASE openroad -python -no_init -exit scripts/pin_meeting.py
import collections
import os
import sys

import odb
from openroad import Design, Tech

path = os.environ.get("CIVET_ODB", "")
if not os.path.isfile(path):
    sys.exit(f"pin_meeting: no database at '{path}' (CIVET_ODB)")
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()

POINTS = {odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VIA,
          odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.PATH,
          odb.dbWireDecoder.SHORT}


def wire_points(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return points
        if opcode in POINTS:
            x, y = decoder.getPoint()[:2]
            points.append((x, y))


def placed(transform, x, y):
    point = odb.Point(x, y)
    transform.apply(point)
    return point.getX(), point.getY()


pins = 0
with_access = 0
near = collections.Counter()
far = collections.Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    points = wire_points(net.getWire())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        pins += 1
        access = iterm.getPrefAccessPoints()
        if not access:
            continue
        with_access += 1
        transform = inst.getTransform()
        shapes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in ("M1", "M2"):
                    continue
                x0, y0 = placed(transform, box.xMin(), box.yMin())
                x1, y1 = placed(transform, box.xMax(), box.yMax())
                shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        points_on = [p for p in points
                     if any(s[0] <= p[0] <= s[2] and s[1] <= p[1] <= s[3] for s in shapes)]
        if not points_on:
            continue
        aps = [placed(transform, *ap.getPoint()[:2]) for ap in access]
        distance = min(abs(p[0] - a[0]) + abs(p[1] - a[1]) for p in points_on for a in aps)
        key = f"{inst.getMaster().getName().split('_')[0]}/{iterm.getMTerm().getName()}"
        if distance > 100:
            near[key] += 1
        if distance > 500:
            far[key] += 1
if with_access == 0:
    sys.exit("pin_meeting: the database holds no access points (not routed by detailed_route)")
print(f"pin_meeting: {pins} pins, {with_access} with a preferred access point")
print("pin_meeting: wire meets the pin over 0.5 um from it:",
      ", ".join(f"{k} {v}" for k, v in far.most_common(10)))
print("pin_meeting: over 0.1 um:", ", ".join(f"{k} {v}" for k, v in near.most_common(10)))
