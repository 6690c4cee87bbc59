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

RESULT_ECO
