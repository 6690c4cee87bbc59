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
cells in its four 12 um channels. It is the eighteenth pass's placement.
The west channel (red, the tile inputs, sequencer and record FIFO) holds
65% of its rows; its first 14 um, where the tile ports enter, were kept
lighter during global placement for the port and hold buffers that join
them afterwards. The east channel holds little.

## Status

Every level is signed off (SIGNOFF PASS) in both revisions on the tile
inputs of the eighteenth pass (`runs/eighteenth_pass.rst`), the top on
44af6d4 and the partitions on f87212d, whose RTL differs only in two
casts that leave the top's netlist unchanged. Each tile input takes one beat per
cycle at full rate (the 200 beats of a site in 200 consecutive cycles),
drops beats with tready high whether or not a load is open, and a load
starts only on beats of a new frame, so STATUS idle reaches 1 and hold
stops the next load while a source pauses in a frame that the block drops.
A load leaves closed an input that already holds its whole frame (a short
frame kept at a tag mismatch, or one taken while dropping), so its tready
stays low and the next frame's first beat waits for the next load. A drop
at a tag mismatch removes only the held beats that carry the dropped tag,
so the first beats of the next frame, taken behind a frame cut short
without tlast, start that frame. A site starts every 20,979 cycles at full input rate, and its record follows at
most 21,165 cycles after its first beat (bench `test=workload`).

The top's west channel hw, where the tile ports enter, is kept lighter
over its first 14 um during global placement by a partial placement
blockage (30%), because the port buffers and the tile inputs' hold
buffers join it afterwards (`runs/sixteenth_pass.rst`). The top signs off
with setup +2.4 ps and hold +5.3 ps at FF, and its second stepping with
+12.6 ps and +2.3 ps.

The testbench's twelve runs pass, and CI (`.ci/run` on a clean clone
with an empty HOME) passed at f993bc8.

![civet_aie routed](runs/civet_aie_routed.png)

The picture shows the top's routed layout after its closing stage, as
signed off.

![civet_conv routed](runs/civet_conv_routed.png)

### Eighteenth pass

Figures of the eighteenth pass (the top built again from synthesis on
the repaired tile inputs, `runs/eighteenth_pass.rst`): sign-off from its
`signoff run` reports, the other rows from the own-check targets named in
each row.

| target (specification) | limit | civet_conv | civet_contour | civet_aie | run |
|---|---|---|---|---|---|
| core clock at SS | 0.943 ns | setup +115.6 ps; ECO +57.3 ps | +141.8 ps; ECO +142.2 ps | +2.4 ps; ECO +12.6 ps | sign-off |
| hold at FF | 0 ps (ECO: with 10 ps of uncertainty) | +10.3 ps; ECO +8.5 ps | +15.2 ps; ECO +10.0 ps | +5.3 ps; ECO +2.3 ps | sign-off |
| sign-off | SIGNOFF PASS | PASS (29 passed); ECO PASS (30 passed) | PASS (29 passed); ECO PASS (30 passed) | PASS (29 passed); ECO PASS (30 passed) | `signoff run` |
| site latency x lanes | at most 88,000 | | | 21,165 x 4 = 84,660 | bench `test=workload`, sign-off bench |
| site period at full input rate | | | | 20,979 cycles | bench `test=workload` |
| sizing parameter P | 3 to 5 | | | 4 | |
| cells at synthesis | 23,000 conv, 19,000 contour, 10,000 top | 27,156 | 20,456 | 9,024 (partitions left out) | sign-off `synth_cells` |
| clock transition at SS | 70 ps (ECO: 55 ps); the base is built for 50 ps | 49.9 ps (FF 44.6 ps); ECO 49.9 ps | 49.9 ps (FF 42.4 ps); ECO 53.3 ps | 45.1 ps (FF 39.8 ps); ECO 44.0 ps | `make clock-report-LEVEL`, own checks of the stepping |
| utilization (routed) | 50 to 54%, 52 to 56% | 52.4% | 54.1% | | `make check-floorplan-LEVEL` |
| SLVT share | at most 25% | 0%; ECO 0% | 0%; ECO 0% | 0%; ECO 0% | `make check-cells-LEVEL` |
| hold-buffer area | under 10% | 5.62% (3,344); ECO 5.67% (3,404) | 6.04% (2,840); ECO 5.97% (2,858) | 3.19% (739); ECO 3.13% (742) | `make check-cells-LEVEL` |
| ECO size | at most 3% added, 1% moved (each partition) | 462 added (1.39%), 36 moved (0.11%) | 737 added (2.75%), 14 moved (0.05%) | 637 added (3.43%), 59 moved (0.32%); recorded only | `make eco-count-LEVEL` |
| static IR drop | 1% per partition, 2% at the top, 3% per rail in all | 0.59% | 0.47% | 1.87% (its own grid); summed over the levels 2.33% (VDD), 1.92% (VSS) | sign-off ir, `make ir-sum` |
| flat timing | | | | func setup +2.58 ps, hold +5.29 ps, flat minus sign-off +0.19 ps and 0.00 ps; ECO setup +12.81 ps, hold +2.32 ps, flat minus sign-off +0.22 ps and 0.00 ps | `make flat-timing flat-timing-eco` |
| scan shift | every chain | 4 chains pass | 4 chains pass | 24 chains pass | `make scan-shift-LEVEL` |
| four-state reset | outputs known after reset | passes | passes | passes | `make four-state-LEVEL` |
| cell area | | 4,336.4 um2 | 3,429.0 um2 | 2,361.9 um2 | sign-off |

