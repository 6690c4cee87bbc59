Sixth pass
==========

Every level rebuilt by make
---------------------------

The build folder of the fifth pass was lost with its machine, so this pass
rebuilt every level by make from an empty ``build/``, on the committed
files, with ``NUM_CORES=8`` (ECO rounds at 4 threads):

.. list-table::
   :header-rows: 1

   * - step
     - started
     - finished
   * - ``make final-civet_contour``
     - 09:36
     - 10:31
   * - ``make final-civet_conv`` (side by side with the contour)
     - 09:36
     - 11:11
   * - ``make final-civet_aie`` (views, then the top from synthesis)
     - 11:12
     - 13:09

Both partitions came out as in the earlier passes. ``signoff run --record``
gave SIGNOFF PASS at both with 28 checks and the same figures as their
records in ``runs/signoff.csv`` (civet_conv setup +111.3 ps, hold +16.1 ps;
civet_contour +141.4 ps and +16.1 ps), so those rows did not change. The
contour's first ECO round again added 735 cells, resized 39 and moved 14,
and again stopped at DRT-1231, after which its rerouting session routed it
with every wire removed, as in the fifth pass.

The top
-------

The top's build followed the fifth pass's closely but not exactly: its
tree step placed the same delay buffers in the clk regions, and one
strm_clk region had one ungated register where the fifth pass had two.
Global routing ended with no overflow, setup +5.6 ps and hold +10.1 ps on
the flow's estimate (the fifth pass: +8.6 ps), and 14,152 cells after the
repair. Detailed routing took eight iterations and 68 minutes (7,173
violations after the first, then 1,598, 1,141, 126, 21, 17, 17 and 0),
against fourteen and 83 minutes in the fifth pass.

The closing stage (``make closing-civet_aie``) then read on the flow's
extraction:

.. code-block:: text

   eco: start setup WNS slow -2.0 ps, 3 endpoints failing
   eco: start hold WNS fast 0.0 ps, 0 endpoints failing
   eco: start data transition 145.5 ps at u_ce/_0656_/C, 5 pins over 140 ps
   eco: repaired setup WNS slow 11.0 ps, 0 endpoints failing
   eco: repaired data transition 139.4 ps at u_cw/tin_ref[14]$_DFF_P_/D, 0 pins over 140 ps
   eco: 2 cells added, 3 resized, 0 moved

Its detailed route again stopped at a scan enable pin (DRT-1231 at
``u_ce_stream_stage2/data_out[49]$_DFF_P_/SE``, after 138 and 76
violations), and the stage's own retry, added after the fifth pass, ran
the rerouting session: the wires of the 134 nets on cells within 3 um of
that pin were removed and routed again. That session's route stopped in
its turn at ``u_ce_stream_stage1/data_out[65]$_DFF_P_/SE`` (495 and 83
violations after its first two iterations), and the second rerouting
session, which removed the wires of 258 nets around both pins, was still
routing when the pass ended (658, 85, 15, 12, 11 and 11 violations after
its first six iterations, at 15:20), so the top has no closing database
from this pass and no sign-off run. The whole stage ran from make
this time.

Every stop was at the scan enable pin of a stream stage flop in u_ce, and
in this pass's database the three flops stand in one column, the westmost
of the ce channel's cells, 1.2 um east of the contour partition's edge at
174.312 um. All three are SDFHx1.

.. list-table::
   :header-rows: 1

   * - flop
     - stopped
     - place (um)
   * - ``u_ce_stream_stage1/data_out[59]``
     - fifth pass
     - 175.500, 186.570
   * - ``u_ce_stream_stage2/data_out[49]``
     - sixth pass, first session
     - 175.500, 23.490
   * - ``u_ce_stream_stage1/data_out[65]``
     - sixth pass, first rerouting session
     - 175.500, 180.090

