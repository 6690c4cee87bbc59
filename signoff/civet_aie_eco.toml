# civet_aie, second stepping

include = ["signoff/civet_aie.limits.toml", "signoff/civet_aie.sources.toml"]
design = "design.json"

# As the base revision's run: about 150,000 cells flat in DRC, LVS and IR
patience = 3

[vars]
base = "build/civet_aie/closing/results/asap7/civet_aie/base"
eco = "build/civet_aie/eco_final/results/asap7/civet_aie/base"

# The round's database and GDS (mk/top_eco.mk), streamed with the
# partitions' second-stepping GDS
[files]
synth = "build/civet_aie/results/asap7/civet_aie/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Frozen since the base revision, as at the partitions: clock_tree and
# placement are left out, because either one also fails on what the
# stepping allows (a resized clock cell, existing cells moved).
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

# Modes

# The stepping's hold uncertainty (10 ps) and transition limits (100 ps
# data, 55 ps clock) tighten bars that the locked limits already hold, and
# no key can tighten those, so the ECO's SDC sets them, as at the
# partitions. The clock limit is measured by make own-checks-eco-civet_aie.
[[mode]]
name = "func"
sdc = ["constraints/civet_aie_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/civet_aie_eco.sdc"]
vars = { CIVET_MODE = "shift" }

# Scan ports in functional mode

# The specification budgets scan ports only for shift. They carry no data in
# functional mode, where they get about half a clk period each way.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Hardened partitions: their second-stepping views and runs

[[macro]]
name = "civet_conv"
lef = "build/handoff/civet_conv_eco/civet_conv.lef"
gds = "build/civet_conv/eco_sram_vias/results/asap7/civet_conv/base/6_final.gds"
lib = { slow = "build/handoff/civet_conv_eco/civet_conv_slow.lib", typical = "build/handoff/civet_conv_eco/civet_conv_typical.lib", fast = "build/handoff/civet_conv_eco/civet_conv_fast.lib" }
report = "build/signoff/civet_conv_eco/report.json"
model = ["rtl/conv/*.sv"]

[[macro]]
name = "civet_contour"
lef = "build/handoff/civet_contour_eco/civet_contour.lef"
gds = "build/civet_contour/eco_sram_vias/results/asap7/civet_contour/base/6_final.gds"
lib = { slow = "build/handoff/civet_contour_eco/civet_contour_slow.lib", typical = "build/handoff/civet_contour_eco/civet_contour_typical.lib", fast = "build/handoff/civet_contour_eco/civet_contour_fast.lib" }
report = "build/signoff/civet_contour_eco/report.json"
model = ["rtl/contour/*.sv"]

# SRAMs inside the partitions

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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
scheme = "reset"
from = ["rst_n", "strm_rst_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and passes a two-flop synchronizer in its own domain before it acts as a synchronous reset."

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "The register request comes from the host's clock and is synchronized into clk by two flops. reg_we, reg_addr and reg_wdata are held stable while it is high."

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held at 0 in functional operation and changes only between shift and capture, with the clocks stopped."
