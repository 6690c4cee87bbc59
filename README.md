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

The design is not signed off as a whole. Both partitions now reach
SIGNOFF PASS in record runs on the specified outlines: civet_contour in
the third pass, and civet_conv in the fourth, after a step after its tree
delays the ungated registers to the gated arrays' arrival (port skew 12.6
ps against 47.2 ps, from 53.8). The top was routed on these
views in the fourth pass. Its global routing is fixed at the cause: the
10% capacity reserve on M4 to M7 made the congestion iterations detour
nets around the stream ends (552 slew violations, -368 ps); with the
reserve on M2 and M3 only it routes with no overflow and the flow's repair
after it runs in minutes. Freeing the kit's hold cells for hold repair cut
the top's hold buffers from 2,473 to 805, and detailed routing then
converged to 12 violations (8,451 after its first iteration), all on the
two clock crossing nets' M5 ends. That routed database was finished and
judged in a scratch copy, because the make run was restarted from its
floorplan by the flow's date check after the stream pin change was
committed during it: setup +7.4 ps and hold +2.5 ps at every corner in
both modes, clk port skew 12.7 ps, IR drop 1.87% (VDD) and 2.0014% (VSS)
against 2%, 3.74% of hold-buffer area; it fails on strm_clk port skew (four
ungated valid registers), 33 record-port output slews and the 12 routing
markers (`runs/fourth_pass.rst`). The top's rows below give both the
second pass's make-built figures and these. The second stepping's
ECO rounds ran on civet_contour's signed-off base: 821 cells added, 3.06%
against the 3% budget, so that stepping is not met either. The open items
are in `signoff/pending` and at the end of this page.

![civet_conv routed](runs/civet_conv_routed.png)

![civet_aie routed](runs/civet_aie_routed.png)

