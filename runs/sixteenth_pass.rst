Sixteenth pass
==============

What this pass started from
---------------------------

The fifteenth pass left the partitions SIGNOFF PASS in both revisions and
the top not signed off on the repaired tile inputs (7871dd9): the flow's
detailed route left 16 violations at the west end of the west channel hw,
where the tile ports enter, and the closing stage's route was still
running when the pass landed, with an estimated hold slack of -17.5 ps at
FF after its setup repair (``runs/fifteenth_pass.rst``). That pass's build
folder was still on the machine.

Cause of the crowding at the west end of hw
-------------------------------------------

Cell area by 10 um of hw (the rows of hw, 9.72 um high, cells by their
centre), read from the fifteenth pass's databases by a short OpenROAD
script:

.. list-table::
   :header-rows: 1

   * - x (um)
     - after global placement
     - after the global route
   * - 0 to 10
     - 78.9 um2, 81.2%
     - 85.5 um2, 88.0% (after the clock tree)
   * - 10 to 20
     - 49.6 um2, 51.1%
     - 80.6 um2, 82.9% (after the clock tree)
   * - 20 to 30
     - 39.2 um2, 40.3%
     - 51.2 um2, 52.7% (after the clock tree)

At global placement hw held 59% of its rows, so the placer raised its
target density for hw from 0.55 to 0.59 and spread the channel evenly.
Two kinds of cell then joined the west end after it: the port buffers of
the tile and record ports (21.7 um2 in x 0 to 10 um after global
placement), which the flow's hook moves to the row nearest their pins on
the west edge, and the hold buffers of the tile inputs (16.0 um2 in x 0 to
10 um after the global route), which the clock tree stage's repair puts on
the input paths. The skid entries' flops and write muxes sit beside them.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - what it gained
   * - 94c631e
     - a partial placement blockage over the first 14 um of hw at 30%
       during global placement (``CIVET_PORT_ROOM``,
       ``CIVET_PORT_ROOM_DENSITY``), removed with the fences; the closing
       stage repairs hold once more after its setup and slew repair
     - x 0 to 10 um of hw at 40.5% after global placement, port buffers
       included; the flow's detailed route at 0 violations after its
       ninth iteration (the fifteenth pass: 16 after its sixteenth)
   * - 4feecee
     - tile inputs: the drop mode's next state set by if/else instead of
       a conditional expression of two enum constants
     - ``make four-state-civet_aie`` elaborates in Icarus Verilog and
       passes; it had stopped at elaboration on the fifteenth pass's RTL

Global placement of the fifteenth pass's floorplan was run three times in
scratch copies (4 threads), with the blockage in a pre-placement hook,
and read by the same script:

.. list-table::
   :header-rows: 1

   * - room
     - x 0 to 10
     - x 10 to 20
     - x 20 to 30
     - x 30 to 40
   * - none (fifteenth pass)
     - 81.2%
     - 51.1%
     - 40.3%
     - 53.6%
   * - 7 um, full blockage
     - 37.5%
     - 67.9%
     - 50.9%
     - 68.8%
   * - 14 um at 30%
     - 40.5%
     - 45.1%
     - 61.9%
     - 62.9%

The blockage of 14 um at 30% was taken. The same room of 20 um at 50%,
run on to the global route in another scratch copy, left 73.0% in x 0 to
10 um after the global route, against 58.0% for 14 um at 30%.

The four-state reset simulation of the top had not been run on the
fifteenth pass's RTL. On this pass's first build it stopped at
elaboration: Icarus Verilog 13 wants an explicit cast where
``mode_next = drop_done ? CLOSED : DROP`` and ``mode_next = in_last ?
CLOSED : DROP`` assign an enum. Written as if/else, the same choice
compiles, the simulation passes, and the twelve bench runs pass (seed 1,
Verilator). The flow's synthesis of the top then gave a netlist that is
not byte-identical to the previous one, so the top's layout was built
again on 4feecee.

Builds
------

The first build ran in the fifteenth pass's clone, brought to 94c631e,
whose build folder held the partitions of that pass. The second ran in a
new clone of 4feecee with a build folder that held copies of the
partitions' results, views and hand-off sets from the first (the clone's
files dated before them, so that make rebuilt only the top). The machine
was shut down while the second build's top stepping was in its rounds, and
its build folder was lost with it. The third build ran on a new machine
from a new clone of 4feecee with an empty build folder, by the targets of
``make -j3 signoff`` (see Third build below). Every flow run below is at
``NUM_CORES=8``.

