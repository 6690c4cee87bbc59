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

The design is not signed off. Both partitions pass sign-off in record runs
on the specified outlines, in the base revision and in the second stepping
(ECO), and the project's own checks pass at both except the base's own
50 ps clock transition target. The top is built to its end by make, its
last violations are mended by a scripted closing stage on the routed
database, and the GDS that sign-off reads merges only the partitions' own GDS. Its
record run has not ended yet. In the fifth pass the machine stopped during
it, after every check that had finished had passed, slack included. In the
sixth, a rebuild of every level from an empty build folder, the closing
stage's detailed route stopped twice at pins without an access point and
was still routing when the pass ended. The top's second stepping is
written (`mk/top_eco.mk`) and has not run. The open items are in
`signoff/pending` and at the end of this page, and release 1.0 is not
named.

![civet_conv routed](runs/civet_conv_routed.png)

![civet_aie routed](runs/civet_aie_routed.png)

Figures come from the sixth pass (`runs/sixth_pass.rst`), in which every
level was rebuilt by make from an empty build folder. Sign-off figures are
those of the `signoff run --record` rows in `runs/signoff.csv`; the
partitions' base rows were written in earlier passes and read the same in
this one.

| target (specification) | limit | base revision: measured | second stepping (ECO): measured | run, commit |
|---|---|---|---|---|
| core clock at SS | 0.943 ns | sign-off setup +111.3 ps (civet_conv), +141.4 ps (civet_contour), -4.2 ps (civet_aie, the flow's database, fifth pass record run), +4.5 ps after the closing stage on the flow's extraction, whose cut-off sign-off run passed slack (civet_aie) | +52.4 ps (civet_conv), +137.6 ps (civet_contour), civet_aie not run | record runs, sixth pass |
| hold at FF | 0 ps (ECO: with 10 ps of uncertainty) | sign-off hold +16.1 ps, +16.1 ps, +2.2 ps (civet_aie, the flow's database) | +10.0 ps, +10.2 ps, civet_aie not run | record runs, sixth pass |
| stream clock at SS | 1.000 ns | within the top's slack above, which sign-off takes over both clocks and modes | as the base | top record run |
| site latency x lanes | at most 88,000 | 21,265 x 4 = 85,060 | unchanged function | bench `test=workload`, sign-off figures |
| sizing parameter P | 3 to 5 | 4 | 4 | |
| cells | 23,000 conv, 19,000 contour, 10,000 top | 27,156, 20,456, 7,812 at synthesis | unchanged netlist function | sign-off `synth_cells` |
| SRAMs | 24 | 24 | 24 | |
| utilization (routed, specification's definition) | 52% conv, 54% contour | 52.6% (civet_conv), 54.1% (civet_contour) | | `make check-floorplan-LEVEL`, sixth pass |
| die area (locked goals) | at most 10,500, 9,700 and 60,500 um2 | 10,370, 9,500 and 59,945 um2 | frozen | sign-off `die_area_um2` |
| top channel width | at most 12 um | 11.88 um in all four channels (the fifth pass's closing database) | frozen | `make check-channels`, sixth pass |
| max transition, data | 140 ps (ECO: 100 ps) | no pin over at the partitions; 3 pins over on the flow's database (146.7 ps), 138.7 ps after the closing stage (its report, fifth pass) at the top | 99.9 ps (civet_conv), 99.8 ps (civet_contour), civet_aie not run | sign-off electrical; the rounds' end reports |
| max transition, clock | 70 ps (ECO: 55 ps); the base is built for 50 ps at SS | 63.0 ps (civet_conv, a lane gate's leaf buffer), 54.6 ps (civet_contour) at SS, and at the top 56.3 ps on the flow's extraction after the closing stage (fifth pass; 59.0 ps in the sixth); the 50 ps base target is missed at the partitions | 54.5 ps, 54.7 ps, civet_aie not run | `make clock-report-LEVEL`, `make own-checks-eco-LEVEL` |
| SLVT share | at most 25% of cells | 0% at every level | 0% | `make check-cells-LEVEL` |
| hold-buffer area | under 10% of cell area | 5.61% (3,344 buffers), 6.03% (2,840), 3.75% (804) at the top, on the fifth pass's closing database | 5.66% (3,403), 5.96% (2,857), civet_aie not run | `make check-cells-LEVEL`, `make own-checks-eco-LEVEL` |
| ECO size per partition | at most 3% added, 1% moved | | civet_conv 462 added (1.39%), 36 moved (0.11%); civet_contour 742 added (2.77%), 14 moved (0.05%) | `make eco-count-LEVEL` |
| static IR drop | 1% per partition, 2% at the top, 3% per rail in all | 0.57% (civet_conv), 0.49% (civet_contour) on the worse rail, fed at their landing points; under 2% on both rails at the top (sign-off ir, fifth pass record run of the flow's database); summed over the levels 17.2% (VDD) and 18.9% (VSS) in the second pass, before the top's grid was redrawn, and not rerun since | | sign-off ir; `make ir-sum` |
| flat timing (both modes, SS and FF) | setup and hold met | second pass: setup -69.6 ps at SS, hold -1.41 ps at FF; not rerun, because it reads sign-off's outputs of the closing database | not run | `make flat-timing` |
| scan | every flop on a chain, four chains per partition, 24 at the top | 3,423 and 3,662 flops on 4 chains at each partition, 24 chains over all 2,841 top registers (the fifth pass's closing database); shift simulation passes on every chain | | `make scan-shift-LEVEL` |
| coverage | 90% of lines and branches | 100%/100% (civet_conv), 100%/100% (civet_contour), 99.8%/99.8% (civet_aie) | | sign-off coverage, CI run of 05db47c |
| sign-off | SIGNOFF PASS at every level | civet_conv PASS, civet_contour PASS, civet_aie FAIL on the flow's database (fifth pass: slack, electrical, lvs, drc), no ended run of the closing database | civet_conv_eco PASS, civet_contour_eco PASS, civet_aie_eco not run | `runs/signoff.csv` |

The testbench passes all twelve runs against the reference model. In the CI
run of 05db47c the mutants check caught 29 of 30 drawn mutants at
civet_conv, 27 of 30 at civet_contour and 27 of 30 at the top (18 of 20 in
control logic); the bench steps of 451795a then killed civet_conv 11 and
civet_contour 0 and 10 (`signoff run --only bench,mutants` on each
partition, `runs/sixth_pass.rst`).

### RTL freeze

The RTL is frozen at commit cf2cc8d, which carries the fixes of the second
review (DR-12 to DR-15). Every later RTL change names in its commit message
the report, review finding or failing test that calls for it. One such
change followed: the contour merge's carry hold register was removed
(d5bf9d4), because a test showed that it is never set. From the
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
    make closing-civet_aie                      # the top's last violations mended on its database
    make eco                                    # the partitions' second stepping
    make eco-civet_aie                          # the top's second stepping
    make pictures                               # layout pictures in runs/
    make handoff handoff-eco handoff-eco-civet_aie   # GDS, LEF, Liberty, netlist, SPEF, SDC
    make signoff                                # all of it, sign-off and the own checks

`make signoff` rebuilds every level from a clean checkout, runs `signoff
run` on the partitions and then the top, then the project's own checks
(utilization, channel width, SLVT share, hold-buffer area, clock
transition and clock reports, scan shift simulation through every chain,
the four-state reset simulation in Icarus, flat timing across the levels
and the IR drop summed over them), and then the second stepping with its
sign-off and checks, partitions first. It runs outside CI. In the sixth
pass the base revision took about four hours on 15 cores, with the
partitions side by side at 8 threads each. A stage reruns when the content
of its inputs changes. `build/` may be a link to a cache folder.

The hand-off sets land in `build/handoff/LEVEL` (base) and
`build/handoff/LEVEL_eco` (second stepping); `doc/integration.rst` lists
them by revision.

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

- The top's record run of the closing database. In the sixth pass the
  closing stage's detailed route stopped with DRT-1231 at the scan enable
  pins of two stream stage flops in u_ce
  (`u_ce_stream_stage2/data_out[49]$_DFF_P_/SE`, then
  `u_ce_stream_stage1/data_out[65]$_DFF_P_/SE` in the first rerouting
  session); the fifth pass stopped once, at another such pin in the same
  stage. The stage removes the wires around each named pin and routes
  again, up to three times. All three flops stand in the ce channel's
  westmost column of cells (x = 175.5 um), 1.2 um from the contour
  partition's edge, and none stands near the stage's edits, so the next attempt
  keeps that column free of scan flops or moves them by a site before the
  stage routes.
  Flat timing, the IR sum over the levels and the top's clock report read
  sign-off's outputs of that database and were not rerun.
- The top's second stepping (`make eco-civet_aie`, two rounds at 100 ps
  and 55 ps with 10 ps of hold uncertainty, timed with the partitions'
  second-stepping views, and `signoff/civet_aie_eco.toml`) is written and
  has not run, because it starts from the closing database.
- Clock transition at SS is 63.0 ps at a civet_conv lane gate's leaf buffer
  and 54.6 ps at a civet_contour leaf buffer, under the 70 ps limit and
  over the base's own 50 ps target. The gated trees are built for 45 ps on
  the M5 wire estimate, and their extracted leaf nets come out longer. The
  second stepping reaches 55 ps at both by resizing (54.5 and 54.7 ps).
- The requirements' cell estimates are exceeded by civet_conv (27,156
  against 23,000) and the contour (20,456 against 19,000), and the top is
  below them. P stays at 4 because P = 3 leaves under 20 cycles of latency
  margin, so the specification plans the synthesized sizes.
- The flow's own stream of the top still merges the SRAM pin metal
  (`build/sram_pins.gds`); the signed-off GDS is the closing stage's, which
  merges only the partitions' own GDS. Changing the flow's setting would
  rebuild the top from its tree.
- `duplicates` finds the closing stage's result writing in
  `eco/top_closing.tcl` close to that of `eco/round.tcl`, and its
  rerouting near a named pin close to a loop in `eco/lib.tcl`. They were
  left apart, because moving either into `eco/lib.tcl` would change the
  partitions' round inputs and rebuild their second stepping.
- Mutant survivors that no test at the block's ports can kill: at the top
  18 (an index bit that Verilator truncates), 23 (a clock gate's test
  enable, seen only in power), 26 (a one-cycle reset extension while every
  input it could move is still at its reset value), 92 (the same total on
  the same edge, since returns come 81 cycles apart) and 96 (a stale return
  valid after reset, ignored until a site starts after a full load); at
  civet_contour 15 (bit 32 of the join's held reference inverted on load,
  on u_conv1's copy, which arrives one cycle early and is restored on the
  hold path before the pair adders read it). civet_conv 11 and
  civet_contour 0 and 10 are killed by bench steps added in this pass.
- The wrap of the SITES and ERRORS counters is not tested: both are 32-bit
  counters that only reset clears, and the bench cannot preset them.
- The testbench holds twelve runs, the most that sign-off's bench check
  takes, so the newer cases (an asynchronous host clock, distinct column
  carries, tags 32,768 apart, the mutant steps) are steps inside existing
  runs.
