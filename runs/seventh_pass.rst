Seventh pass
============

This pass started from the sixth pass's build folder on the same machine:
both partitions, their second stepping and the top's flow database were in
place, and only the top's closing stage was missing. Every run below was
started by make or by ``signoff run`` on committed files, at
``NUM_CORES=8``.

Why the closing route stopped: a wire point on a grid line
----------------------------------------------------------

The sixth pass read its DRT-1231 stops as a matter of place: all three flops
stood in the ce channel's westmost column, next to the contour partition.
This pass read the router's code path and the wires instead.

A detailed-route worker is a box on the global route's cell grid, whose
lines are 0.570 um apart at this level. In its search-and-repair passes a
worker takes a pin into its net when a wire of that net has a point inside
the box (edges included) on the pin's shape, and then stops with DRT-1231 if
none of the pin's access points lies inside the box. A wire point exactly
on a grid line, on a pin whose access points all lie beyond that line, does
that. The two pins read in this pass:

.. list-table::
   :header-rows: 1

   * - pin
     - the wire meets the pin at
     - preferred access point
   * - ``u_ce_stream_stage2/data_out[49]$_DFF_P_/SE`` (sixth pass's stop)
     - x = 176.700 um (grid line 310), the east end of the pin's 1 um M2 bar
     - x = 175.725 um
   * - ``u_hw/u_cap_input/in_data[46]$_DFFE_PP_/D`` (this pass's first stop)
     - x = 17.100 um (grid line 30)
     - x = 17.109 um, 9 nm beyond the line

In the ce channel's westmost column (cells at x = 175.500 um) the scan
enable bar runs from 175.711 to 176.729 um, across the grid line at
176.700 um, which is why every scan enable stop was in that column.

The first attempt (commit 4be6736) removed the wires of all 595 scan
enable nets before the stage's route, on the reading that those bars are
met far from their access points. The route then stopped at the start of
its third iteration (1,752 and 230 violations after the first two) at the
D pin above, which is not a scan enable pin; it was stopped by hand.

The second attempt (commit ad85036) removes, before each detailed route of
the stage, the wires of every net that has a wire point on a grid line
inside the box of one of its standard-cell pins. On the closing edits'
database that was 75 nets, among them the nets of the three stopped pins
of this build. The route then ended in seven iterations with no violation
(450, 91, 75, 11, 9, 9 and 0), 32 minutes of the stage's 35.

The closing stage
-----------------

``make closing-civet_aie`` (16:12 to 16:47), on the flow's extraction,
with a hold margin of 2 ps where the sixth pass had none:

.. code-block:: text

   eco: start setup WNS slow -2.0 ps, 3 endpoints failing
   eco: start hold WNS fast 0.0 ps, 0 endpoints failing
   eco: start data transition 145.5 ps at u_ce/_0656_/C, 5 pins over 140 ps
   eco: repaired setup WNS slow 11.0 ps, 0 endpoints failing
   eco: repaired hold WNS fast 4.8 ps, 0 endpoints failing
   eco: 3 cells added, 3 resized, 0 moved
   closing: wires of 75 nets with a point on a grid line on a pin removed
   eco: end setup WNS slow 10.9 ps, 0 endpoints failing
   eco: end hold WNS fast 4.8 ps, 0 endpoints failing
   eco: end data transition 139.4 ps at u_cw/tin_ref[14]$_DFF_P_/D, 0 pins over 140 ps
   eco: end clock transition 59.0 ps at clkbuf_leaf_13_clktap_clk_hw_clk/A, 0 pins over 70 ps

The top's sign-off
------------------

The first ``signoff run signoff/civet_aie.toml --record`` of the closing
database failed only slack and electrical, each with one item: nothing
failed any more under the pending rows ``civet_aie:slack:setup/*`` and
``civet_aie:electrical:slew/*``, which the tool asks to remove. It was
stopped after 12 minutes, the top's rows of ``signoff/pending`` that
described the flow database's failures were removed (slack, electrical,
lvs, drc and the record row), and the record run was started again.

The second record run (about 57 minutes at ``-j 7``, beside the top's
second stepping) gave SIGNOFF FAIL on drc alone; every other check passed,
lvs, ir, slack, electrical, clocks and mutants among them:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 5 items passed, 3393 s
         fail rule/M4.W.3: 1270 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
         fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (124.70, 99.79) ...
         note: the deck ran on 124 of the die's 620 windows; --seed draws others
   figures: ... setup_slack_ns=0.010938 hold_slack_ns=0.004804 ...
   SIGNOFF FAIL civet_aie (not signed off): 28 passed; failed: drc

**M4.W.3.** Every one of the 1,270 markers is an edge of a via plate of a
partition's grid, ``VIA_via4_5_216_96_2_1_250_58``, whose M4 is 0.216 by
0.096 um, four minimum widths. In each partition these plates land on the
M4 supply strips of the kit's SRAMs, which have no layout. At the
partitions sign-off's drc draws the SRAMs as their LEF pins, the plates
merge with the strips, and the partitions pass (in the windows of the
partitions' runs none of the 0.096 um shapes stands alone; in the top's,
717 of 1,434 do). At the top it draws no SRAM inside the partitions. A
probe run with ``lef`` given for the three SRAMs in the top's
configuration drew none either (515 of 1,030 plates alone in its windows),
and was stopped. Drawing the pins into the GDS, as the flow's own stream
does with ``build/sram_pins.gds``, made lvs find the partitions not drawn
as in their library in the fifth pass. So the item stands as a 'tool:' row
in ``signoff/pending``, and ``make check-sram-landings`` stands in for it:
it places the SRAMs' M4 metal where the top's GDS places the SRAM cells
and requires every marker of the rule to lie on it. It read 24 SRAM
instances and passed 1,270 of 1,270 markers, and failed, as it should, on
the rule M6.W.3 (2 of 2 markers off the SRAMs' metal) and on the record's
markers with one added at (119.5, 50.0).

**M6.W.3.** Two markers in the top's own cell mark a 0.108 by 0.064 um M6
patch that the router drew at the via stack of the clock crossing net
``clkcross_clk_launch_clk`` beside its land buffer, west of the contour
partition. The router's own check passes it. It is not mended in this pass.

Own checks on the closing database
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing`` (both netlists of every level, sign-off SPEF)
     - setup at SS +10.94 ps in func (+560.61 ps in shift), hold at FF
       +4.80 ps in both modes, 0 endpoints failing; flat minus sign-off
       0.00 ps in every session
   * - ``make ir-sum``
     - VDD 2.362% (top 11.79 mV plus the contour's own 3.09 mV), VSS
       1.932% (10.10 plus 2.07 mV), at most 3%; every landing point of
       every partition on a via of the top
   * - ``make clock-report-civet_aie``
     - worst clock transition 59.0 ps at SS and 53.7 ps at FF (at most
       70 ps); the base's own 50 ps target is missed at SS
   * - ``make check-clock-slew-civet_aie``
     - 59.0 ps at ``clkbuf_leaf_13_clktap_clk_hw_clk/A``
   * - ``make check-cells-civet_aie``
     - SLVT 0% of 14,155 cells; hold buffers 3.74% of cell area (801)
   * - ``make check-channels``, ``make check-floorplan-civet_aie``
     - widest channel 11.88 um; 24 chains, 0 of 2,841 registers off a
       chain
   * - ``make scan-shift-civet_aie``, ``make four-state-civet_aie``
     - all 24 chains shift; outputs known 40 cycles after reset

The second pass's flat timing (-69.6 ps) and IR sum (17.2% and 18.9%),
which stood in ``signoff/pending`` until now, were taken before the top's
tree and grid were redrawn; these are the first readings on the redrawn
top, and their rows are removed.

The top's second stepping
-------------------------

``make eco-civet_aie`` runs the stepping's rounds on the closing database,
timed with the partitions' second-stepping views and the stepping's
constraints (hold uncertainty 10 ps, 100 ps on data, 55 ps on clocks).

Its first start stopped in the first round's setup repair:
``repair_timing`` removed a buffer on its second pass, and the incremental
global route then stopped with GRT-0703 (no segment of the routing
connects to the pin position). The rounds now run the closing script
through ``eco/top_eco_round.tcl``, which gives setup repair
``-skip_buffer_removal`` (commit 0b36544). The closing stage keeps
its own script.

.. list-table::
   :header-rows: 1

   * - round (margins)
     - start on the last extraction
     - repaired, on the estimate
     - cells added, resized, moved
     - router violations by iteration
     - end, on its own extraction
   * - 1 (slew 10%, hold 2 ps)
     - setup -14.7 ps, hold -0.2 ps, 661 data pins over 100 ps, 6 clock
       pins over 55 ps
     - setup +10.1 ps, hold +2.1 ps, data 90.0 ps, clock 55.0 ps
       (14 clock buffers to BUFx12)
     - 567, 150, 47
     - 5,216, 524, 357, 50, 18, 18, 0
     - setup -13.6 ps (19 endpoints), hold -0.4 ps, data 114.1 ps
       (13 pins over), clock 54.8 ps
   * - 2 (hold 2 ps)
     - as round 1's end
     - setup +2.0 ps, hold +2.3 ps, data 99.6 ps
     - 12, 9, 5
     - 424, 49, 42, 11, 9, 9, 0
     - setup -6.0 ps (9 endpoints), hold +2.1 ps, data 99.6 ps, clock
       54.8 ps
   * - 3 (setup 10 ps, hold 2 ps)
     - as round 2's end
     - setup +7.7 ps, hold +2.1 ps, data 103.3 ps (1 pin over)
     - 1, 12, 5
     - 392, 40, 34, 5, 5, 0
     - setup -3.9 ps (11 endpoints), hold +1.8 ps, data 142.0 ps at
       ``wire6474/A`` (1 pin over), clock 54.8 ps

Each round's routed extraction read setup worse than its repair had
estimated it, by 24 ps in the first round (567 new cells, whose wires the
estimate does not see) and 8 ps in the second. So a third round, in a
folder of its own (``build/civet_aie/eco_final``), repairs setup to a
10 ps margin (``eco/top_eco_final.tcl``, which the eighth pass removed:
its third round is ``eco/top_eco_round.tcl`` with a margin of its own),
from the second round's own extraction. It did not close either: its routed extraction read 11.6 ps
worse than its estimate again, and the repeater ``wire6474``, which its
setup repair left at 103.3 ps on the estimate, read 142.0 ps once its
input net was routed. Three rounds are the attempts of this pass, and the
stepping's setup and data transition stay open with their figures in
``signoff/pending``. The next attempt should time the repairs on the
routed nets' own parasitics and limit the rounds to edits whose nets
cannot grow: the misses move from round to round, so a fourth round of
the same kind is unlikely to end them.

.. list-table::
   :header-rows: 1

   * - check on the stepping's database
     - result
   * - ``scripts/eco_count.tcl`` against the closing database
     - 580 added (3.37% of 17,208, against the partitions' 3%), 164
       resized, 54 moved (0.31%), no clock net with other pins
   * - ``make check-clock-slew-civet_aie`` at 55 ps, on the round's
       extraction
     - 54.8 ps at ``clkbuf_leaf_1_clktap_clk_hw_clk/A``
   * - ``make check-cells-civet_aie``
     - SLVT 0%, hold buffers 3.68% of cell area (809)

Sign-off of the stepping
~~~~~~~~~~~~~~~~~~~~~~~~

The first record run of ``signoff/civet_aie_eco.toml`` found 19,598
cells of the GDS off their places (lvs ``gds/cells``). The stepping's flow
passes its own ``ADDITIONAL_LEFS`` on make's command line, which replaced
the platform's addition of the RVT cells' LEF, so the stream's layer map
had no RVT sizes and put every mirrored RVT cell a row too low
(``INVx1_ASAP7_75t_R`` of ``u_ce/_0571_`` at ``m0 180.09,99.09`` where the
closing GDS has ``m0 180.09,99.36``). That run was stopped, the RVT LEF
named in ``mk/top_eco.mk`` (commit d921d76), the stream redone, and the
record run started again:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 6 pins over; worst wire6474/A 0.142 ns (at most 0.1), rec_tready 0.132 ns (at most 0.1)
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.004562 ns (at least 0), rec_tready to u_hw/u_record_fifo/rec_tdata[54]$_DFFE_PP_/D; 13 of 9835 endpoints miss
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  macros       10 of 11 items passed
         fail lef/civet_conv: 9 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: hw_tin_cap[6] to the inside of u_conv1
   FAIL  drc          3 of 5 items passed, 1957 s
         fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (124.70, 99.79) ...
         fail rule/M4.W.3: 1250 of 'M4 vertical width ...' [open: tool: ...]
   figures: ... setup_slack_ns=-0.004562 hold_slack_ns=0.001756 ...
   SIGNOFF FAIL civet_aie_eco (not signed off): 25 passed; failed: drc, lvs; open: macros, slack, electrical

The rounds read the closing database, which holds the base revision's
civet_conv LEF, and take the partitions' second-stepping LEF only into the
stream's layer map. So the top was routed against the base's obstructions
while its GDS holds the second-stepping civet_conv, whose obstructions
differ (civet_contour's do not). That explains the macros item and most
likely the short at u_conv1's edge. The rec_tready port is the start of
the worst setup path and the second-worst slew: the rounds' own reports
time it without the port driver that sign-off applies, so no round saw
it. These stand open in ``signoff/pending`` with the next attempt named
in the README. drc finds the same two rules as at the base: the M6 patch
on the clock crossing, which the rounds did not touch, and 1,250 M4.W.3
markers, all on the SRAMs' M4 metal (``make check-sram-landings-eco``:
1,250 of 1,250). Hold at FF passed with 10 ps of uncertainty (+1.8 ps).

Top mutant 98
-------------

The top's record run listed a survivor that no earlier run had drawn:

.. code-block:: text

   note: survivor 98 (control): rtl/conv/civet_conv_tile_store.sv:38: 'cfg_bank == 2'(bank)' inverted, in the logic of u_conv3.u_tiles.g_bank[2].cfg_here

With it, a TILE read of the captured even bank in u_conv3 reads that bank
at the sequencer's address. The bench's TILE reads picked banks at random
and never read that one. The extremes run now ends by reading words 0, 42,
85 and 99 (which set and clear every address bit, with distinct data
checked first) of every bank of every partition (commit 8f78ed7). The
bench passes (16 of 16 items). On a copy of the RTL with the mutant in
u_conv3 alone, the step fails:

.. code-block:: text

   BENCH FAIL: u_conv3 TILE bank 2 word 0 half 0 (4a00) reads 6ce37569, expected 366a9013 (test extremes, ...)

``.ci/run`` on a clean clone of 8f78ed7 passed, and its mutants check at
the top lists survivors 18, 23, 26, 92 and 96 only.

Not run in this pass
--------------------

- No second closing attempt for M6.W.3 on the clock crossing.
- The stepping's flat timing and IR sum (``make flat-timing`` and
  ``make ir-sum`` read the base revision's sign-off outputs only).
- The base revision's record runs of the partitions were not repeated;
  their rows are the sixth pass's.
