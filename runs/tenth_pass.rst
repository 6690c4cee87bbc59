Tenth pass
==========

This pass started from the ninth pass's build folder on the same machine.
It removed the cause of the top's M4.W.3 markers in the partitions'
databases, and it closed the top's base clock tree to the base's own
50 ps target in the closing stage, after which the top's second stepping
was run again on the new closing database. Every run was started by make
or by ``signoff run``, at ``NUM_CORES=8`` for the top's closing and
rounds and ``-j 4`` to ``-j 8`` for sign-off, with other runs beside it.
No partition was routed again, and no partition's views changed.

The M4.W.3 markers and their cause
----------------------------------

In the eighth and ninth passes the top's record runs found 1,270 (base)
and 1,250 (second stepping) markers of one rule, held as 'tool:' rows:

.. code-block:: text

   rule/M4.W.3: 1270 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Every marker was on a via of the partitions' SRAM grid,
``via4_5_216_96_2_1_250_58``: two rows of 0.216 x 0.024 um cuts under an
M4 plate of 0.216 x 0.096 um. pdngen sizes that plate to the crossing of
the M5 strap with the SRAM's M4 supply strip, and the kit's SRAM LEFs draw
those strips 0.096 um tall, four M4 widths. At each partition sign-off
draws the SRAMs, which have no layout, as their LEF pins, and the plate
lies inside the pin. At the top it does not draw the SRAMs inside the
partitions, so each plate stood alone. signoff's files were unchanged
since before the ninth pass's runs (1.6d), so running it again on the same
GDS could only repeat the count. The plates themselves can be drawn so
that the rule holds whether or not the strip is drawn.

The fix: SRAM vias redrawn after routing
----------------------------------------

``flow/sram_vias.tcl`` (``mk/sram_vias.mk``, commits e4706ed and 592b882)
reads a partition's routed database, collects the SRAMs' M4 supply strips
as placed, and replaces every M4-M5 via whose M4 plate is an even number of
widths by a via of one cut row (0.216 x 0.024 um) under an M4 plate of
0.072 um, three widths, centred in the strip. It fails if such a via lies
on no strip, if none was replaced, or if one is left. Its results are what
sign-off reads, the top's GDS merges and the hand-off takes, in the base
revision and in the second stepping. The views and the stepping's rounds
still start from the flow's databases, which differ only in these vias.

.. code-block:: text

   sram_vias: via4_5_216_96_2_1_250_58 (0.096 um of M4) becomes via4_5_216_72_1_row (0.072 um)
   sram_vias: 837 vias redrawn on 334 SRAM supply strips, 0 with an even plate left      (civet_conv)
   sram_vias: 1320 vias redrawn on 440 SRAM supply strips, 0 with an even plate left     (civet_contour)

The second stepping gave the same counts. The stage takes about
20 seconds a database with its GDS stream. Run on its own output it fails
(``0 vias redrawn ... expected every even plate redrawn``), and on the
top's database, which holds no SRAM, it fails with ``no SRAM supply strip
on M4``. Its first version stopped on a NULL via handle in the first case;
592b882 reuses the existing via, and its four results stayed byte for byte
the same.

Sign-off of the partitions
--------------------------

All four partition runs (05:27 to 05:57, ``-j 4`` each) gave SIGNOFF PASS:
civet_conv and civet_contour with 29 checks, both second steppings with
30. drc had no violation, and the recorded figures stayed within rounding
of ``runs/signoff.csv``. Halving the cuts at the SRAM strips moved one
figure:

.. list-table::
   :header-rows: 1

   * - run
     - drop before (ninth pass)
     - drop now
   * - civet_conv, civet_conv_eco (VDD)
     - 0.570% (3.59 mV)
     - 0.588% (3.70 mV), at most 1%
   * - civet_conv, civet_conv_eco (VSS)
     - 0.378%
     - 0.378%
   * - civet_contour (VDD, VSS)
     - 0.490%, 0.328%
     - 0.490%, 0.328%

The runs extracted the same parasitics as before, equal to the byte except
for the date line, so the second stepping's rounds, which start from
them, were not run again.

The top on the redrawn vias
---------------------------

With the top's GDS streamed again from the same databases
(``make closing-civet_aie``, ``make eco-civet_aie``: the GDS step only),
both top runs passed:

.. code-block:: text

   signoff run signoff/civet_aie.toml -j 8        (05:57 to 06:52)
   PASS  drc          3 of 3 items passed, 3287 s
         note: nothing fails under the pending row civet_aie:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS civet_aie: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/civet_aie_eco.toml -j 6    (05:57 to 07:04)
   PASS  drc          3 of 3 items passed, 3994 s
   SIGNOFF PASS civet_aie_eco: 31 passed; not applicable: antenna, rebuilt, faults

The base run's figures equal the eighth pass's (setup +10.9 ps, hold
+4.8 ps). Both M4.W.3 rows were removed from ``signoff/pending`` (commit
318c524), and with them ``make check-sram-landings`` and its script,
which had stood in for the rule.

The base's 50 ps clock target at the top
----------------------------------------

The closing stage mended the top's base to 70 ps on clocks, the limit,
and left 59.0 ps at the leaf buffers of the hw tap net
(``clkbuf_leaf_13_clktap_clk_hw_clk/A``), against the base's own target
of 50 ps. The closing now works to 50 ps (``mk/closing.mk``). It was run
with its folder on make's command line and a copy of the closing
session's definition with that one value, then moved into
``build/civet_aie/closing`` once ``mk/closing.mk`` carried the same value:

