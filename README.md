# CIVET-AIE

CIVET-AIE is the aerial-image printability evaluator of a die-to-database
photomask inspection ASIC. For each candidate defect site it takes a 40x40
reference tile and the matching captured tile over two 64-bit AXI4-Stream
inputs, images both through four complex 9x9 scanner kernels, thresholds the
two 32x32 aerial images at the resist level and pairs their edges to 1/64
pixel. It grades the site by its worst edge-placement error and its missing
and extra edges, and emits one 64-bit defect record. The acquisition
front end's 512-bit stream crosses the block through two register stages.

The block is hardened on ASAP7 at 1.06 GHz as three levels: civet_conv
(placed four times, one kernel each), civet_contour and the top civet_aie,
with 24 SRAMs in all.

![civet_aie placed](runs/civet_aie_placed.png)

The picture shows the top after placement: the four convolution copies in
the corners, the contour partition in the middle (grey), and the top's own
cells in its four 12 um channels.

## Status

The design is not signed off. RTL, testbench, constraints and flow exist for
all three levels, and every level is placed on its designed floorplan with
setup met at SS. No level has a clock tree, routing or GDS yet, so the full
`signoff run` has not been made and the base and ECO revisions are not
delivered. The open items are in `signoff/pending` and below.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 0.943 ns | placed WNS +141.4 ps (civet_conv), +145.5 ps (civet_contour), +78.2 ps (civet_aie, clk), ideal clocks | placement runs in `runs/`, 5ecd3e6, 5bde34c, 280a433 |
| stream clock at SS | 1.000 ns | placed WNS +186.8 ps | top placement, 280a433 |
| site latency x lanes | at most 88,000 | 21,263 x 4 = 85,052 | bench `test=workload`, b7a01b3 |
| sizing parameter P | 3 to 5 | 4 | |
| cells | 23,000 conv, 19,000 contour, 10,000 top | 27,161, 20,480, 7,687 at synthesis | final-RTL synthesis, 5ecd3e6, 5bde34c, 280a433 |
| cells as placed | about 121,000 | 136,811 at synthesis (four conv copies) | as above |
| SRAMs | 24 | 24 | |
| utilization (routed) | 52% conv, 54% contour | 38.5% and 49.7% at placement | not routed |
| top channel width | at most 12 um | 11.988 um (cw, ce), 11.880 um (hw, he) | `make check-channels`, 280a433 |
| max transition | 140 ps data, 70 ps clock | no violation at placement, no clock tree yet | top placement, 280a433 |
| SLVT share | at most 25% of cells | 0% (the flow loads LVT and RVT only) | flow settings |
| hold-buffer area | under 10% of cell area | not measured, no hold repair yet | |
| static IR drop | 3% per rail (1% per partition, 2% top) | not measured | |
| sign-off | SIGNOFF PASS at every level | lock, design, bench and mutants pass at every level, coverage at the top; `--early` is PARTIAL with no failure at every level | CI and `--early` runs on the placed databases, this commit |

The testbench passes all nine runs against the reference model. Mutants catch
26 of 30 drawn over all modules and 17 of 20 in control logic at the top.

## Build and test

The test command, which `.ci/run` calls after setting up its environment,
is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at every level, the
flow through global placement of civet_conv with the flow's own checks, the
`signoff run --early` constraint and tap checks on every level, and the
floorplan and scan check on the placed partition. It takes about 15 to 20
minutes on eight cores.

The flow is driven by make, one stage at a time per level:

    make place-civet_conv place-civet_contour   # partitions, under build/LEVEL
    make views                                  # their LEF and Liberty for the top
    make place-civet_aie                        # the top on those views
    make pictures                               # layout pictures in runs/

A stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Tools

| tool | used for |
|---|---|
| signoff 1.6d (the machine's sign-off command) | every sign-off check, configured in `signoff/` |
| OpenROAD-flow-scripts with the asap7 platform, in `$FLOW_HOME` | synthesis, floorplan, placement and views |
| OpenROAD and Yosys with read_slang | flow steps and the project's own checks |
| Verilator 5 | testbench and reference model |
| KLayout | layout pictures |
| Python 3 with NumPy | the model's independent cross-check (`model/check`) |
| GNU make, bash, perl | the Makefile and CI |

`.ci/run` installs make if it is missing and fails when any other tool is
absent.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common` (package and wrappers), `conv`, `contour`, `top` |
| `model/` | reference model package and its cross-check |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS settings and Tcl hooks per level, and the shared library |
| `signoff/` | sign-off configuration per level, the locked limits and the open items |
| `scripts/` | the project's own target checks |
| `doc/` | specification, interface, implementation and integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- Clock trees, routing, GDS and the full sign-off run at every level.
- Scan shift simulation through every chain, the four-state reset
  simulation, flat timing and the measured targets (utilization on the
  routed database, clock transition, hold-buffer area, IR drop).
- civet_contour places at 49.7%, above the placement window, because its
  width is fixed by its facing stores and the die height by the convolution
  partitions.
- The requirements' cell estimates are exceeded by civet_conv (27,161
  against 23,000) and the contour (20,480 against 19,000), and the top is
  below them (7,687 against 10,000). P stays at 4 because P = 3 leaves
  under 20 cycles of latency margin, so the specification now plans the
  synthesized sizes.
- The ECO stepping has not started.