| target (specification) | limit | base revision: measured | second stepping (ECO): measured | run, commit |
|---|---|---|---|---|
| core clock at SS | 0.943 ns | sign-off setup +111.3 ps (civet_conv), +141.4 ps (civet_contour); civet_aie -12.9 ps in the second pass (make-built), +7.4 ps on the fourth pass's routed top (scratch finish, partial sign-off) | civet_contour +137.7 ps (the round's own extraction); civet_conv and the top not finished | civet_conv record run of the fourth pass, 34d7703; civet_contour record run of the third pass, 7957f95; ECO round of 89cda00 (`runs/fourth_pass.rst`) |
| hold at FF | 0 ps (ECO: 10 ps of uncertainty) | sign-off hold +16.1 ps (civet_conv), +16.1 ps (civet_contour); civet_aie -1.4 ps in the second pass, +2.5 ps on the fourth pass's routed top (scratch) | civet_contour +10.2 ps with 10 ps of uncertainty | as above |
| stream clock at SS | 1.000 ns | no strm_clk path fails at sign-off in either mode (second pass; the top's slack misses are all in clk) | not run | |
| site latency x lanes | at most 88,000 | 21,265 x 4 = 85,060 | unchanged function | bench `test=workload`, cf2cc8d |
| sizing parameter P | 3 to 5 | 4 | 4 | |
| cells | 23,000 conv, 19,000 contour, 10,000 top | 27,156, 20,456, 7,817 at synthesis | | sign-off `synth_cells` (top: second pass) |
| SRAMs | 24 | 24 | 24 | |
| utilization (routed, specification's definition) | 52% conv, 54% contour | 52.6% (civet_conv) and 54.1% (civet_contour) | | `make check-floorplan-LEVEL`, fourth pass (civet_conv) and third pass |
| die area (locked goals) | at most 10,500, 9,700 and 60,500 um2 | 10,370 (civet_conv), 9,500 (civet_contour), 59,945 (civet_aie floorplan) um2 | frozen | sign-off `die_area_um2` of the record runs; the top's floorplan |
| top channel width | at most 12 um | 11.88 um in all four channels (placed top, third pass); 11.988 and 11.880 um routed in the second pass | frozen | `make check-channels CHECK_STAGE=place`; 280a433 |
| max transition | 140 ps data, 70 ps clock (ECO: 100 and 55 ps) | data: no pin over at either partition (sign-off electrical); clock at SS: 63.0 ps (civet_conv, a lane gate's leaf buffer) and 54.6 ps (civet_contour), over the base's own 50 ps target at both; at FF 58.3 and 47.7 ps; civet_aie (second pass): 64 clock pins over 140 ps at SS on one tree net across the contour partition | civet_contour: data 90.5 ps (the round's report), clock 54.7 ps at SS (`make own-checks-eco-civet_contour`) | sign-off electrical, `make clock-report-LEVEL`, fourth pass (civet_conv), third pass (civet_contour); the ECO round's report |
| SLVT share | at most 25% of cells | 0% at both partitions and at the top | civet_contour 0% | `make check-cells-LEVEL`, `make own-checks-eco-civet_contour` |
| hold-buffer area | under 10% of cell area | 5.61% (civet_conv, 3,344 buffers), 6.03% (civet_contour, 2,840); civet_aie 10.37% (3,401 buffers) in the second pass, over the target; 3.74% (806) on the fourth pass's routed top (scratch) | civet_contour 5.94% (2,857 buffers) | `make check-cells-LEVEL`, fourth pass (civet_conv), third pass (civet_contour) |
| ECO size per partition | at most 3% added, 1% moved | | civet_contour 821 added (3.06% of 26,811, over) and 14 moved (0.05%); civet_conv not finished | `make eco-count-civet_contour`, 89cda00 |
| static IR drop | 3% per rail (1% per partition, 2% top) | 0.57% (civet_conv), 0.49% (civet_contour), fed at their landing points; civet_aie (second pass, before the grid was redrawn) 16.8% (VDD) and 18.3% (VSS), on the redrawn grid 1.87% and 2.0014% (fourth pass's routed top, scratch); summed over the levels 17.2% (VDD) and 18.9% (VSS) (`make ir-sum`) | | sign-off record runs; the top's first sign-off run |
| scan | every flop on a chain, four chains per partition, 24 at the top | 100% of 3,423 and 3,679 flops on 4 chains each, shifted through the final netlists (civet_conv in the fourth pass); the top: 24 chains over all 2,841 of its registers, shift simulation through the final netlists of all three levels passes on every chain (second pass) | | `make scan-shift-LEVEL` |
| coverage | 90% of lines and branches | 100%/100% (civet_conv), 99.6%/99.6% (civet_contour), 99.6%/99.6% (civet_aie) | | sign-off coverage |
| sign-off | SIGNOFF PASS at every level | civet_conv PASS (fourth pass), civet_contour PASS (third pass); civet_aie FAIL in the second pass (slack, electrical, clocks, ir, drc); the fourth pass's routed top, finished and judged without the long checks in a scratch copy, fails routing, ir, clocks and electrical | civet_contour_eco: see `runs/fourth_pass.rst` | `runs/signoff.csv` |

The testbench passes all twelve runs against the reference model. Mutants
catch 27 of 30 drawn over all modules and 18 of 20 in control logic at the
top, in the CI run of this commit's bench.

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

- The top is not built to its end by make on the current settings. The
  fourth pass's make run routed it to 12 violations (Rect Only on M5 at the
  clock crossings' ends) and was then restarted from its floorplan by the
  flow's own date check, after the stream pin change (3bc1bfb) was
  committed during it; the restarted run was stopped in detailed routing
  at the end of the pass. The first run's routed database, finished in a
  scratch copy, passes slack at every corner and mode, and fails strm_clk
  port skew (104.1 ps against 50 ps: the four stream valid registers are
  not behind the stages' clock gates), 33 record-port output slews (up to
  171.5 ps), the VSS drop (2.0014% against 2%) and the 12 markers; the DRC
  deck, LVS, equivalence and the simulations were not run on it. Fixes:
  the ungated-register delay step for strm_clk, the crossing rule on M6
  and M7 only, and the top's scripted ECO stage after routing (output
  driver resizing), which is not written yet. Flat timing, the IR sum and
  the top's clock report were not rerun.
- Clock transition at SS is 63.0 ps at a civet_conv lane gate's leaf buffer
  and 54.6 ps at a civet_contour leaf buffer: under the 70 ps limit, over
  the base's own 50 ps target.
- The second stepping: civet_contour's two ECO rounds added 821 cells,
  3.06% of its 26,811 against 3%. The first round buffered 372 nets (712
  buffers) with a 10 ps slew margin under the 100 ps limit, and the
  second, started from the first's own extraction, buffered 47 nets that
  the margin also takes in (83 buffers) where 10 pins were over 100 ps.
  The first round's detailed route stopped once at a pin without an access
  point (DRT-1231) and was routed again with every wire removed, as the
  rounds now do. civet_conv's rounds on its fourth-pass base had not
  finished when this was written. The hand-off views of the ECO revision
  are not yet built by `make handoff`.
- Flat timing on the second pass's data: scan_en takes 536 ps from the
  top's pin to u_conv0 and civet_conv needs 477 ps of it inside, 1,013 ps
  against one clk period; the top's share of the bound is 243 ps. With the
  rewritten views the top's own timing shows this miss as flat timing does.
- The top's clk tree is aligned at about 510 ps at SS in the fourth pass
  (480 ps in the third; civet_conv's registers now sit about 60 ps later
  behind its pin), because the crossing sits behind the cw root and the
  partitions in ce set the target. A trunk split at the port, with the
  crossing at the south end, would take about 60 ps off.
- The requirements' cell estimates are exceeded by civet_conv (27,156
  against 23,000) and the contour (20,779 against 19,000), and the top is
  below them. P stays at 4 because P = 3 leaves under 20 cycles of latency
  margin, so the specification plans the synthesized sizes.
- The flow's scan stitching guarded chain ends by a name match on
  ``stage1``, which also matched the stream stage flops; it now matches the
  register's own name (ccb4372). The scan shift check catches a chain that
  ends on a synchronizer's first stage either way.
- Mutants 18 (an index bit that Verilator truncates), 23 (a clock gate's
  test enable, seen only in power), 26 (a one-cycle reset extension while
  every input it could move is still at its reset value), 92 (the same
  total on the same edge, since returns come 81 cycles apart) and 96 (a
  stale return valid after reset, ignored until a site starts after a full
  load) survive; no test at the block's ports can kill them.
- The wrap of the SITES and ERRORS counters is not tested: both are 32-bit
  counters that only reset clears, and the bench cannot preset them.
- The testbench holds twelve runs, the most that sign-off's bench check
  takes, so the new cases (an asynchronous host clock, distinct column
  carries, tags 32,768 apart) are steps inside existing runs.