.. code-block:: text

   eco: start clock transition 59.0 ps at clkbuf_leaf_13_clktap_clk_hw_clk/A, 13 pins over 50 ps
   eco: clock resize pass 0, 22 cells
   eco: repaired clock transition 48.3 ps at clkbuf_4_0_0_clktap_clk_he_clk/A, 0 pins over 50 ps
   eco: 3 cells added, 25 resized, 0 moved
   [router] 878, 91, 75, 13, 9, 9, 0 violations
   eco: end setup WNS slow 12.2 ps, 0 endpoints failing
   eco: end hold WNS fast 2.3 ps, 0 endpoints failing
   eco: end clock transition 47.6 ps at clkbuf_4_0_0_clktap_clk_he_clk/A, 0 pins over 50 ps

The 22 leaf buffers of the hw tap net went from BUFx16f to BUFx12, which
lowers the load on the tap net. The session took 52 minutes beside the
sign-off runs.

``signoff run signoff/civet_aie.toml -j 8 --record`` (06:55 to 07:45):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3005 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS civet_aie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closing at 70 ps (eighth pass, and this pass on the new vias)
     - closing at 50 ps
   * - setup at SS
     - +10.9 ps
     - +12.2 ps
   * - hold at FF
     - +4.8 ps
     - +2.3 ps
   * - cell area
     - 2,188.5 um2
     - 2,184.0 um2
   * - IR drop, VDD and VSS
     - 1.87%, 1.60%
     - 1.87%, 1.60%

The change also rewrote 16 figures in ``runs/signoff.csv`` (setup
+12.2 ps against +10.9 ps, hold +2.3 ps against +4.8 ps). Own checks on
the new closing database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report-civet_aie``
     - worst clock transition 47.6 ps at SS at
       ``clkbuf_4_0_0_clktap_clk_he_clk/A``, 40.2 ps at FF; the base's
       50 ps target is met and its pending row is removed; registers at
       399.1 / 465.0 / 535.3 ps at SS (the eighth pass: 399.1 / 465.7 /
       535.3 ps)
   * - ``make flat-timing``
     - setup at SS +12.23 ps in func, +558.66 ps in shift; hold at FF
       +2.31 ps in both modes; flat minus sign-off 0.00 ps in every session
   * - ``make ir-sum``
     - VDD 2.362%, VSS 1.932% (at most 3%), as before: the top's own drop
       is unchanged and the worst sum lies in civet_contour
   * - ``make check-cells-civet_aie``, ``make check-channels``,
       ``make check-floorplan-civet_aie``
     - 0% SLVT, 3.74% of cell area in 801 hold buffers, 11.88 um widest
       channel, 24 chains over all 2,841 registers
   * - ``make scan-shift-civet_aie``, ``make four-state-civet_aie``
     - every chain shifts; the handshake outputs are known for 40 cycles
       after reset

The partitions' own checks (``make own-checks-civet_conv``,
``own-checks-civet_contour``) were run again on the databases of the via
stage and read as in the ninth pass: utilization 52.6% and 54.1%, clock
transition 63.0 ps and 54.6 ps at SS against the base's 50 ps target,
which stay in ``signoff/pending``.

The top's second stepping on the new closing database
-----------------------------------------------------

``make eco-civet_aie`` (06:55 to 08:40, beside the sign-off runs):

.. list-table::
   :header-rows: 1

   * - round
     - start
     - cells added, resized, moved
     - router violations by iteration
     - end, on its own extraction
   * - 1
     - setup -14.7 ps, hold -2.7 ps (3 endpoints), 661 data pins over
       100 ps, no clock pin over 55 ps (47.6 ps)
     - 565, 141, 50
     - 4,847, 511, 309, 17, 3, 3, 0
     - setup +1.8 ps, hold +1.3 ps, data 109.1 ps (10 pins over),
       clock 47.9 ps
   * - 2
     - as round 1's end
     - 4, 10, 2
     - 402, 57, 45, 9, 9, 0
     - setup +15.5 ps, hold +2.1 ps, data 98.5 ps, clock 47.5 ps, ports
       95.9 ps
   * - 3
     - nothing over any limit
     - 0, 0, 0
     -
     - as round 2's end

``make eco-count-civet_aie``: 569 added (3.31% of 17,208; the 3% limit
binds the partitions and is recorded here), 149 resized, 50 moved
(0.29%), no clock net with other pins. ``make own-checks-eco-civet_aie``:
47.5 ps worst clock transition (at most 55 ps), 0% SLVT, 3.68% of cell
area in 808 hold buffers.

The stepping's record run
-------------------------

``signoff run signoff/civet_aie_eco.toml -j 12 --record`` (about 08:40 to
09:17, on the stepping's database and GDS of the via stage): SIGNOFF PASS,
30 checks passed, drc 3 of 3 decks clean (2,388 s). Setup +15.5 ps at SS,
hold +2.1 ps at FF with the 10 ps uncertainty, cell area 2,232.3 um2; the
run rewrote the stepping's rows of ``runs/signoff.csv`` (setup
+15.5 ps against +18.3 ps, hold +2.1 ps against +1.2 ps, cell area
2,232.3 um2 against 2,234.2 um2). ``make flat-timing-eco``: setup at SS
+15.71 ps in func (sign-off +15.53 ps, +0.18 ps) and +558.72 ps in shift;
hold at FF +2.09 ps in both modes (0.00 ps against sign-off). The top's
hand-off views were written again from the stepping (``make
build/handoff/civet_aie/*``, exit status 0).

What was not run
----------------

No partition was placed or routed again, and their views and second
stepping rounds are the ninth pass's. No ``make signoff`` from a clean
checkout was run. The partitions' clock trees still miss the base's
50 ps target; a partition closing stage like the top's would change their
views, and the top would then be rebuilt from synthesis, which does not
fit in a session beside its checks.
