include = ["signoff/civet_aie.limits.toml", "signoff/civet_aie.sources.toml"]
design = "design.json"

# The top reads every partition's GDS into its DRC, LVS and IR runs, about
# 150,000 cells flat, so each tool gets three times its default time.
patience = 3

# The database and GDS are the closing stage's (eco/top_closing.tcl,
# mk/closing.mk): the routed top with its last violations mended on the
# database, streamed with the partitions' own GDS and the kit's SRAMs as
# the partitions hold them.
[files]
synth = "build/civet_aie/results/asap7/civet_aie/base/1_2_yosys.v"
odb = "build/civet_aie/closing/results/asap7/civet_aie/base/6_final.odb"
gds = "build/civet_aie/closing/results/asap7/civet_aie/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/civet_aie.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/civet_aie_shift.sdc"]

# Scan ports in functional mode

# The specification budgets scan ports only for shift. They carry no data in
# functional mode, where they get about half a clk period each way.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Hardened partitions

[[macro]]
name = "civet_conv"
lef = "build/views/civet_conv.lef"
gds = "build/civet_conv/sram_vias/results/asap7/civet_conv/base/6_final.gds"
lib = { slow = "build/views/civet_conv_slow.lib", typical = "build/views/civet_conv_typical.lib", fast = "build/views/civet_conv_fast.lib" }
model = ["rtl/conv/*.sv"]

[[macro]]
name = "civet_contour"
lef = "build/views/civet_contour.lef"
gds = "build/civet_contour/sram_vias/results/asap7/civet_contour/base/6_final.gds"
lib = { slow = "build/views/civet_contour_slow.lib", typical = "build/views/civet_contour_typical.lib", fast = "build/views/civet_contour_fast.lib" }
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
