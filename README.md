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

In the fourteenth pass (`runs/fourteenth_pass.rst`) one `make -j3 signoff`
ran from a clean clone with an empty build folder to its end with exit
status 0 in 4 h 21 min. It built every level, and read
SIGNOFF PASS at civet_conv, civet_contour and civet_aie and at the three
levels' second stepping, each run's record item included, with the
project's own target scripts and flat timing of both revisions passing
(no FAIL line). `signoff/pending` holds no row, and `signoff run
--release` on the same build read SIGNOFF PASS at the three base levels
and at their second stepping.
The base revision and its second stepping are signed off by the
specification's rule. The build's
figures equal the thirteenth pass's, which built the same commits' flow
in separate commands. The clone was made at d9bcefd and brought to
b6f1a73 before any sign-off run; the two differ in CI targets, a document
and `signoff/pending` only.

![civet_conv routed](runs/civet_conv_routed.png)

![civet_aie routed](runs/civet_aie_routed.png)

Sign-off figures are those of the fourteenth pass's `make signoff` runs.
Each run's record item passed against `runs/signoff.csv`, whose rows were
written by `signoff run --record`: the partitions' base rows in the
twelfth pass (commit fb7f3fa), the top's base and second-stepping rows in
the thirteenth pass (commits f662286 and ce2e3bd), and the partitions'
second-stepping rows in the tenth pass.

### Fourteenth pass

Figures of the fourteenth pass's `make -j3 signoff` from a clean clone
at b6f1a73 (`runs/fourteenth_pass.rst`): sign-off from its runs, the
other rows from its `make own-checks`, `make own-checks-eco`,
`make own-checks-eco-civet_aie` and `make flat-timing-eco`, and from
`make eco-count-civet_aie` run after it on the same build. Every figure
equals the thirteenth pass's (`runs/thirteenth_pass.rst`).

| target (specification) | limit | civet_conv | civet_contour | civet_aie | run |
|---|---|---|---|---|---|
| core clock at SS | 0.943 ns | setup +115.6 ps; ECO +57.3 ps | +141.8 ps; ECO +142.2 ps | +9.5 ps (shift mode +563.9 ps); ECO +14.7 ps (shift +564.1 ps) | sign-off |
| hold at FF | 0 ps (ECO: with 10 ps of uncertainty) | +10.3 ps; ECO +8.5 ps | +15.2 ps; ECO +10.0 ps | +2.2 ps; ECO +1.9 ps | sign-off |
| sign-off | SIGNOFF PASS | PASS (28 passed); ECO PASS (29 passed) | PASS (28 passed); ECO PASS (29 passed) | PASS (29 passed); ECO PASS (30 passed) | `signoff run` in `make signoff` |
| clock transition at SS | 70 ps (ECO: 55 ps); the base is built for 50 ps | 49.9 ps (FF 44.6 ps); ECO 49.9 ps | 49.9 ps (FF 42.4 ps); ECO 53.3 ps | 49.3 ps (FF 43.1 ps); ECO 49.2 ps | `make clock-report-LEVEL`, own checks of the stepping |
| max transition, data | 140 ps (ECO: 100 ps) | sign-off electrical passes | sign-off electrical passes | base passes; ECO 98.9 ps on data and 97.4 ps at the ports on the third round's extraction, sign-off electrical passes | sign-off electrical, the rounds' end reports |
| utilization (routed) | 50 to 54%, 52 to 56% | 52.4% | 54.1% | | `make check-floorplan-LEVEL` |
| top channel width | at most 12 um | | | 11.88 um | `make check-channels` |
| SLVT share | at most 25% | 0%; ECO 0% | 0%; ECO 0% | 0%; ECO 0% | `make check-cells-LEVEL` |
| hold-buffer area | under 10% | 5.62% (3,344); ECO 5.67% | 6.04% (2,840); ECO 5.97% | 3.74% (798); ECO 3.65% (799) | `make check-cells-LEVEL` |
| ECO size | at most 3% added, 1% moved (each partition) | 462 added (1.39%), 36 moved (0.11%) | 737 added (2.75%), 14 moved (0.05%) | 643 added (3.73% of 17,229; recorded only, the limit binds the partitions), 63 moved (0.37%) | `make eco-count-LEVEL` |
| static IR drop | 1% per partition, 2% at the top, 3% per rail in all | 0.59% | 0.47% | 1.87% (sign-off ir); summed 2.33% VDD, 1.92% VSS | sign-off ir, `make ir-sum` |
| flat timing | met, within 5 ps of sign-off | | | func SS setup +8.88 ps (-0.62 ps from sign-off), shift SS +563.95 ps, hold at FF +2.22 ps in both modes (0.00 ps); ECO func SS +14.91 ps (+0.25 ps), shift SS +564.09 ps, hold +2.25 ps in both modes (+0.34 ps) | `make flat-timing`, `make flat-timing-eco` |
| scan shift | every chain | 4 chains pass | 4 chains pass | 24 chains pass | `make scan-shift-LEVEL` |
| four-state reset | outputs known after reset | passes | passes | passes | `make four-state-LEVEL` |
| cell area | | 4,336.4 um2; ECO 4,377.9 um2 | 3,429.0 um2; ECO 3,492.7 um2 | 2,178.9 um2; ECO 2,234.9 um2 | sign-off, own checks |