.. list-table::
   :header-rows: 1

   * - stage
     - first build (94c631e)
     - second build (4feecee)
     - third build (4feecee, clean clone)
   * - hw after placement
     - 60.8% of its rows
     - 61.3% of its rows
     - 61.3% of its rows
   * - hw after the clock tree, x 0 to 50 um
     - 57.9, 53.7, 75.3, 75.0, 76.4%
     - 62.3, 50.7, 77.5, 80.7, 58.4%
     - 66.7, 53.2, 78.6, 81.4, 56.4%
   * - global route
     - no overflow; setup +3.2 ps after repair, 30 hold buffers
     - no overflow; setup +0.9 ps after repair, 27 hold buffers
     - no overflow; setup +1.3 ps after repair, 32 hold buffers
   * - flow's detailed route (violations per iteration)
     - 7,741, 1,746, 1,240, 94, 30, 16, 14, 13, 13, 0 (27 min)
     - 8,082, 1,588, 1,250, 56, 21, 19, 19, 0 (29 min)
     - 7,541, 1,676, 1,534, 43, 8, 7, 7, 0 (26 min)
   * - closing stage, start (flow's extraction)
     - setup -28.6 ps (31 endpoints), hold at FF +3.9 ps, clock
       transition 47.5 ps
     - setup -14.4 ps (20 endpoints), hold at FF +1.5 ps, clock
       transition 47.0 ps
     - setup -13.8 ps (21 endpoints), hold at FF +2.5 ps, clock
       transition 46.9 ps
   * - closing stage, repair
     - 4 cells added, 5 resized; setup +6.8 ps estimated
     - 5 cells added, 2 resized, 1 moved; setup +6.2 ps estimated
     - 6 cells added, 4 resized, 1 moved; setup +6.8 ps estimated
   * - closing stage, route
     - 509, 115, 90, 4, 1, 1, 0
     - 349, 91, 76, 2, 2, 0
     - 383, 79, 71, 8, 4, 4, 0
   * - closing stage, end (its own extraction)
     - setup +6.4 ps, hold at FF +4.7 ps, clock transition 49.2 ps
     - setup +7.7 ps, hold at FF +2.8 ps, clock transition 47.0 ps
     - setup +4.6 ps, hold at FF +3.4 ps, clock transition 46.9 ps

The closing stage's grid-line mend removed and rerouted the wires of 68
nets (first build), 67 (second) and 68 (third), and its redraw of short
wide pieces acted on four pieces of the clock crossing
clkcross_strm_clk_launch_clk in the first two builds and three in the
third. No build reached the rerouting sessions (DRT-1231).

The third build's partitions equal the fifteenth pass's in their sign-off
figures (cell area, wire length, slack). Its top's figures differ from
the second build's from the clock tree on, though hw held 61.3% of its
rows after placement in both. The third build's densities of hw were read
by a short OpenROAD script (cell area by the cell's centre, in 10 um steps
of hw's rows); those of the first two builds were read in the session
that made them, by a script that was not kept.

On the first build, ``signoff run signoff/civet_aie.toml -j 4 --record``
passed 27 checks, drc among them, and failed levels alone: the partitions'
sign-off reports were older than the top's RTL of the fifteenth pass. The
top's second stepping (``make eco-civet_aie``) ended at setup +8.1 ps and
hold +2.9 ps at FF (its own extraction), with 745 cells added (4.08%), 111
resized and 41 moved against the closing database. Its sign-off run was
stopped after gatesim when the four-state failure called for the RTL
change. The record rows that the first build's run wrote were left in
that clone.

Sign-off of the second build
----------------------------

The partitions' sign-off runs were repeated in the second build's clone
(``signoff run signoff/LEVEL.toml -j 3``), since the top's levels check
reads their reports and the top's RTL had changed after them. Their
figures equal the fifteenth pass's. Those runs rewrote the partitions'
sign-off parasitics, from which the partitions' second-stepping rounds
start (mk/eco.mk), so ``make eco-civet_aie`` ran both partitions' rounds
again before the top's (at 4 threads each, side by side after a restart
with ``-j2``), and the partitions' second-stepping sign-off runs were
repeated after them.

.. code-block:: text

   SIGNOFF PASS civet_conv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_conv_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Sign-off figures (``report.json`` of each run):

.. code-block:: text

   civet_conv     setup +115.6 ps, hold +10.3 ps, cell area 4,336.4 um2; ECO +57.3 ps, +8.5 ps, 4,377.9 um2
   civet_contour  setup +141.8 ps, hold +15.2 ps, cell area 3,429.0 um2; ECO +142.2 ps, +10.0 ps, 3,492.7 um2
   civet_aie      setup +7.6 ps, hold +2.8 ps, cell area 2,343.8 um2, wire 273,801 um, IR 1.867%, synthesis 8,809 cells

The partitions' rounds, run again, gave the fifteenth pass's figures:
``make eco-count-civet_conv eco-count-civet_contour`` read 462 cells
added (1.39%) and 36 moved (0.11%) at civet_conv, and 737 added (2.75%)
and 14 moved (0.05%) at civet_contour.

Own checks of the second build's top (``make own-checks-civet_aie
check-channels flat-timing ir-sum``) passed: SLVT 0%, hold buffers 3.56%
of cell area (817), clock transition 47.0 ps at SS and 38.6 ps at FF,
widest channel 11.88 um, IR summed over the levels 2.332% (VDD) and
1.923% (VSS), flat timing +7.61 ps setup and +2.76 ps hold (flat minus
sign-off 0.00 ps), scan shift through all 24 chains, four-state reset.

