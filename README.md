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

The design is not signed off. Release 1.1 is named below with what stays
open. Both partitions pass sign-off in record runs on the specified
outlines, in the base revision and in the second stepping (ECO). The top
is built by make, its last violations are mended by a scripted closing
stage on the routed database, and in the eighth pass the record run of
that closing database gave SIGNOFF OPEN: 28 checks passed (slack +10.9 ps
setup at SS and +4.8 ps hold at FF, electrical, routing, lvs, ir, clocks
and mutants among them) and drc is open on one rule, M4.W.3 (1,270
markers at the partitions' via plates on the kit SRAMs' supply strips,
which sign-off draws at each partition but not at the top). That is a
'tool:' row in `signoff/pending`, and `make check-sram-landings` stands in
for it and passes. The M6.W.3 markers of the seventh pass are mended.
Flat timing, the IR sum over the levels, the clock reports, scan shift and
the four-state reset pass on the top's closing database. The top's second
stepping, with the partitions' second-stepping masters in its database,
met every limit on its own extraction (setup +18.3 ps, hold +1.2 ps with
10 ps of uncertainty, data 99.3 ps, clock 54.7 ps), and in the ninth pass
its router ended with no violation, since civet_conv's second-stepping
LEF now shows its stepping's wires where they are instead of one box
around all its metal (`eco/abstract_obs.tcl`). Its record run gave
SIGNOFF OPEN: 29 checks passed (setup +18.3 ps at SS, hold +1.2 ps at
FF, electrical, routing, macros, [frozen] and equivalence, lvs, clocks
and mutants among them), and drc is open on the same M4.W.3 'tool:' row
alone (1,250 markers; `make check-sram-landings-eco` passes). Flat timing
of the stepping agrees with its sign-off (flat minus sign-off +0.18 ps
setup, 0.00 ps hold). The open items are in `signoff/pending` and at the
end of this page.

![civet_conv routed](runs/civet_conv_routed.png)

![civet_aie routed](runs/civet_aie_routed.png)

Figures come from the sixth to ninth passes
(`runs/sixth_pass.rst`, `runs/seventh_pass.rst`, `runs/eighth_pass.rst`,
`runs/ninth_pass.rst`).
Sign-off figures are those of the `signoff run --record` rows in
`runs/signoff.csv`; the partitions' rows were written in earlier passes and
read the same in the sixth. The top's base figures come from the record
runs of the closing database in the seventh pass (commit 9f08413 records
them) and the eighth (SIGNOFF OPEN, the same figures), its second
stepping's from the ninth pass's runs named in `runs/ninth_pass.rst`.
They come from these stage and record runs, not from one `make signoff`
run from a clean checkout; the last rebuild of every level from an empty
build folder was the sixth pass's.

### Release 1.1