The testbench passes all twelve runs against the reference model. In
the record runs of the eighteenth pass on 44af6d4 the mutants check caught all 30 drawn mutants at
civet_conv, 29 of 30 at civet_contour (survivor 15) and 27 of 30 at the
top, with 18 of 20 in control logic (survivors 18, 23, 26, 92 and 96,
listed below). Coverage in those runs: 100% of lines and branches at both
partitions, 99.8% of lines and of branches at the top (the sequencer's
default state branch is never reached).

### Releases

Release 1.2 is the commit whose message begins "Release 1.2:" (tagged
`v1.2` where tags are kept), with its figures and runs in
`runs/tenth_pass.rst`. It carries the tile inputs and the sequencer from
before the fifteenth pass's repair.

### RTL freeze

The RTL is frozen at commit cf2cc8d, which carries the fixes of the second
review (DR-12 to DR-15). Every later RTL change names in its commit message
the report, review finding or failing test that calls for it. The contour merge's carry hold register was removed
(d5bf9d4), because a test showed that it is never set. The tile inputs
and the site sequencer were rebuilt in the fifteenth pass (b7b441a) after
six bench steps failed on them (full-rate load, tready through drops,
idle and hold after drops), and changed twice more (942252b, 7871dd9)
after the top's placement reports. In the sixteenth pass two assignments
of the tile inputs were written as if/else (4feecee), because the
four-state reset simulation failed to elaborate them in Icarus. In the
seventeenth pass a load was made to leave closed a tile input that
already holds its frame's tlast (6622eba), after bench steps with short
frames held whole when a load opens failed on it. In the eighteenth pass
a drop at a tag mismatch was made to clear only the held beats of the
dropped tag (f87212d, with two casts for Icarus in 44af6d4), after bench
steps with a short frame lost without tlast ahead of the next site failed
on it. From the freeze on, CI
also runs the coverage check at every level.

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
(`runs/fourteenth_pass.rst`). In the sixteenth pass's third build, from a
clean clone, the partitions with their sign-off runs and the top to the
end of its closing stage took 1 h 44 min (the top from synthesis 53
minutes of it), the top's base sign-off 45 minutes, and all of it
about 4 hours (the last target ended at 11:32 after a start at 07:31) (`runs/sixteenth_pass.rst`). A stage reruns when the content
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

- The west channel hw holds 65% of its rows after placement (64.6% in
  the eighteenth pass, 61.7% before its repair of the tile inputs' drop).
  With the room kept for the port and hold buffers at its west end, its densest
  stretch moved to x 20 to 40 um, at 79 to 81% after the clock tree in
  the sixteenth pass's third build (not read again since); the flow's
  router cleared it in that build and in the eighteenth pass (0
  violations after 7 iterations), with little room left for more logic
  in hw. The east channel he holds 14%.
- A tile input's drop rests on two claims: the dropped frame's first beat
  is at the head, and the sequencer pops nothing in the drop cycle. Both
  follow from the sequencer dropping only at a tag mismatch, which it
  finds on a load's first beats before any pair. They are argued from the
  RTL, not proved, and the bench sees only ports and records. The bench
  steps for the repair run with gaps off, and the two-beat cases check the
  same records as the one-beat ones, not which held beats were kept.
- The top's fence slack is 3 um since the fifteenth pass, when
  legalization put one sequencer cell 2.05 um into cw where hw meets it;
  in the eighteenth pass the farthest fenced cell stood 2.00 um from its
  fence.
- On the eighteenth pass's top the closing stage's grid-line mend
  rerouted 76 nets, and its redraw of short wide pieces ran and found no
  piece to draw (the sixteenth pass's third build had three, on
  clkcross_strm_clk_launch_clk). Both stay in the stage, since they act
  only where the route leaves such a wire. Its rerouting sessions after
  DRT-1231 were not reached and stay as a fallback. The stepping rounds'
  scripts all serve the current build.
- The top's second stepping adds 637 cells (3.43% of the base's 18,554,
  eighteenth pass), over the 3% that binds each partition;
  the top's figure is recorded only, and `make eco-count-civet_aie`
  reports it as a miss.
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
- The eighteenth pass's top has +5.3 ps of hold slack at FF on the base
  and +2.3 ps in the stepping, the latter near the rounds' 2 ps hold
  margin; flat timing read the same hold slacks.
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
