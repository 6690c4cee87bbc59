# civet_conv, second stepping

include = ["signoff/civet_conv.limits.toml", "signoff/civet_conv.sources.toml"]
design = "designs/civet_conv.json"

[vars]
base = "build/civet_conv/closing/results/asap7/civet_conv/base"
eco = "build/civet_conv/eco_sram_vias/results/asap7/civet_conv/base"

# The last round's database with its SRAM supply vias redrawn
# (mk/sram_vias.mk)
[files]
synth = "build/civet_conv/results/asap7/civet_conv/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Frozen since the base revision. clock_tree and placement are left out,
# because either one also fails on what the stepping allows: a resized clock
# cell, and existing cells moved up to 1%. scripts/eco_count.tcl holds the
# ECO to both rules (make eco-count-civet_conv).
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

# Modes

# The stepping's hold uncertainty (10 ps) and transition limits (100 ps
# data, 55 ps clock) tighten bars that the locked limits already hold, and
# no key can tighten those, so the ECO's SDC sets them. OpenSTA applies the
# clock-path limit to no pin, so sign-off holds clock pins to 100 ps too.
# The ECO script's own report (eco: final) measures them against 55 ps.
[[mode]]
name = "func"
sdc = ["constraints/civet_conv_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/civet_conv_eco.sdc"]
vars = { CIVET_MODE = "shift" }

# Port budgets

# Scan ports run straight to the top's pins, so they take the top's scan
# budget and the wire across the die.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

# Every link port is registered on both sides of a top channel. These
# budgets are the top's share of each link at the partition pin. The
# driver stands for the top's channel flops. The flow leaves it out of its
# copy of the SDC, from which the abstracts are written.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.110]
output_ns = [0.0, 0.080]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAMs

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The contour's stores, met only in the top's bench

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops and stitched in layout, and the RTL ties scan_out low."

# Crossings

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held at 0 in functional operation and changes only between shift and capture, with the clocks stopped."