Release 1.1 is the commit whose message begins "Release 1.1:" (tagged
`v1.1` where tags are kept), with the figures below and the runs named
above. It replaces release 1.0 (the commit whose message begins "Release
1.0:", 5acd9b5) in civet_conv's second-stepping LEF and the top's second
stepping, which 1.0 left SIGNOFF OPEN on one router marker at u_conv1's
edge; the base revision of every level is 1.0's. It is not signed off:
civet_aie and its second stepping are SIGNOFF OPEN on the M4.W.3
'tool:' row alone, and the base's own 50 ps clock transition target is
missed at every level (see Open items). `signoff run --release` is not
run, since items are open.

| target (specification) | limit | base revision: measured | second stepping (ECO): measured | run |
|---|---|---|---|---|
| core clock at SS | 0.943 ns | sign-off setup +111.3 ps (civet_conv), +141.4 ps (civet_contour), +10.9 ps (civet_aie) | +52.4 ps, +137.6 ps, +18.3 ps (civet_aie, ninth pass) | record runs |
| hold at FF | 0 ps (ECO: with 10 ps of uncertainty) | +16.1 ps, +16.1 ps, +4.8 ps | +10.0 ps, +10.2 ps, +1.2 ps | record runs |
| stream clock at SS | 1.000 ns | within the top's slack above, which sign-off takes over both clocks and modes | as the base | top record run |
| site latency x lanes | at most 88,000 | 21,265 x 4 = 85,060 | unchanged function | bench `test=workload`, sign-off figures |
| sizing parameter P | 3 to 5 | 4 | 4 | |
| cells | 23,000 conv, 19,000 contour, 10,000 top | 27,156, 20,456, 7,812 at synthesis | unchanged netlist function | sign-off `synth_cells` |
| SRAMs | 24 | 24 | 24 | |
| utilization (routed, specification's definition) | 52% conv, 54% contour | 52.6%, 54.1% | | `make check-floorplan-LEVEL`, sixth pass |
| die area (locked goals) | at most 10,500, 9,700 and 60,500 um2 | 10,370, 9,500 and 59,945 um2 | frozen | sign-off `die_area_um2` |
| top channel width | at most 12 um | 11.88 um in all four channels | frozen | `make check-channels`, eighth pass |
| max transition, data | 140 ps (ECO: 100 ps) | no pin over at any level (sign-off electrical); 139.4 ps at the top on the closing stage's extraction | 99.9 ps, 99.8 ps, 99.3 ps at the top (ports 95.9 ps) on its last round's extraction; sign-off electrical passes | sign-off electrical; the rounds' end reports |
| max transition, clock | 70 ps (ECO: 55 ps); the base is built for 50 ps at SS | 63.0 ps, 54.6 ps, 59.0 ps at SS; the 50 ps base target is missed at every level | 54.5 ps, 54.7 ps, 54.7 ps (the top, its last round's extraction) | `make clock-report-LEVEL`, `make own-checks-eco-LEVEL` |
| SLVT share | at most 25% of cells | 0% at every level | 0% | `make check-cells-LEVEL` |
| hold-buffer area | under 10% of cell area | 5.61% (3,344 buffers), 6.03% (2,840), 3.74% (801) | 5.66% (3,403), 5.96% (2,857), 3.68% (810, ninth pass) | `make check-cells-LEVEL`, `make own-checks-eco-LEVEL` |
| ECO size per partition | at most 3% added, 1% moved | | civet_conv 462 added (1.39%), 36 moved (0.11%); civet_contour 742 added (2.77%), 14 moved (0.05%); the top 573 added (3.33% of 17,208; the 3% limit binds the partitions), 50 moved (0.29%) | `make eco-count-LEVEL`, `make eco-count-civet_aie` (ninth pass) |
| static IR drop | 1% per partition, 2% at the top, 3% per rail in all | 0.57% (civet_conv), 0.49% (civet_contour) on the worse rail, fed at their landing points; 1.87% at the top (sign-off ir); summed over the levels 2.36% (VDD) and 1.93% (VSS) | | sign-off ir; `make ir-sum`, seventh and eighth passes |
| flat timing (both modes, SS and FF) | setup and hold met | setup +10.94 ps at SS, hold +4.80 ps at FF, flat minus sign-off 0.00 ps in every session | setup +18.51 ps at SS (func; shift +558.54 ps), hold +1.16 ps at FF in both modes; flat minus sign-off +0.18 ps (func setup), 0.00 ps in the other sessions | `make flat-timing`, seventh and eighth passes; `make flat-timing-eco`, ninth pass |
| scan | every flop on a chain, four chains per partition, 24 at the top | 3,423 and 3,662 flops on 4 chains at each partition, 24 chains over all 2,841 top registers; shift simulation passes on every chain | | `make scan-shift-LEVEL` |
| coverage | 90% of lines and branches | 100%/100% (civet_conv), 100%/100% (civet_contour), 99.8%/99.8% (civet_aie) | | sign-off coverage |
| sign-off | SIGNOFF PASS at every level | civet_conv PASS, civet_contour PASS, civet_aie OPEN (drc on the M4.W.3 'tool:' row alone; 28 checks passed, eighth pass) | civet_conv_eco PASS, civet_contour_eco PASS (run again in the ninth pass), civet_aie_eco OPEN (drc on the M4.W.3 'tool:' row alone, 1,250 markers; 29 checks passed, ninth pass) | `runs/signoff.csv` |

The testbench passes all twelve runs against the reference model. In the
CI run of 8f78ed7 the mutants check caught all 30 drawn mutants at
civet_conv, 29 of 30 at civet_contour (survivor 15) and 27 of 30 at the
top, with 18 of 20 in control logic (survivors 18, 23, 26, 92 and 96,
listed below). Coverage in that run: 100% of lines and branches at both
partitions, 99.8% and 99.8% at the top.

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
    make eco-count eco-count-civet_aie          # cells added, resized and moved by each level's stepping
    make flat-timing flat-timing-eco            # both revisions timed flat across the levels
    make pictures                               # layout pictures in runs/
    make handoff handoff-eco handoff-eco-civet_aie   # GDS, LEF, Liberty, netlist, SPEF, SDC
    make signoff                                # all of it, sign-off and the own checks

`make signoff` rebuilds every level from a clean checkout, runs `signoff
run` on the partitions and then the top, then the project's own checks
(utilization, channel width, SLVT share, hold-buffer area, clock
transition and clock reports, scan shift simulation through every chain,
the four-state reset simulation in Icarus, flat timing across the levels,
the IR drop summed over them, and `make check-sram-landings`, which stands
in for drc's M4.W.3 at the top), and then the second stepping with its
sign-off and checks, partitions first, and its flat timing. It runs outside CI. In the sixth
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

- drc at the top, M4.W.3 (eighth pass record run of the closing
  database, SIGNOFF OPEN): 1,270 markers at the partitions' via plates on
  the kit SRAMs' M4 supply strips. Sign-off draws those SRAMs as their LEF
  pins at each partition, where the plates pass, but not inside the
  partitions at the top, also with `lef` given for them; drawing the pins
  into the GDS instead makes lvs fail. signoff 1.6d reads the same in the
  eighth pass's run of the base and the ninth pass's run of the second
  stepping (1,250 markers; `make check-sram-landings-eco` passes 1,250 of
  1,250). It stands as a 'tool:' row in `signoff/pending`,
  and `make check-sram-landings` stands in for it (every marker on an
  SRAM's M4 metal, 1,270 of 1,270 in the eighth pass). A way that does not
  depend on the tool is open and not tried: the plates are 0.096 um tall,
  four M4 widths, and a plate of an odd multiple (0.072 or 0.120 um)
  passes the rule alone; that changes the partitions' grid and rebuilds
  every level.
- The top adds 573 cells (3.33%) in its second stepping (ninth pass), over
  the 3% that binds each partition; the top's figure is recorded only.
- civet_conv's second-stepping LEF is the flow's abstract redrawn by
  `eco/abstract_obs.tcl` (the base's box and the stepping's wires outside
  it). An attempt to route those six nets back inside the base's box
  failed on the base's own wires in that band (ninth pass, 32 router
  violations after 15 iterations, stopped), so civet_conv's stepping keeps
  wires up to 0.144 um past the base's box along 38 um of its upper and
  lower edges.
- Clock transition against the base's own 50 ps target at SS: 63.0 ps
  (civet_conv, a lane gate's leaf buffer), 54.6 ps (civet_contour) and
  59.0 ps (civet_aie, a leaf buffer of the hw channel), all under the
  70 ps limit. The partitions' gated trees are built for 45 ps on the M5
  wire estimate, and their extracted leaf nets come out longer. The second
  stepping reaches 55 ps at every level by resizing.
- Mutant 98 of the top (the TILE configuration read's bank select of
  u_conv3's captured even bank inverted) survived the seventh pass's record
  run. A bench step added after it (commit 8f78ed7) reads four words of
  every tile bank of every partition back through the register port. On a
  copy of the RTL with that mutant in u_conv3 the step fails (`u_conv3 TILE
  bank 2 word 0 half 0 (4a00) reads 6ce37569, expected 366a9013`), and the
  bench passes on the RTL. The CI run of 8f78ed7 (`.ci/run` on a clean
  clone) no longer lists it among the top's survivors.
- The clock crossings' non-default rule draws M6 and M7 at twice their
  width (64 nm), which M6's width table in the technology LEF does not
  list and which M6.W.3 and M7.W.3 mark on pieces under 641 nm. The closing
  stage redraws such pieces at the layer's width (one piece in the eighth
  pass); the rule itself stays in the tree's script, since changing it
  rebuilds the top from its clock tree.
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
  partitions' round inputs and rebuild their second stepping. It also
  finds the reading of the router's rectangles from a wire's encoding in
  both `eco/abstract_obs.tcl` and `eco/top_closing.tcl`; sharing it would
  change the closing stage's inputs and rebuild the top from its closing
  stage.
- Mutant survivors that no test at the block's ports can kill: at the top
  18 (an index bit that Verilator truncates), 23 (a clock gate's test
  enable, seen only in power), 26 (a one-cycle reset extension while every
  input it could move is still at its reset value), 92 (the same total on
  the same edge, since returns come 81 cycles apart) and 96 (a stale return
  valid after reset, ignored until a site starts after a full load); at
  civet_contour 15 (bit 32 of the join's held reference inverted on load,
  on u_conv1's copy, which arrives one cycle early and is restored on the
  hold path before the pair adders read it). civet_conv 11 and
  civet_contour 0 and 10 are killed by bench steps added in the sixth pass.
- The wrap of the SITES and ERRORS counters is not tested: both are 32-bit
  counters that only reset clears, and the bench cannot preset them.
- The testbench holds twelve runs, the most that sign-off's bench check
  takes, so the newer cases (an asynchronous host clock, distinct column
  carries, tags 32,768 apart, the mutant steps) are steps inside existing
  runs.
