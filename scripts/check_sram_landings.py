# Stand-in for the top's drc rule M4.W.3 (signoff/pending, 'tool:' row).
#
# At a partition, sign-off's drc draws the kit's SRAMs, which have no
# layout, as their LEF pins, and the partitions' via plates on the SRAM
# supply strips pass. At the top it does not draw the SRAMs inside the
# partitions, so those plates stand alone and break M4.W.3. This check
# reads the top's drc markers of that rule and passes only if every marker
# lies on the M4 supply or pin metal of an SRAM, placed where the
# partitions place it in the top's GDS. Any other marker fails it, as does
# a missing file, an unparsed line or an empty list of SRAM instances.
#
# Run: CIVET_GDS=TOP.gds CIVET_MARKERS=violations.txt
#      CIVET_SRAM_PINS=build/sram_pins.gds [CIVET_RULE=M4.W.3]
#      klayout -zz -r scripts/check_sram_landings.py
import os
import re
import sys

import pya

M4 = (40, 0)


def fail(message):
    print(f"FAIL  sram_landings  {message}")
    print("CHECK FAIL")
    sys.exit(1)


paths = {}
for name in ("CIVET_GDS", "CIVET_MARKERS", "CIVET_SRAM_PINS"):
    paths[name] = os.environ.get(name, "")
    if not os.path.isfile(paths[name]):
        fail(f"no file at '{paths[name]}' ({name})")
rule = os.environ.get("CIVET_RULE", "M4.W.3")

# The SRAMs' M4 metal, from the views' pin cells
pins = pya.Layout()
pins.read(paths["CIVET_SRAM_PINS"])
pin_layer = pins.find_layer(*M4)
sram_metal = {}
for cell in pins.each_cell():
    if pin_layer is not None:
        region = pya.Region(cell.begin_shapes_rec(pin_layer))
        if not region.is_empty():
            sram_metal[cell.name] = region
if not sram_metal:
    fail(f"no M4 pin metal in {paths['CIVET_SRAM_PINS']}")

# Every placed SRAM in the top's hierarchy, its metal moved into place
top = pya.Layout()
top.read(paths["CIVET_GDS"])
scale = pins.dbu / top.dbu
placed = pya.Region()
instances = 0
walk = top.top_cell().begin_instances_rec()
while not walk.at_end():
    name = walk.inst_cell().name
    if name in sram_metal:
        trans = walk.trans() * walk.inst_trans()
        placed.insert(sram_metal[name].transformed(pya.ICplxTrans(scale)).transformed(trans))
        instances += 1
    walk.next()
if instances == 0:
    fail(f"no SRAM cell placed in {paths['CIVET_GDS']}")
placed.merge()

# The rule's markers: RULE x0 y0 x1 y1 in um
markers = 0
outside = []
number = re.compile(r"-?\d+(?:\.\d+)?")
with open(paths["CIVET_MARKERS"]) as text:
    for line in text:
        fields = line.split()
        if not fields or fields[0] != rule:
            continue
        if len(fields) != 5 or not all(number.fullmatch(f) for f in fields[1:]):
            fail(f"unparsed line: {line.strip()}")
        x0, y0, x1, y1 = (float(f) for f in fields[1:])
        markers += 1
        middle = pya.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
        probe = pya.Region(pya.Box(middle.to_itype(top.dbu), middle.to_itype(top.dbu)).enlarged(1, 1))
        if probe.interacting(placed).is_empty():
            outside.append(f"({x0:.3f}, {y0:.3f})")
if markers == 0:
    fail(f"no {rule} marker in {paths['CIVET_MARKERS']}")

print(f"NOTE  {instances} SRAM instances placed, {markers} {rule} markers read")
if outside:
    fail(f"{len(outside)} of {markers} {rule} markers off the SRAMs' M4 metal: {', '.join(outside[:5])}")
print(f"PASS  sram_landings  all {markers} {rule} markers lie on the M4 metal of the {instances} SRAMs")
print("CHECK PASS")