### Release 1.2

Release 1.2 is the commit whose message begins "Release 1.2:" (tagged
`v1.2` where tags are kept), with the figures below and the runs named in
`runs/tenth_pass.rst`. It replaces release 1.1 in every level's GDS (the
partitions' SRAM vias), in the top's base closing database (the 50 ps
clock target) and in the top's second stepping, which was run again on it.
The partitions' netlists, views and stepping rounds are 1.1's. It is not
signed off: the partitions miss the base's own 50 ps clock target, and no
`make signoff` from a clean checkout was run. `signoff run --release` is
not run, since items are open.

| target (specification) | limit | base revision: measured | second stepping (ECO): measured | run |
|---|---|---|---|---|
| core clock at SS | 0.943 ns | sign-off setup +111.3 ps (civet_conv), +141.4 ps (civet_contour), +12.2 ps (civet_aie, tenth pass) | +52.4 ps, +137.6 ps, +15.5 ps (civet_aie, tenth pass) | record runs |
| hold at FF | 0 ps (ECO: with 10 ps of uncertainty) | +16.1 ps, +16.1 ps, +2.3 ps | +10.0 ps, +10.2 ps, +2.1 ps | record runs |
| stream clock at SS | 1.000 ns | within the top's slack above, which sign-off takes over both clocks and modes | as the base | top record run |
| site latency x lanes | at most 88,000 | 21,265 x 4 = 85,060 | unchanged function | bench `test=workload`, sign-off figures |
| sizing parameter P | 3 to 5 | 4 | 4 | |
| cells | 23,000 conv, 19,000 contour, 10,000 top | 27,156, 20,456, 7,812 at synthesis | unchanged netlist function | sign-off `synth_cells` |
| SRAMs | 24 | 24 | 24 | |
| utilization (routed, specification's definition) | 52% conv, 54% contour | 52.6%, 54.1% | | `make check-floorplan-LEVEL`, sixth pass |
| die area (locked goals) | at most 10,500, 9,700 and 60,500 um2 | 10,370, 9,500 and 59,945 um2 | frozen | sign-off `die_area_um2` |
| top channel width | at most 12 um | 11.88 um in all four channels | frozen | `make check-channels`, eighth pass |
| max transition, data | 140 ps (ECO: 100 ps) | no pin over at any level (sign-off electrical); 139.5 ps at the top on the closing stage's extraction (tenth pass) | 99.9 ps, 99.8 ps, 98.5 ps at the top (ports 95.9 ps, tenth pass) on its last round's extraction; sign-off electrical passes | sign-off electrical; the rounds' end reports |
| max transition, clock | 70 ps (ECO: 55 ps); the base is built for 50 ps at SS | 63.0 ps, 54.6 ps, 47.6 ps at SS; the 50 ps base target is met at the top (tenth pass) and missed at both partitions | 54.5 ps, 54.7 ps, 47.5 ps (the top, its last round's extraction, tenth pass) | `make clock-report-LEVEL`, `make own-checks-eco-LEVEL` |
| SLVT share | at most 25% of cells | 0% at every level | 0% | `make check-cells-LEVEL` |
| hold-buffer area | under 10% of cell area | 5.61% (3,344 buffers), 6.03% (2,840), 3.74% (801, tenth pass) | 5.66% (3,403), 5.96% (2,857), 3.68% (808, tenth pass) | `make check-cells-LEVEL`, `make own-checks-eco-LEVEL` |
| ECO size per partition | at most 3% added, 1% moved | | civet_conv 462 added (1.39%), 36 moved (0.11%); civet_contour 742 added (2.77%), 14 moved (0.05%); the top 569 added (3.31% of 17,208; the 3% limit binds the partitions), 50 moved (0.29%) | `make eco-count-LEVEL`, `make eco-count-civet_aie` (tenth pass) |
| static IR drop | 1% per partition, 2% at the top, 3% per rail in all | 0.59% (civet_conv, on the redrawn SRAM vias, tenth pass), 0.49% (civet_contour) on the worse rail, fed at their landing points; 1.87% at the top (sign-off ir); summed over the levels 2.36% (VDD) and 1.93% (VSS) | | sign-off ir; `make ir-sum`, seventh and eighth passes |
| flat timing (both modes, SS and FF) | setup and hold met | setup +12.23 ps at SS, hold +2.31 ps at FF, flat minus sign-off 0.00 ps in every session | setup +15.71 ps at SS (func; shift +558.72 ps), hold +2.09 ps at FF in both modes; flat minus sign-off +0.18 ps (func setup), 0.00 ps in the other sessions | `make flat-timing`, `make flat-timing-eco`, tenth pass |
| scan | every flop on a chain, four chains per partition, 24 at the top | 3,423 and 3,662 flops on 4 chains at each partition, 24 chains over all 2,841 top registers; shift simulation passes on every chain | | `make scan-shift-LEVEL` |
| coverage | 90% of lines and branches | 100%/100% (civet_conv), 100%/100% (civet_contour), 99.8%/99.8% (civet_aie) | | sign-off coverage |
| sign-off | SIGNOFF PASS at every level | civet_conv PASS, civet_contour PASS, civet_aie PASS (29 checks passed, record run, tenth pass) | civet_conv_eco PASS, civet_contour_eco PASS, civet_aie_eco PASS (30 checks passed, record run, tenth pass); the partitions' runs on the redrawn vias are the tenth pass's | `runs/signoff.csv` |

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
    make partition-closing-civet_conv partition-closing-civet_contour   # their last violations mended on their databases
    make sram-vias-civet_conv sram-vias-civet_contour   # their SRAM supply vias redrawn
    make views                                  # their LEF and Liberty for the top
    make final-civet_aie                        # the top on those views
    make closing-civet_aie                      # the top's last violations mended on its database
    make eco                                    # the partitions' second stepping
    make eco-civet_aie                          # the top's second stepping
    make eco-count eco-count-civet_aie          # cells added, resized and moved by each level's stepping
    make flat-timing flat-timing-eco            # both revisions timed flat across the levels
    make pictures                               # layout pictures in runs/
    make handoff handoff-eco handoff-eco-civet_aie   # GDS, LEF, Liberty, netlist, SPEF, SDC
    make -j3 signoff                            # all of it, sign-off and the own checks

`make signoff` rebuilds every level from a clean checkout, runs `signoff
run` on the partitions and then the top, then the project's own checks
(utilization, channel width, SLVT share, hold-buffer area, clock
transition and clock reports, scan shift simulation through every chain,
the four-state reset simulation in Icarus, flat timing across the levels,
and the IR drop summed over them), and then the second stepping with its
sign-off and checks, partitions first, and its flat timing. It runs
outside CI. Under `make -j3` the partitions are signed off while the top
is built, and both steppings run beside the top's base sign-off; each flow
runs at 8 threads, each round at 4 or 8, each sign-off run 4 checks at a
time. In the sixth pass the base revision took about four hours on 15
cores, with the partitions side by side at 8 threads each. The eleventh
pass (`runs/eleventh_pass.rst`) started it from a clean checkout; its
three stops on the way are fixed. In the twelfth pass, on a faster
machine, the partitions were routed about 35 minutes after a clean start
and the top's base was signed off about 2 h 40 min after the partitions'
closing stage was started (`runs/twelfth_pass.rst`). In the thirteenth
pass the top's flow from the floorplan took about 30 minutes, its closing
stage 15, its base sign-off 40 (drc most of it), the stepping's three
rounds about an hour and its sign-off about 45 minutes
(`runs/thirteenth_pass.rst`). In the fourteenth pass the whole command
took 4 h 21 min from a clean clone with an empty build folder
(`runs/fourteenth_pass.rst`). A stage reruns when the content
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

- The top adds 643 cells (3.73%) in its second stepping (thirteenth pass),
  over the 3% that binds each partition; the top's figure is recorded
  only.
- civet_conv's second-stepping LEF is the flow's abstract redrawn by
  `eco/abstract_obs.tcl` (the base's box and the stepping's wires outside
  it). An attempt to route those six nets back inside the base's box
  failed on the base's own wires in that band (ninth pass, 32 router
  violations after 15 iterations, stopped), so civet_conv's stepping keeps
  wires up to 0.144 um past the base's box along 38 um of its upper and
  lower edges.
- The base's own 50 ps clock target is met at every level since the
  twelfth pass, the partitions' by their closing stage, with 0.1 ps to
  spare (49.9 ps at SS at both); a later change of their routing can take
  that away. The stage aims at 50 ps itself: aimed at 48 ps it left
  civet_conv at 53.8 ps, because the round lightens the load on a
  wire-limited net only while the load's own output stays under 0.75 of
  the limit.
- The top's second stepping failed in the twelfth pass because the input
  rec_tready's pin stood 60 um of wire from the nearest row, which only
  its external driver drives, and because the partitions' output drivers,
  sized for their own 5 fF load, drove the first wire to the round's
  buffers. Since the thirteenth pass the pin stands 35 um from hw and the
  rounds buffer slow partition outputs at their pins. rec_tready's net
  still carries the port's wire of 35 um; a stepping with a tighter port
  limit would need the pin inside the channel's span of the west edge.
- The top's closing stage runs slew repair after setup repair, because
  setup repair stopped at the global router's GRT-0703 (no segment
  reaching a partition's pin) once slew repair had buffered a partition
  output net (twelfth pass), and its setup repair inserts, clones and
  removes no buffer, because it stopped with RSZ-0074 (no tree from the
  global routes of a scan_en fanout net) on the rebuilt top (thirteenth
  pass). The causes inside the global router and the resizer were not
  found; the stepping's rounds keep slew repair first and full setup
  repair, and a round that meets either error stops.
- The top's hold slack at FF is +2.2 ps on the base and +2.1 ps in the
  stepping (thirteenth pass), the closing stage's and the rounds' 2 ps
  hold margin; flat timing reads the same.
- The partitions' SRAM supply vias are redrawn after routing, not by the
  power grid script, because pdngen draws the plate as tall as the strip
  that it lands on and the grid comes before placement. Halving the cuts
  there raised civet_conv's VDD drop from 0.570% to 0.588%.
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
