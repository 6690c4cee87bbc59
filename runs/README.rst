Runs
====

Every run below was made on the flow in this repository at the time, with
``NUM_CORES=8`` unless a record says otherwise. Up to placement, timing is
the flow's at SS (0.63 V, 100 C) with ideal clocks, 5% OCV, 10% on the
SRAMs and 28 ps of setup uncertainty, and hold is at FF with 5 ps before
any hold repair. From the clock tree on, the flow's figures use propagated
clocks and estimated or extracted parasitics. Rows marked sign-off give
``signoff run``'s own figures: setup at SS and hold at FF, worst over both
modes. Area is the standard-cell area, SRAMs and partitions left out. DRC
is the router's violation count, then sign-off's drc check.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cells at synthesis
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (placement, or global route edges)
     - DRC
     - area (um2)
   * - first synthesis
     - civet_conv
     - 30,994
     - synthesis
     -
     -
     -
     -
     -
     - 3,908
   * - first synthesis
     - civet_contour
     - 15,325
     - synthesis
     -
     -
     -
     -
     -
     - 1,954
   * - stock placement
     - civet_conv
     - 30,994
     - detailed placement
     - -72.9
     - -2,386
     - -11.8
     - 0.10
     - not routed
     - 4,348
   * - placement with setup repair
     - civet_conv
     - 31,126
     - detailed placement
     - -29.7
     - -43.5
     - -11.9
     - 0.10
     - not routed
     - 4,345
   * - placement with setup repair
     - civet_contour
     - 15,325
     - detailed placement
     - -30.0
     - -56.4
     - -11.1
     - 0.10
     - not routed
     - 2,350
   * - placement, pipelined lanes and magnitude
     - civet_conv
     - 27,161
     - detailed placement
     - +141.4
     - 0
     - -11.4
     - 0.10
     - not routed
     - 3,943
   * - placement, final contour RTL
     - civet_contour
     - 20,480
     - detailed placement
     - +145.5
     - 0
     - -11.1
     - 0.10
     - not routed
     - 3,140
   * - ci-place
     - civet_conv
     - 27,161
     - global placement
     - not timed
     -
     -
     - 0.10
     - not routed
     - 4,135
   * - top floorplan and placement
     - civet_aie
     - 7,687
     - floorplan (global placement diverged)
     - not timed
     -
     -
     - 0.88, diverged
     - not routed
     - 1,443
   * - placement in channel fences
     - civet_aie
     - 7,687
     - detailed placement
     - +78.2
     - 0
     - +5.1
     - 0.10
     - not routed
     - 2,123
   * - first pass, stock SRAM rows
     - civet_conv
     - 27,156
     - detailed routing, stopped (DRT-0255)
     - +1.6 (global route)
     - 0
     - repaired
     - 0
     - stopped
     - not measured
   * - first pass, SRAM pins on M4 tracks
     - civet_conv
     - 27,156
     - GDS, sign-off
     - -34.1 (sign-off)
     - -13,900
     - -4.1
     - 0
     - 0, pass
     - 4,194
   * - first pass, new RTL
     - civet_contour
     - 20,779
     - global routing, stopped (GRT-0116)
     - not reached
     -
     -
     - 44 edges
     - not routed
     - not measured
   * - first pass, 15% routing reserve
     - civet_contour
     - 20,779
     - GDS, sign-off
     - +42.6 (sign-off)
     - 0
     - +5.4
     - 0
     - 0, pass
     - 3,326
   * - first pass on the routed views
     - civet_aie
     - 7,817 (top only)
     - clock tree, stopped (RSZ-0060)
     - -200.8
     - -85,000
     - -33.1
     -
     - not routed
     -
   * - asynchronous bounds from the ideal edge
     - civet_aie
     - 7,817 (top only)
     - global routing, stopped (DRT-0073)
     - +1.2 (tree)
     - 0
     - +9.7
     -
     - not routed
     -
   * - 10% layer reserve, overflow allowed
     - civet_aie
     - 7,817 (top only)
     - global routing, not finished in this pass
     - +3.2 (tree)
     - 0
     - +9.8
     - 126 edges after 25 iterations
     - not routed
     -
   * - second pass, sign-off record run
     - civet_conv
     - 27,156
     - GDS, SIGNOFF PASS
     - +12.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0, pass
     - 4,302.5
   * - second pass, sign-off record run
     - civet_contour
     - 20,779
     - GDS, SIGNOFF PASS
     - +133.0 (sign-off)
     - 0
     - +16.4 (sign-off)
     - 0
     - 0, pass
     - 3,476.4
   * - stream pins over the channels, 40 um stream ends (trial on tree-stage views)
     - civet_aie
     - 7,817 (top only)
     - global routing
     -
     -
     -
     - 0 after 7 extra iterations
     - not routed
     -
   * - second pass, first sign-off run
     - civet_aie
     - 7,817 (top only)
     - GDS, SIGNOFF FAIL
     - -12.9 (sign-off)
     - -12.9
     - -1.4 (sign-off)
     - 0 after 7 extra iterations
     - 1 (router); sign-off drc fails (M4.W.3, M6.W.2)
     - 2,389.8
   * - third pass, port driver by insert_buffer
     - civet_conv
     - 27,156
     - clock tree, stopped (CTS-0105, no tree on the ungated registers)
     -
     -
     -
     -
     - not routed
     -
   * - third pass, outline at 52%, sign-off record run
     - civet_conv
     - 27,156
     - GDS, SIGNOFF FAIL (port skew 53.8 ps)
     - +110.1 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0, pass
     - 4,302.4
   * - third pass, outline at 54%, sign-off record run
     - civet_contour
     - 20,456
     - GDS, SIGNOFF PASS
     - +141.4 (sign-off)
     - 0
     - +16.1 (sign-off)
     - 0
     - 0, pass
     - 3,432.3
   * - third pass, partition pins on the region taps
     - civet_aie
     - 7,817 (top only)
     - global routing, stopped (partition registers 100 to 140 ps late)
     - +6.9 (tree)
     - 0
     - +9.8 (tree)
     -
     - not routed
     -
   * - third pass, repair after global routing
     - civet_aie
     - 7,817 (top only)
     - global routing, stopped (repair at 2,000 of 17,424 nets after 35 min)
     - +6.9 (tree)
     - 0
     - +9.1 (tree)
     - 24 after 30 iterations
     - not routed
     -
   * - third pass, no repair after global routing
     - civet_aie
     - 7,817 (top only)
     - global routing, failed three times after the route (GRT-0116, then EST-0005 twice)
     - +6.9 (tree)
     - 0
     - +9.1 (tree)
     - 197 after 10 iterations, 23 after 30
     - not routed
     -
   * - third pass, no repair or antenna repair after global routing
     - civet_aie
     - 7,817 (top only)
     - global routing; detailed routing stopped
     - -368.0 (global route)
     - -2,267
     - not read
     - 23 after 30 iterations
     - not routed
     -

   * - fourth pass, reserve on M2 and M3 only (scratch copy of the third pass's tree)
     - civet_aie
     - 7,817 (top only)
     - global routing with the flow's repair
     - +8.5 (global route)
     - 0
     - not read
     - 0 (1 gcell without repair, 40 s)
     - not routed
     -
   * - third pass's tree, reserve on M2 and M3 only, detailed routing (scratch copy)
     - civet_aie
     - 7,817 (top only)
     - detailed routing, stopped after 6 iterations
     - +8.5 (global route)
     - 0
     - not read
     - 0
     - 12,258, 5,555, 5,897, 4,113, 3,820, 3,509 (router)
     -
   * - fourth pass, ungated tree delayed, sign-off record run
     - civet_conv
     - 27,156
     - GDS, SIGNOFF PASS
     - +111.3
     - 0
     - +16.1
     - 0
     - 0; drc pass
     - 4,347
   * - fourth pass, hold cells free for hold repair
     - civet_aie
     - 7,817 (top only)
     - detailed routing, not finished in the pass
     - +11.3 (global route)
     - 0
     - +10.0 (tree)
     - 0
     - 8,451, 1,848, 1,996 after the first three iterations (router)
     -
   * - fourth pass, M7 stream pins 20 um over the contour (scratch copy)
     - civet_aie
     - 7,817 (top only)
     - first detailed-routing iteration, stopped
     - +8.4 (tree)
     - 0
     - +10.0 (tree)
     - 0
     - 7,118 after the first iteration (router)
     -
   * - second stepping, two ECO rounds on the third pass's base
     - civet_contour
     - 20,456
     - GDS (first round routed again after DRT-1231)
     - +137.7 (round's extraction)
     - 0
     - +10.2 (10 ps uncertainty)
     - 0
     - see runs/fourth_pass.rst
     - 821 cells added (3.06%)
   * - fifth pass, the top built to its end by make
     - civet_aie
     - 7,812 (top only)
     - GDS (flow)
     - +8.6 (global route)
     - 0
     - not read
     - 0
     - 7,145 after the first iteration, 0 after the fourteenth (router)
     -
   * - fifth pass, sign-off record run of the flow's top
     - civet_aie
     - 7,812 (top only)
     - SIGNOFF FAIL (slack, electrical, lvs, drc)
     - -4.2
     - not read
     - +2.2
     - 0
     - 0 (router); drc 134 M4.S.2 at the SRAM pin metal
     - 2,189
   * - fifth pass, closing stage with its rerouting session
     - civet_aie
     - 7,812 (top only)
     - routed closing database and GDS
     - +4.5 (flow's extraction)
     - 0
     - +2.3
     - 0
     - 302, 80, 74, 10, 10, 1, 0 (router, rerouting session)
     -
   * - sixth pass, the top rebuilt by make from an empty build folder
     - civet_aie
     - 7,812 (top only)
     - GDS (flow), then the closing stage
     - +5.6 (global route)
     - 0
     - +10.1 (global route)
     - 0
     - 7,173, 1,598, 1,141, 126, 21, 17, 17, 0 (router)
     -
   * - sixth pass, closing stage with two rerouting sessions
     - civet_aie
     - 7,812 (top only)
     - detailed routing, stopped twice by DRT-1231, the second rerouting session unfinished
     - +11.0 (repair, flow's extraction)
     - 0
     - +0.0 (repair, FF)
     - 0
     - 138, 76 (first session); 495, 83 (first rerouting session)
     -
   * - sixth pass, both partitions rebuilt and their second stepping repeated
     - civet_conv, civet_contour
     - 27,156, 20,456
     - GDS, SIGNOFF PASS in both revisions
     - +111.3, +141.4 (ECO +52.4, +137.6)
     - 0
     - +16.1, +16.1 (ECO +10.0, +10.2)
     - 0
     - 0; drc pass
     - 4,347, 3,432

   * - seventh pass, closing stage with the grid-line nets' wires removed
     - civet_aie
     - 7,812 (top only)
     - closing database and GDS; record run SIGNOFF FAIL on drc alone
     - +10.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 450, 91, 75, 11, 9, 9, 0 (router); drc M4.W.3 1,270 ('tool:' row), M6.W.3 2
     - 2,188.5
   * - seventh pass, the top's second stepping in three rounds
     - civet_aie
     - 7,812 (top only)
     - GDS; record run SIGNOFF FAIL (lvs short; slack, electrical, macros open)
     - -4.6 (sign-off; rounds' own -13.6, -6.0, -3.9)
     - -24.6 (sign-off, 13 endpoints)
     - +1.8 (sign-off, 10 ps uncertainty)
     - 0
     - round 3: 392, 40, 34, 5, 5, 0 (router); drc M4.W.3 1,250 ('tool:' row), M6.W.3 2
     - 2,235.3
   * - eighth pass, closing stage with the crossing rule's short M6 piece redrawn
     - civet_aie
     - 7,812 (top only)
     - closing database and GDS; record run SIGNOFF OPEN (drc on the M4.W.3 'tool:' row alone)
     - +10.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 450, 91, 75, 11, 9, 9, 0 (router); drc M4.W.3 1,270 ('tool:' row)
     - 2,188.5
   * - eighth pass, the top's second stepping on the partitions' second-stepping masters
     - civet_aie
     - 7,812 (top only)
     - GDS; record run SIGNOFF OPEN (routing 1 marker, drc M4.W.3 'tool:' row)
     - +15.4 (sign-off)
     - 0
     - +1.1 (sign-off, 10 ps uncertainty)
     - 0
     - rounds 1 and 2 ended with 1 marker each (u_conv1's obstruction); drc M4.W.3 1,250 ('tool:' row)
     - 2,234.5
   * - ninth pass, the top's second stepping on civet_conv's redrawn second-stepping abstract
     - civet_aie
     - 7,812 (top only)
     - GDS; record run SIGNOFF OPEN (drc M4.W.3 'tool:' row alone)
     - +18.3 (sign-off)
     - 0
     - +1.2 (sign-off, 10 ps uncertainty)
     - 0
     - round 1: 5,050, 541, 326, 38, 22, 22, 0; round 2: 401, 55, 42, 7, 5, 5, 0 (router); drc M4.W.3 1,250 ('tool:' row)
     - 2,234.2
   * - tenth pass, both partitions with their SRAM supply vias redrawn, both revisions
     - civet_conv, civet_contour
     - 27,156, 20,456
     - SRAM via stage, GDS; SIGNOFF PASS in all four runs
     - +111.3, +141.4 (ECO +52.4, +137.6)
     - 0
     - +16.1, +16.1 (ECO +10.0, +10.2)
     - 0
     - drc pass
     - 4,347, 3,432
   * - tenth pass, the eighth pass's closing database streamed with the redrawn partitions
     - civet_aie
     - 7,812 (top only)
     - GDS; SIGNOFF PASS (drc with no M4.W.3 marker); the second stepping likewise SIGNOFF PASS
     - +10.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - drc pass
     - 2,188.5
   * - tenth pass, closing stage to the base's 50 ps clock target
     - civet_aie
     - 7,812 (top only)
     - closing database and GDS; record run SIGNOFF PASS
     - +12.2 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 0
     - 878, 91, 75, 13, 9, 9, 0 (router); drc pass
     - 2,184.0
   * - tenth pass, the top's second stepping on the new closing database
     - civet_aie
     - 7,812 (top only)
     - GDS; record run SIGNOFF PASS
     - +15.5 (sign-off)
     - 0
     - +2.1 (sign-off, 10 ps uncertainty)
     - 0
     - round 1: 4,847, 511, 309, 17, 3, 3, 0; round 2: 402, 57, 45, 9, 9, 0 (router); drc pass
     - 2,232.3
   * - fifteenth pass, the top on the repaired tile inputs (7871dd9)
     - civet_aie
     - 8,801 (top only)
     - flow's GDS with 16 router violations; closing stage routing
     - +6.4 (placement), +0.1 (global route), +3.9 (closing, estimated)
     - 0
     - -17.5 (closing, estimated after its setup repair)
     - 0
     - 9,478, ... 16 after 16 iterations (flow's router); closing 1,067, ... 2 after 40, not finished
     - 2,230.8 (placement)
   * - sixteenth pass, first build: the top with room for the port buffers in hw (94c631e)
     - civet_aie
     - 8,801 (top only)
     - closing database and GDS; sign-off 27 passed, levels failed (the partitions' reports older than the top's RTL); second stepping built
     - +3.2 (global route), +6.4 (closing, its extraction); sign-off +6.2
     - 0
     - +4.7 (closing, at FF); sign-off +4.7
     - 0
     - 7,741, 1,746, 1,240, 94, 30, 16, 14, 13, 13, 0 (flow's router); closing 509, 115, 90, 4, 1, 1, 0; drc pass
     - 2,324.9 (sign-off)
   * - sixteenth pass, second build on the if/else tile inputs (4feecee)
     - civet_aie
     - 8,809 (top only)
     - closing database and GDS; record run SIGNOFF PASS; second stepping's rounds cut off when the machine was shut down
     - +0.9 (global route), +7.7 (closing, its extraction); sign-off +7.6
     - 0
     - +2.8 (closing, at FF); sign-off +2.8
     - 0
     - 8,082, 1,588, 1,250, 56, 21, 19, 19, 0 (flow's router); closing 349, 91, 76, 2, 2, 0; drc pass
     - 2,343.8 (sign-off)
   * - sixteenth pass, third build: every level from a clean clone (4feecee)
     - civet_aie
     - 8,809 (top only)
     - closing database and GDS; record run SIGNOFF PASS
     - +1.3 (global route), +4.6 (closing, its extraction); sign-off +5.1
     - 0
     - +3.4 (closing, at FF); sign-off +3.4
     - 0
     - 7,541, 1,676, 1,534, 43, 8, 7, 7, 0 (flow's router); closing 383, 79, 71, 8, 4, 4, 0; drc pass
     - 2,343.8 (sign-off)
   * - sixteenth pass, third build: the top's second stepping
     - civet_aie
     - 8,809 (top only)
     - GDS; record run SIGNOFF PASS
     - +15.4 (round 3, its extraction); sign-off +16.1
     - 0
     - +2.7 (round 3, at FF); sign-off +2.7 (10 ps uncertainty)
     - 0
     - round 1: 5,888, 603, 450, 138, 94, 58, 5, 5, 0; round 2: 505, 66, 51, 28, 28, 0; round 3: 169, 20, 19, 4, 4, 0 (router); drc pass
     - 2,411.2 (sign-off)
   * - seventeenth pass: the top on the repaired tile inputs (6622eba)
     - civet_aie
     - 8,825 (top only)
     - closing database and GDS; record run SIGNOFF PASS
     - +1.9 (global route), +4.2 (closing, its extraction); sign-off +5.0
     - 0
     - +6.0 (closing, at FF); sign-off +6.0
     - 0
     - 7,867, 1,446, 1,021, 39, 19, 18, 18, 0 (flow's router); closing 328, 78, 68, 3, 3, 0; drc pass
     - 2,334.4 (sign-off)
   * - seventeenth pass: the top's second stepping
     - civet_aie
     - 8,825 (top only)
     - GDS; record run SIGNOFF PASS
     - +13.6 (round 3, its extraction); sign-off +13.5
     - 0
     - +2.7 (round 3, at FF); sign-off +2.7 (10 ps uncertainty)
     - 0
     - round 1: 5,516, 504, 318, 24, 7, 4, 4, 0; round 2: 266, 41, 42, 8, 8, 0; round 3: 184, 22, 24, 5, 5, 0 (router); drc pass
     - 2,397.5 (sign-off)
   * - eighteenth pass: the top on the repaired drop (f87212d, netlist
       equal on 44af6d4)
     - civet_aie
     - 9,024 (top only)
     - closing database and GDS; record run SIGNOFF PASS
     - +0.7 (global route), +2.4 (closing, its extraction); sign-off +2.4
     - 0
     - +5.3 (closing, at FF); sign-off +5.3
     - 0
     - 8,147, 1,826, 1,493, 42, 9, 9, 0 (flow's router); closing 301, 107, 91, 16, 15, 15, 0; drc pass
     - 2,361.9 (sign-off)
   * - eighteenth pass: the top's second stepping
     - civet_aie
     - 9,024 (top only)
     - GDS; record run SIGNOFF PASS
     - +12.6 (round 2, its extraction; round 3 changed nothing); sign-off +12.6
     - 0
     - +2.3 (round 3, at FF); sign-off +2.3 (10 ps uncertainty)
     - 0
     - round 1: 5,055, 429, 304, 15, 2, 1, 1, 0; round 2: 290, 43, 34, 6, 6, 0 (router); drc pass
     - 2,417.4 (sign-off)

Records:

- ``first_synthesis.rst``: cell counts against the plan, and the die sizes
  that follow from them.
- ``civet_conv_placement.rst``: setup repair at placement.
- ``civet_contour_placement.rst``: the contour partition's utilization and
  its long paths.
- ``civet_aie_placement.rst``: the top on the placed partitions' abstracts,
  why its global placement diverged, and its placement in channel fences.
- ``flow_checks.rst``: each flow check seen to fail on a damaged input.
- ``partitions_first_pass.rst``: both partitions to GDS and sign-off, the
  SRAM clock buffers, the off-track SRAM pins and the contour's routing
  reserve.
- ``civet_aie_first_pass.rst``: the top to GDS on the routed partitions'
  views, its asynchronous bounds and its M4 tracks.
- ``second_pass.rst``: both partitions rebuilt with the SRAM clock driver
  chains and their balancing, buffered scan outputs and a 20 ps hold
  margin, to SIGNOFF PASS.
- ``civet_aie_second_pass.rst``: the stream pins over the channels, the
  clock alignment trial, and the top to GDS and its first sign-off run.
- ``third_pass.rst``: the partitions on their specified outlines, their
  clock port drivers, views rewritten with derates and pin transitions, and
  the top's designed clock structure.
- ``fourth_pass.rst``: the top's global-routing detours and their cause,
  where its detailed routing is held up, civet_conv's port skew fix, and the
  second stepping's rounds on civet_contour.
- ``fifth_pass.rst``: the top built to its end by make, its first full
  sign-off, the closing stage and its rerouting session, and both
  partitions' second stepping to SIGNOFF PASS.
- ``sixth_pass.rst``: every level rebuilt by make from an empty build
  folder, the top's record sign-off, the own checks across the levels, the
  top's second stepping, and the bench steps for the partitions' mutant
  survivors.
- ``seventh_pass.rst``: the cause of the closing stage's DRT-1231 stops (a
  wire point on a global-route grid line on a pin), the top's record
  sign-off of the closing database, the SRAM landing plates that its drc
  finds, the own checks across the levels, and the top's second stepping
  in three rounds.
- ``eighth_pass.rst``: the crossing rule's short M6 piece and its redraw
  in the closing stage, the top's record sign-off (SIGNOFF OPEN on the
  M4.W.3 'tool:' row), the own checks, and the top's second stepping on
  the partitions' second-stepping masters, with ports in its transitions,
  and the router marker that civet_conv's second-stepping obstruction
  leaves.
- ``ninth_pass.rst``: the router marker's cause in civet_conv's
  second-stepping abstract, an attempt to route the stepping's wires back
  inside the base's box, the abstract redrawn with the base's box and the
  stepping's outside wires, the top's second stepping on it (SIGNOFF OPEN
  on the M4.W.3 'tool:' row alone), and flat timing of the second
  stepping.
- ``tenth_pass.rst``: the cause of the top's M4.W.3 markers in the
  partitions' SRAM vias and the stage that redraws them, every level's
  sign-off on them (SIGNOFF PASS), the top's closing to the base's 50 ps
  clock target, and the top's second stepping on it.
- ``eleventh_pass.rst``: ``make -j3 signoff`` from a clean checkout on a
  new machine with no build folder: three stops, their causes and fixes.
- ``twelfth_pass.rst``: the partitions' closing stage (the base's 50 ps
  clock target met), the top's closing stopped at GRT-0703 and mended, and
  the clean-clone build's sign-off and own checks.
- ``thirteenth_pass.rst``: the causes of the top stepping's failure (the
  rec_tready pin's place, the partitions' output drivers), the top built
  again on the moved pin, its closing stage past RSZ-0074, and the sign-off
  of both revisions.
- ``fourteenth_pass.rst``: CI's early check of civet_contour on the placed
  partition (the last pending row removed), and one ``make -j3 signoff``
  from a clean clone with an empty build folder, which ended with exit
  status 0: SIGNOFF PASS at every level and stepping, own checks and flat
  timing passing.
- ``fifteenth_pass.rst``: the tile inputs' and sequencer's repair (full
  rate, drops without a load, loads on new frames only) and its bench
  steps, the partitions rebuilt and signed off in both revisions, and the
  new top, which the router leaves with violations at the west end of
  its densest channel: not signed off.
- ``sixteenth_pass.rst``: the cause of the crowding at the west end of hw
  (port and hold buffers placed after global placement), the room kept
  for them, the four-state simulation's elaboration failure and its RTL
  fix, and three builds of the top, the third with every level from a
  clean clone and signed off in both revisions.
- ``seventeenth_pass.rst``: tile inputs left open by a load that found
  their whole frame held, the bench steps that show it and the repair, and
  the top built again on it and signed off in both revisions.
- ``eighteenth_pass.rst``: a tag-mismatch drop that cleared the next
  frame's first beats behind a frame cut short without tlast, the bench
  steps that show it and the repair, and the top built again on it and
  signed off in both revisions.
