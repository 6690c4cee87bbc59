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

The design is not signed off as a whole. In the second pass both
partitions were rebuilt from synthesis to GDS and reach SIGNOFF PASS in a
full `signoff run` (record runs in `runs/signoff.csv`). The top is built
on their views and routed to GDS, with one router violation left (an M2
spacing at a partition's edge), and fails its first full `signoff run` on
clock slews and port skew from one tree branch that crosses the contour
partition, one functional-mode scan path (-12.9 ps), two hold endpoints
(-1.4 ps), an IR drop of 17 to 18% at the contour partition's middle, two
DRC rules in its own cell and one router violation
(`runs/civet_aie_second_pass.rst`). Flat timing and the IR sum over the
levels have run and fail (open items). The RTL is frozen (below). The open items are in
`signoff/pending` and at the end of this page, and the base and ECO
revisions are not delivered.

![civet_conv routed](runs/civet_conv_routed.png)

![civet_aie routed](runs/civet_aie_routed.png)

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 0.943 ns | sign-off setup +12.4 ps (civet_conv), +133.0 ps (civet_contour); civet_aie -12.9 ps (one scan path in functional mode, budgeted by the project) | partition sign-off record runs, d7bd521 (`runs/second_pass.rst`) |
| hold at FF | 0 ps | sign-off hold +12.0 ps (civet_conv), +16.4 ps (civet_contour); civet_aie -1.4 ps (two partition outputs into the top) | as above |
| stream clock at SS | 1.000 ns | no strm_clk path fails at sign-off in either mode (the top's slack misses are all in clk) | |
| site latency x lanes | at most 88,000 | 21,265 x 4 = 85,060 | bench `test=workload`, cf2cc8d |
| sizing parameter P | 3 to 5 | 4 | |
| cells | 23,000 conv, 19,000 contour, 10,000 top | 27,156, 20,779, 7,817 at synthesis | sign-off `synth_cells`, second pass |
| SRAMs | 24 | 24 | |
| utilization (routed, specification's definition) | 52% conv, 54% contour | 42.5% and 55.8% | `make check-floorplan-LEVEL`, second pass |
| top channel width | at most 12 um | 11.988 um (cw, ce), 11.880 um (hw, he) | `make check-channels`, 280a433 |
| max transition | 140 ps data, 70 ps clock | data: no pin over at either partition (sign-off electrical); clock at SS: 113.4 ps (civet_conv, at the tree's first buffer behind the clk port) and 85.4 ps (civet_contour, at an SRAM pin buffer); at FF 61.6 and 49.5 ps; civet_aie: 64 clock pins over 140 ps at SS (worst 269.2 ps) on one tree net across the contour partition | sign-off electrical, `make clock-report-LEVEL`, second pass |
| SLVT share | at most 25% of cells | 0% at both partitions (the flow loads LVT and RVT only); 0% at the top | `make check-cells-LEVEL` |
| hold-buffer area | under 10% of cell area | 4.76% (civet_conv, 2,812 buffers), 6.02% (civet_contour, 2,871); civet_aie 10.37% (3,401 buffers), over the target | `make check-cells-LEVEL`, second pass |
| static IR drop | 3% per rail (1% per partition, 2% top) | 0.82% (civet_conv), 0.58% (civet_contour), fed at the landing points; civet_aie 16.8% (VDD) and 18.3% (VSS) at the contour partition's middle; summed over the levels 17.2% (VDD) and 18.9% (VSS) (`make ir-sum`) | sign-off record runs; the top's first sign-off run |
| scan | every flop on a chain, four chains per partition, 24 at the top | 100% of 3,423 and 3,679 flops on 4 chains each, shifted through the final netlists; the top: 24 chains over all 2,841 of its registers, the twelve partition chains passed through, shift simulation through the final netlists of all three levels passes on every chain | `make scan-shift-LEVEL`, second pass |
| coverage | 90% of lines and branches | 100%/100% (civet_conv), 99.6%/99.6% (civet_contour), 99.6%/99.6% (civet_aie) | sign-off coverage |
| sign-off | SIGNOFF PASS at every level | civet_conv PASS, civet_contour PASS; civet_aie FAIL (slack, electrical, clocks, ir; see the open items) | `runs/signoff.csv` |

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

- civet_aie misses sign-off. Its tree drives ten leaf buffers of ce from a
  buffer in cw across the contour partition (clknet_3_7__leaf_clk_regs),
  which breaks the 140 ps slew limit at 64 clock pins and the port skew
  limit at 20 port registers; the tree's clusters need to stay within a
  channel. The IR drop at the contour partition's middle (17 to 18%) was
  not analysed. One functional-mode scan path misses by 12.9 ps and two
  hold endpoints by 1.4 ps; an ECO round on the routed database is the
  planned fix for those. The hold buffers take 10.37% of the top's cell
  area, over the 10% target.
- Flat timing across the levels (`make flat-timing`, each level's final
  netlist and sign-off SPEF) fails in functional mode at SS: WNS -69.6 ps
  at 1,039 of 62,977 endpoints, 56.7 ps worse than the top's own sign-off,
  because the partitions' clock pins are reached at 161 to 218 ps while the
  top's registers average 370 ps. Hold at FF reads -1.41 ps at the same two
  endpoints as sign-off; shift mode at SS passes (+540.8 ps).
- The IR drop summed over the levels (`make ir-sum`) is 17.2% on VDD and
  18.9% on VSS at the contour partition, against 3% per rail; the top's
  own share is 6% even in the channels, so its mesh and bumps need to be
  redrawn.
- The top's DRC (135 of 672 windows run by the deck) finds 1,152 M4.W.3
  and 143 M6.W.2 markers in its own cell near the channels' north ends,
  and the router left one M2 spacing violation; none was analysed. The
  top's figures are not yet recorded in `runs/signoff.csv`.
- Clock transition at SS is over the 70 ps limit at one pin of each
  partition: 113.4 ps at civet_conv's first tree buffer, whose input net
  runs 66 um from the clk port behind the SDC's BUFx2 driving cell, and
  85.4 ps at civet_contour's BUFx4 that drives the u_store/u_cap_rows SRAM
  clock pin (25 fF). A buffer at the port and a larger SRAM pin buffer are
  clock-cell changes that the ECO stepping allows; neither is made.
- civet_conv ends at 42.5% utilization against 52%, because its outline is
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