The stage added two buffers (``u_ce/wire5901`` at 184.572, 75.060 and
``wire5900`` at 96.228, 98.280) and swapped the threshold of three cells,
none of them near these flops. This points to the flops' place against the
partition's edge, where the SE pin has little room for access once the
wires around it are kept, rather than to the stage's edits. The flow's own
route, which draws every wire at once, found access there. The fix to try
next is to keep that column free of scan flops at placement, or to move
such flops by a site in the closing stage before it routes, rather than
more retries.

Own checks and the second stepping
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - civet_conv
     - civet_contour
   * - ``make own-checks-LEVEL``: utilization, SLVT, hold buffers
     - 52.6%, 0%, 5.61% (3,344)
     - 54.1%, 0%, 6.03% (2,840)
   * - clock transition at SS and FF (``make clock-report-LEVEL``)
     - 63.0 ps, 58.3 ps (50 ps base target at SS missed)
     - 54.6 ps, 47.7 ps (50 ps base target at SS missed)
   * - scan shift, four-state reset
     - 4 chains pass, pass
     - 4 chains pass, pass
   * - second stepping: added, moved (``make eco-count-LEVEL``)
     - 462 (1.39%), 36 (0.11%)
     - 742 (2.77%), 14 (0.05%)
   * - second stepping: clock transition, SLVT, hold buffers
     - 54.5 ps, 0%, 5.66% (3,403)
     - 54.7 ps, 0%, 5.96% (2,857)
   * - ``signoff run signoff/LEVEL_eco.toml --record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Both partitions' second stepping repeated the fifth pass's rounds cell for
cell, and their records did not change. The ECO sign-off runs started
after 451795a, so their bench and gate simulation ran the new bench steps.
The partitions' base record runs started before it, so
``signoff run signoff/LEVEL.toml --only bench,gatesim`` was run again on
both base netlists with the new bench: bench 15 of 15 and gatesim 24 of 24
at both.

The top's second stepping (``mk/top_eco.mk``, commit 05db47c) is written:
two rounds of the closing script at 100 ps and 55 ps with the ECO's SDC
(hold uncertainty 10 ps), timed with the partitions' second-stepping views
and streamed with their GDS, and ``signoff/civet_aie_eco.toml`` with a
[frozen] table on the closing database. It was not run, because the
closing database did not come out of this pass.

Mutant survivors at the partitions
----------------------------------

The continuous-integration run at 4ce3b02's successor (05db47c) drew four
survivors in the partitions that no record had listed: civet_conv 11 (the
SHIFT address compare with bit 10 stuck at 0), and civet_contour 0 (the
divider's last stage), 10 (a low-byte bit of the level compare in lane 3)
and 15 (bit 32 of the join's held reference inverted on load). Three new
bench steps kill the first three (commit 451795a):

.. list-table::
   :header-rows: 1

   * - mutant
     - step
     - result under the mutant
   * - civet_conv 11
     - config run: ``~SHIFT`` written to the unmapped 0x1401, SHIFT read
       back unchanged
     - ``u_conv0 SHIFT (1001) reads 0000001a, expected 00000005``
   * - civet_contour 0
     - border run: shape 4, whose falling edge divides exactly to offset 15
       (EPE 5 at position 1039)
     - ``epe 6 ... position 1038``
   * - civet_contour 10
     - border run: shape 4's rising edge ends on 104 at n = 3 with T = 100,
       where only the low byte decides
     - ``missing 39 extra 32``

``signoff run --only bench,mutants`` then caught every drawn mutant at
civet_conv and all but 15 at civet_contour; ``--only bench,coverage`` at
the top passed (16 of 16 bench items). Mutant 15 cannot be killed at the
block's ports. The fault is on u_conv1's copy, which reaches the join one
cycle ahead of u_conv2's and u_conv3's because its returns pass one channel
stage fewer. The inverted bit is loaded, then inverted back on the hold
path in the next cycle, before the pair adders read ``held_ref``, and the
offset is fixed by the top's pipeline, so no input changes it.