The top's second stepping (``make eco-civet_aie``) ended its first round
at setup -1.7 ps (one endpoint, its own extraction); its second and third
rounds were running when the machine was shut down. Nothing of that build
was kept but the record rows and the two pictures, and those were
replaced by the third build's.

Third build
-----------

A new clone of 4feecee on the next machine, with ``build/`` a link to an
empty cache folder, ran the targets of ``make -j3 signoff`` in this order
(the top's two sign-off runs with ``--record`` added):

.. code-block:: text

   make -j3 signoff-civet_conv signoff-civet_contour views closing-civet_aie
   make signoff-civet_aie SIGNOFF_JOBS="4 --record"; make -k own-checks
     beside: make -j2 eco; make -k signoff-eco; make eco-civet_aie
   make signoff-eco-civet_aie SIGNOFF_JOBS="10 --record"
   make -k own-checks-eco own-checks-eco-civet_aie eco-count eco-count-civet_aie flat-timing-eco

The first line took 1 h 44 min: the partitions' flows and closing stages,
their sign-off runs and views, and the top from synthesis (08:19) to the
end of its closing stage (09:12). The top's base sign-off ended at 09:58,
the partitions' rounds at 09:53, the top's three rounds at 11:09, its
sign-off at 11:30 and the last own check at 11:32.

.. code-block:: text

   SIGNOFF PASS civet_conv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS civet_conv_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Sign-off figures (``report.json`` of each run):

.. code-block:: text

   civet_conv     setup +115.6 ps, hold +10.3 ps, cell area 4,336.4 um2; ECO +57.3 ps, +8.5 ps, 4,377.9 um2
   civet_contour  setup +141.8 ps, hold +15.2 ps, cell area 3,429.0 um2; ECO +142.2 ps, +10.0 ps, 3,492.7 um2
   civet_aie      setup +5.1 ps, hold +3.4 ps, cell area 2,343.8 um2, wire 273,814 um, IR 1.867%, synthesis 8,809 cells
   civet_aie_eco  setup +16.1 ps, hold +2.7 ps, cell area 2,411.2 um2, wire 275,254 um, IR 1.867%

The partitions' rounds gave the fifteenth pass's figures (462 added,
36 moved at civet_conv; 737 added, 14 moved at civet_contour). The top's
rounds, from the closing stage's extraction: round 1 from setup -23.9 ps
(2 endpoints) and hold -1.6 ps at FF to -2.4 ps and +0.1 ps, 773 cells
added, 154 resized, 44 moved; round 2 to +14.9 ps and +2.8 ps, 19 added,
11 resized, 1 moved; round 3 to +15.4 ps and +2.7 ps, 3 resized.
``make eco-count-civet_aie`` read 792 added (4.29% of 18,442), 163
resized and 44 moved (0.24%).

Own checks (``make -k own-checks``, ``make -k own-checks-eco
own-checks-eco-civet_aie eco-count eco-count-civet_aie flat-timing-eco``):

.. code-block:: text

   PASS  floorplan/civet_conv/utilization  52.4% (4381 um2 of cells over 8355 um2 of core less SRAMs), final window 50 to 54%
   PASS  floorplan/civet_contour/utilization  54.1% (3477 um2 of cells over 6429 um2 of core less SRAMs), final window 52 to 56%
   PASS  cells/civet_conv/hold_buffer_area  5.62% of cell area in 3344 hold buffers (243.8 of 4336.4 um2, under 10%)
   PASS  cells/civet_contour/hold_buffer_area  6.04% of cell area in 2840 hold buffers (207.0 of 3429.0 um2, under 10%)
   PASS  cells/civet_aie/slvt_share  0.0% SLVT (0 of 15389 cells, at most 25%)
   PASS  cells/civet_aie/hold_buffer_area  3.57% of cell area in 820 hold buffers (83.7 of 2343.8 um2, under 10%)
   PASS  clock_report/civet_conv/SS/transition_base_target  worst clock transition 49.9 ps at SS (base target at most 50)
   PASS  clock_report/civet_contour/SS/transition_base_target  worst clock transition 49.9 ps at SS (base target at most 50)
   PASS  clock_report/civet_aie/SS/transition_base_target  worst clock transition 46.9 ps at SS (base target at most 50)
   PASS  clock_report/civet_aie/FF/transition  worst clock transition 38.4 ps over 3992 pins (at most 70)
   PASS  channels/civet_aie/width  widest top region 11.88 um at (0.86, 93.96) (at most 12)
   PASS  ir_sum/VDD  worst 14.693 mV (2.332% of 0.63 V) at u_contour/clkbuf_leaf_77_clk_tree (172.854, 114.750): top 11.761 mV plus own 2.932 mV (at most 18.900 mV, 3%)
   PASS  ir_sum/VSS  worst 12.114 mV (1.923% of 0.63 V) at u_contour/clkbuf_4_6_0_clk_tree (158.004, 86.400): top 10.077 mV plus own 2.037 mV (at most 18.900 mV, 3%)
   FLAT  setup func SS: WNS 5.11 ps, TNS 0.00 ps, 0 of 63436 endpoints failing; sign-off of civet_aie 5.11 ps, flat minus sign-off +0.00 ps
   FLAT  hold func FF: WNS 3.38 ps, TNS 0.00 ps, 0 of 42999 endpoints failing; sign-off of civet_aie 3.38 ps, flat minus sign-off +0.00 ps
   PASS  cells/civet_conv_eco/hold_buffer_area  5.67% of cell area in 3404 hold buffers (248.2 of 4377.9 um2, under 10%)
   PASS  clocks/civet_contour_eco/transition_ss  worst clock transition 53.3 ps at clksram_u_store_u_cap_columns_u_macro_r0/A over 4182 pins (at most 55)
   PASS  cells/civet_contour_eco/hold_buffer_area  5.97% of cell area in 2858 hold buffers (208.3 of 3492.7 um2, under 10%)
   PASS  clocks/civet_aie_eco/transition_ss  worst clock transition 46.9 ps at clkbuf_4_0_0_clktap_clk_he_clk/A over 3876 pins (at most 55)
   PASS  cells/civet_aie_eco/hold_buffer_area  3.48% of cell area in 823 hold buffers (83.9 of 2411.2 um2, under 10%)
   FAIL  eco/civet_aie/added  792 cells added, 4.29% of 18442 (at most 3%)
   FLAT  setup func SS: WNS 16.12 ps, TNS 0.00 ps, 0 of 63436 endpoints failing; sign-off of civet_aie_eco 16.12 ps, flat minus sign-off -0.00 ps
   FLAT  hold func FF: WNS 2.74 ps, TNS 0.00 ps, 0 of 42999 endpoints failing; sign-off of civet_aie_eco 2.74 ps, flat minus sign-off +0.00 ps

Scan shift passed through every chain of each level (4, 4 and 24), and
the four-state reset simulation passed at each level. The partitions'
own-check figures equal the fifteenth pass's; the summed IR drop equals
the second build's.

The top's two runs are record runs (``--record``); their rows in
``runs/signoff.csv`` are the third build's. The partitions' rows were not
written again: they keep the fourteenth pass's bench figure of 21,265
cycles per site, which their runs now read as 21,165 (within the record
check's 2%), and their other figures are equal.

The pictures ``runs/civet_aie_placed.png`` (from the third build's
placement), ``runs/civet_aie_routed.png`` (from its closing stage's GDS)
and ``runs/civet_aie_eco_routed.png`` (from its second stepping's GDS)
were drawn by the tree's picture scripts, as ``make pictures`` draws them.

CI (``.ci/run`` on a clean clone of 4feecee with an empty HOME) passed in
12 minutes in the second build's session and in 17 minutes on the third
build's machine (beside the top's detailed routing), both with the mutant
survivors of the fifteenth pass (top 27 of 30, 18 of 20 in control logic)
and the same coverage.

What was not done
-----------------

- ``make -j3 signoff`` itself was not run as one command. The third
  build ran its targets by hand in the order given above, with
  ``--record`` added to the top's two sign-off runs, and its partitions'
  runs were not record runs.
- The partitions' rows in ``runs/signoff.csv`` were not written again
  (see above).
- The top's second stepping adds 792 cells (4.29%), over the 3% that
  binds each partition; the top's figure is recorded only, as in the
  earlier passes.
- The first and second builds' sign-off runs wrote record rows; they
  were not kept, because the third build replaced those layouts.
- The fifteenth pass's routed picture of the flow's top
  (``runs/civet_aie_fifteenth_pass_routed.png``) stays as that pass's
  record.
