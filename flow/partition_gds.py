# A partition's GDS with the pin metal of the kit's SRAMs in its SRAM cells
#
# The partition's own stream holds the kit's SRAMs as empty cells, and the
# top's stream fills them with flow/sram_pins.py's pin metal. Sign-off holds
# each partition cell in the top's GDS to its library's GDS, so the library
# view gets the same metal: each SRAM cell that the partition places takes
# the shapes of its namesake in the pin file, and nothing else changes.
import os
import pya

source = os.environ["CIVET_GDS"]
layout = pya.Layout()
layout.read(source)
pins = pya.Layout()
pins.read(os.environ["CIVET_SRAM_PINS"])
if abs(layout.dbu - pins.dbu) > 1e-12:
    raise SystemExit(f"partition_gds: database units differ ({layout.dbu}, {pins.dbu})")

filled = 0
for pin_cell in pins.each_cell():
    cell = layout.cell(pin_cell.name)
    if cell is None:
        continue
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            raise SystemExit(f"partition_gds: {pin_cell.name} in {source} is not empty")
    for index in pins.layer_indexes():
        info = pins.get_info(index)
        cell.shapes(layout.layer(info)).insert(pin_cell.shapes(index))
    filled += 1
    print(f"partition_gds: {pin_cell.name} filled with {sum(pin_cell.shapes(i).size() for i in pins.layer_indexes())} shapes")
if filled == 0:
    raise SystemExit(f"partition_gds: no SRAM cell of the pin file in {source}")

layout.write(os.environ["CIVET_OUT"])
