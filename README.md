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

The design is not signed off. Both partitions are routed to GDS and have
had a full `signoff run`: DRC, LVS, equivalence, crossings, power, IR drop,
gate-level simulation and coverage pass, and both fail on slews at SS,
civet_conv also on one 4 ps hold miss and its scan-enable bound. The top
is built on their views through the clock tree, and its global routing
still overflowed at the stream ends when this pass ended, so it has no
routed database, GDS or sign-off run yet (`runs/civet_aie_first_pass.rst`).
The RTL is frozen (below). The open items are in
`signoff/pending` and at the end of this page, and the base and ECO
revisions are not delivered.

![civet_conv routed](runs/civet_conv_routed.png)

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 0.943 ns | sign-off setup -34.1 ps (civet_conv, scan_en bound only), +42.6 ps (civet_contour); the top after its tree +3.2 ps (flow, estimated parasitics) | partition sign-off runs, af2b2c4 (`runs/partitions_first_pass.rst`) |
| hold at FF | 0 ps | -4.1 ps (civet_conv, one SRAM input), +5.4 ps (civet_contour); the top after its tree +9.8 ps (flow) | as above |
| stream clock at SS | 1.000 ns | not measured after placement (+192.0 ps there) | |
| site latency x lanes | at most 88,000 | 21,265 x 4 = 85,060 | bench `test=workload`, cf2cc8d |
| sizing parameter P | 3 to 5 | 4 | |
| cells | 23,000 conv, 19,000 contour, 10,000 top | 27,156, 20,779, 7,817 at synthesis | sign-off `synth_cells`, af2b2c4 |
| SRAMs | 24 | 24 | |
| utilization (routed, specification's definition) | 52% conv, 54% contour | 41.4% and 53.5% | `make check-floorplan-LEVEL`, af2b2c4 |
| top channel width | at most 12 um | 11.988 um (cw, ce), 11.880 um (hw, he) | `make check-channels`, 280a433 |
| max transition | 140 ps data, 70 ps clock | data: 88 pins (civet_conv) and 22 pins (civet_contour) over at SS; clock: 122.8 ps and 85.6 ps at SS, at the SRAM clock buffers | sign-off electrical, `make clock-report-LEVEL`, af2b2c4 |
| SLVT share | at most 25% of cells | 0% at every level (the flow loads LVT and RVT only) | `make check-cells-LEVEL` |
| hold-buffer area | under 10% of cell area | 2.65% (civet_conv), 1.87% (civet_contour); the top after its tree +9.8 ps (flow)BUF | `make check-cells-LEVEL`, af2b2c4 |
| static IR drop | 3% per rail (1% per partition, 2% top) | 0.82% (civet_conv), 0.58% (civet_contour), fed at the landing points; the top not measured | partition sign-off runs |
| scan | every flop on a chain, four chains per partition, 24 at the top | 100% of 3,423 and 3,679 flops on 4 chains each; the top 100% of 20,212 flops on 24 chains (855 to 920 flops in clk, 514 and 515 in strm_clk), none ending on a synchronizer's first stage; shift simulation passes on the partitions' final netlists and on the top after its tree linked with them | `make scan-shift-LEVEL` (the top with `SCAN_STAGE=4_cts`) |
| coverage | 90% of lines and branches | 100%/100% (civet_conv), 99.6%/99.6% (civet_contour), 99.6%/99.6% (civet_aie) | sign-off coverage |
| sign-off | SIGNOFF PASS at every level | civet_conv FAIL (slack, electrical), civet_contour FAIL (electrical); civet_aie not run | `runs/signoff.csv` |

The testbench passes all twelve runs against the reference model. Mutants
catch 27 of 30 drawn over all modules and 18 of 20 in control logic at the
top, in the CI run of this commit's bench.

### RTL freeze

The RTL is frozen at commit cf2cc8d, which carries the fixes of the second
review (DR-12 to DR-15). Every later RTL change names in its commit message
the report, review finding or failing test that calls for it. From the
freeze on, CI also runs the coverage check at every level.

## Build and test

The test command, which `.ci/run` calls after setting up its environment,
is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the
flow through global placement of civet_conv with the flow's own checks, the
`signoff run --early` constraint and tap checks on every level, and the
floorplan and scan check on the placed partition. It takes about 15 to 20
minutes on eight cores.

The flow is driven by make, one stage at a time per level:

    make final-civet_conv final-civet_contour   # partitions to GDS, under build/LEVEL
    make views                                  # their LEF and Liberty for the top
    make final-civet_aie                        # the top on those views
    make pictures                               # layout pictures in runs/
    make handoff                                # GDS, LEF, Liberty, netlist, SPEF, SDC
    make signoff                                # all of it, sign-off and the own checks

`make signoff` rebuilds every level from a clean checkout, runs `signoff
run` on the partitions and then the top, and then the project's own
checks: utilization, channel width, SLVT share, hold-buffer area, clock
transition and clock reports, scan shift simulation through every chain,
the four-state reset simulation (Icarus), flat timing across the levels
and the IR drop summed over them. It runs outside CI and takes about three
hours on eight cores. A stage reruns when the content of its inputs
changes. `build/` may be a link to a cache folder.

## Tools

| tool | used for |
|---|---|
| signoff 1.6d (the machine's sign-off command) | every sign-off check, configured in `signoff/` |
| OpenROAD-flow-scripts with the asap7 platform, in `$FLOW_HOME` | synthesis to GDS and the partitions' views |
| OpenSTA (`sta`) | flat timing across the levels |
| OpenROAD and Yosys with read_slang | flow steps and the project's own checks |
| Verilator 5 | testbench, reference model and scan shift simulation |
| Icarus Verilog 13 | four-state reset simulation (`make four-state-LEVEL`) |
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

- civet_aie is built on the routed partitions' views through the clock
  tree, and global routing still overflows where each half of the stream
  fans in from its pins to its channel. Its detailed routing, GDS and
  sign-off run were not reached in this pass, so the top's timing, IR
  drop, flat timing and the IR sum over the levels are not measured.
- The partitions miss sign-off on slews at SS (88 and 22 pins), civet_conv
  also on its scan-enable bound (-34.1 ps, an SDC fault that the top has
  already dropped) and on one hold path (-4.1 ps), and on two unbuffered
  scan outputs. The corrected SDC and a slew margin in repair after global
  routing are committed (ccb4372) but the partitions are not rebuilt with
  them yet. The unbuffered scan outputs and the hold miss need a port
  buffer after scan stitching and an ECO round on the routed databases.
- The SRAM clock buffers stand at the SRAM pins, at the end of feeds of
  40 um or more, and their inputs reach 122.8 ps (civet_conv) and 85.6 ps
  (civet_contour) of transition at SS, over the 70 ps limit. Moving them
  beside the leaf buffer only moved the slow edge to the SRAM pin (78 to
  211 ps at the tree stage, even with a BUFx24); the branch needs
  repeaters.
- civet_conv ends at 41.4% utilization against 52%, because its outline is
  larger than its cells need.
- The requirements' cell estimates are exceeded by civet_conv (27,156
  against 23,000) and the contour (20,779 against 19,000), and the top is
  below them. P stays at 4 because P = 3 leaves under 20 cycles of latency
  margin, so the specification plans the synthesized sizes.
- The flow's scan stitching guarded chain ends by a name match on
  ``stage1``, which also matched the stream stage flops; it now matches the
  register's own name (ccb4372). The scan shift check catches a chain that
  ends on a synchronizer's first stage either way.
- Mutants 18 (an index bit that Verilator truncates), 23 (a clock gate's
  test enable, seen only in power or shift), 26, 92 and 96 (equivalent at
  the block's ports) survive; no test can kill them as the bench stands.
- The ECO stepping has not started.
