Fourth pass
===========

Top global routing: the detours and their cause
-----------------------------------------------

The third pass's top global route (``5_1_grt.odb``, 10% capacity reserve
on M2 to M7, 30 congestion iterations) was read back with its guides and
global-route parasitics (an ORFS ``run`` session on a copy of the build).
The 552 slew violations are not on long nets that the placement estimate
missed: they are on nets that the router took far out of their way to
clear the last overflow. Two of them, from their guides:

.. code-block:: text

   net3209   wire3210 (123.4, 151.0) in cw -> u_ce/tin_ref[17] D (183.0, 151.0) in ce
             guides: M2 125 M3 42 M4 31 M5 19 M6 72 M7 231 (um); wire 83.9 fF; slew 1,382 ps
   u_ce_stream_stage1/_036_   data_out[217] QN (184.9, 194.2) -> data_out[218] SI (184.1, 182.1)
             west along the die's north edge on M2 to x = 149, south on M7 over the
             contour to y = 88, back north on M7 to y = 182; wire 44.9 fF

The congestion iterations cleared overflow at the stream ends by routing
nets around it, over the contour partition and down the die. Wire length
was 398,974 um and M7 carried 12.9% of its capacity,
though no signal needs M7 for more than the stream's north-south run.

The cause is the reserve on the upper layers: M4 to M7 carry no cell pins
at the top, and the 10% that the router holds back there made the stream
ends' via stacks look blocked. On the same tree-stage database (the third
pass's ``4_cts.odb``), with the reserve kept on M2 and M3 and dropped on
M4 to M7:

.. list-table::
   :header-rows: 1

   * - run (scratch copy of the third pass)
     - reserve
     - global route
     - overflow
     - wire length (um)
     - setup WNS / TNS at SS (ps)
     - slew violations
   * - third pass, kept
     - 10% M2 to M7, 30 iterations
     - 23 min
     - 23 gcells
     - 398,974
     - -368.0 / -2,267
     - 552
   * - reserve on M2 and M3 only, 5 iterations, no repair
     - 10% M2 and M3
     - 40 s
     - 1 gcell
     - 313,089
     - -14.6 / -100.3
     - 2
   * - same, with the flow's repair after global routing
     - 10% M2 and M3
     - 8 min (stage)
     - 0
     -
     - +8.5 / 0
     - 0

The repair that took 35 minutes for 2,000 nets in the third pass repaired
83 slew violations (74 buffers) and 167 hold endpoints in under two
minutes, and the incremental routes after it converged. Both settings are
now the top's (``flow/late/civet_aie.mk``): ``CIVET_GRT_ADJUSTMENTS = M2-M3
0.10 M4-M7 0.0``, and the flow's repair after global routing is on again
(``SKIP_INCREMENTAL_REPAIR`` no longer set). The only violations left in
that session's checks are the session-only fanout limit of 16 at the
clock tree's leaf buffers (32 and 33 loads), a limit of the top's repair
settings, not of the constraints.

civet_conv from its tree: port skew
-----------------------------------

The third pass's civet_conv failed sign-off on port skew alone:

.. code-block:: text

   port_skew/func/SS/clk  0.053765 ns (at most 0.04715), u_config/cfg_rdata[30]$_DFFE_PP_/CLK at 0.1847, mean 0.2384; 66 of 346 port registers over

Its ungated registers were clocked at 185 to 190 ps and those behind the
lane clock gates at 257 to 286 ps. The fourth pass rebuilt civet_conv from
its tree (``make final-civet_conv``, commit 34d7703) with a step after the
tree that puts BUFx4f delay buffers ahead of each leaf of the ungated tree
until its registers' mean arrival meets the gated registers' mean
(``flow/late/civet_conv_post_cts.tcl``), and with BUFx12f drivers in the
SRAM clock chains. At the tree stage the 57 ungated leaves took two to five
buffers each and came to 241.6 to 258.7 ps against a mean of 250.0 ps; the
SRAMs ended 4.6 ps before to 5.6 ps after the registers' median (250.2 ps).
The tree-stage repair inserted 3,276 hold buffers (2,777 in the second
pass). Detailed routing ended with no violation.

Sign-off of the rebuilt partition (``signoff run signoff/civet_conv.toml
--record``):

.. code-block:: text

   port_skew/func/SS/clk  0.012625 ns (at most 0.04715), tin_ref_reg[58]$_DFF_P_/CLK at 0.2716, mean 0.259; 0 of 346 port registers over
   slew/func/TT           37.33 ps (at most 60); 0 of 3423 pins over
   setup/func/SS          0.11125 ns
   hold/func/FF           0.016101 ns
   drop/VDD               0.57032 % (at most 1)

The first run still failed the clocks group, because the pending row of the
fixed item was left in ``signoff/pending`` ("nothing fails under the
pending row civet_conv:clocks:port_skew/*: remove the row"); the row was
removed and the record run made again on the same data.

Top routing: where the detailed router is held up
-------------------------------------------------

With the reserve on M2 and M3 only, the scratch copy of the third pass's
top (1,001 hold buffers at each north end) went on from global routing
into detailed routing at 6 threads. Its iterations took 12 to 25 minutes
each and left 12,258, 5,555, 5,897, 4,113, 3,820 and 3,509 violations.
The router's report after the sixth iteration places 3,158 of the 3,509
at the two north stream ends (1,531 in cw, 1,627 in ce, nearly all
between y = 180 and 198 um, where the 257 pins of each half enter the
channel), 279 more in cw's middle and south, and 50 in hw; by layer 1,245
on M3, 780 on M5 and 562 on M4; by kind 1,389 end-of-line keep-outs, 1,059
shorts and 364 spacings. The run was stopped there.

Two causes were taken up. The hold buffers: every stream input had taken
about four, because only buffers were free for hold repair. With the kit's
hold cells free for that repair (commit d590d5d) the tree stage of the
fourth pass's top placed 805 hold buffers in all (2,473 in the third pass)
and one a stream input, and the north ends fell from 55.7% to 45.9% (cw)
and 43.5% (ce) of their area. The pins: 257 a channel within 11.88 um on
M3, M5 and M7 at two pitches. A scratch copy of the fourth pass with the
M7 places reaching 20 um over the contour partition (59 pins a channel
there, clear of the top's M7 landing straps) was built from the same
synthesis through the first routing iteration at 4 threads:

.. list-table::
   :header-rows: 1

   * - top build
     - hold buffers at the tree stage
     - violations after the first routing iteration
   * - third pass (scratch copy, buffers only)
     - 2,473
     - 12,258
   * - fourth pass (``make final-civet_aie``, hold cells free)
     - 805
     - 8,451
   * - fourth pass, M7 pins 20 um over the contour (scratch copy)
     - 797
     - 7,118

Both changes are kept. The fourth pass's own detailed routing (pins within
the channels, ``make final-civet_aie`` at commit d590d5d's settings, 8
threads) then converged: 8,451, 1,848, 1,996, 431, 27 and 12 violations
after the first six iterations, and 12 from there to its last (21
iterations). The 12 are all of one kind on the two clock crossing nets:

.. code-block:: text

   violation type: Rect Only
   	srcs: net:clkcross_clk_launch_clk
   	bbox = (125.0880, 96.1840) - (125.1240, 96.2080) on Layer M5

three at each end of each crossing (x = 125.0 and 174.5 um, the channel
edges beside the contour partition), where the crossing's non-default
rule (double width and spacing, ``create_ndr ... {M5:M7 *2}`` in
``flow/late/civet_aie_clock.tcl``) widens its M5 wire into a shape that
M5's rectangle-only rule forbids. The plan draws the crossing on M6 or M7;
the rule is to be limited to M6 and M7, which needs the top again from its
tree, or the two nets rerouted by the top's ECO stage on the routed
database, which is not written yet.

Second stepping on civet_contour
--------------------------------

``make eco-civet_contour`` (eco scripts of commit 89cda00, 4 threads) ran
two rounds on civet_contour's signed-off third-pass base with sign-off's
parasitics of it. The first attempt of the first round stopped in detailed
routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_join/held_cap\[144\]$_DFFE_PP_/SI does not have access point

on a net that the round had not touched. The round now keeps its database
before routing, and a session of its own removed every signal wire and
routed the block again along the kept guides (about an hour at 4
threads); the second round routed its 140 touched nets directly.

.. list-table::
   :header-rows: 1

   * - figure
     - base (sign-off parasitics, ECO constraints)
     - after round 1
     - after round 2 (its own extraction)
   * - setup WNS at SS
     - +141.3 ps
     - +137.6 ps
     - +137.7 ps
   * - hold WNS at FF, 10 ps uncertainty
     - +11.1 ps
     - +9.5 ps
     - +10.2 ps
   * - data transition at SS
     - 120.1 ps, 706 pins over 100 ps
     - 109.9 ps, 10 pins over
     - 90.5 ps, 0 over
   * - clock transition at SS
     - 54.6 ps, 0 pins over 55 ps
     - 55.1 ps, 1 pin over (clkport_clk/A)
     - 54.7 ps, 0 over
   * - cells added (round)
     -
     - 735 (712 slew buffers in 372 nets, 23 hold)
     - 86 (83 slew buffers in 47 nets, 3 hold)

``make own-checks-eco-civet_contour``: 821 cells added, 3.06% of the base's
26,811 against at most 3% (FAIL, listed in ``signoff/pending``), 14 moved
(0.05%), 41 resized, no clock net with other pins; clock transition 54.7
ps at SS (at most 55); SLVT 0%; hold buffers 5.94% of cell area. The
second round's slew margin of 10 ps takes in nets between 90 and 100 ps,
so it buffered 47 nets where 10 pins were over the limit; that margin kept
the first round's new nets under 100 ps after extraction, so it was not
lowered without a run to show it.

``signoff run signoff/civet_contour_eco.toml --record``: SIGNOFF PASS, 29
checks passed, with [frozen] (logic, ports, pins, pin order, outline from
the base database) and equivalence; setup +137.7 ps, hold +10.2 ps. The
hand-off set of this revision is in ``build/handoff/civet_contour_eco``
(``make handoff-eco-civet_contour``). civet_conv's rounds on its
fourth-pass base were still running when this record was written.

The top's routed database: finish and partial sign-off (scratch copy)
--------------------------------------------------------------------

The stream pin change (commit 3bc1bfb) was committed while the fourth
pass's ``make final-civet_aie`` was in detailed routing. The flow's own
finish step checks its inputs by date, saw the top's floorplan settings
newer than its floorplan, and started the top again from its floorplan
with the new pins; that run reached global routing with no overflow and
was stopped in detailed routing at the end of the pass. The first run's
routed database (``5_route.odb``, 12 violations) was kept, and the flow's
finish and GDS steps were run on a copy of it
(``/var/cache``, ``do-finish do-gds`` at commit 3bc1bfb's top settings,
which leave the routed database as it is). ``signoff run`` then judged it
with every check but the long ones (design, bench, coverage, mutants,
gatesim, equiv, rtl, crossings, drc, lvs and record left out):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  electrical   slew/func/SS: 33 pins over; worst rec_tdata[42] 0.1715 ns (at most 0.14), rec_tdata[26] 0.167 ns
   FAIL  ir           drop/VSS: 2.0014 % (at most 2), 12.6 mV at u_contour (150.012, 99.9); drop/VDD 1.8722 % passes
   FAIL  routing      rules/Rect_Only/M5: 12 (the two clock crossing nets)
   FAIL  clocks       port_skew/func/SS/strm_clk: 0.10412 ns (at most 0.05), u_cw_stream_stage1/valid$_SDFF_PP0_/CLK at 0.3369, mean 0.441; 4 of 1028 port registers over
   PASS  clocks       port_skew/func/SS/clk 0.012669 ns; slew/func/TT 28.051 ps
   FAIL  goals        site_cycles_x_lanes: no bench figure in a run without the bench; die_area_um2 59,945 (at most 60,500) passes
   figures: setup_slack_ns=0.007372 hold_slack_ns=0.002519 cell_area_um2=2198.3 power_mw=206.4

Against the second pass's top sign-off run this closes the setup miss
(-12.9 ps), the hold miss (-1.4 ps), the clock tree's slews (269.2 ps) and
clk's port skew (70.3 ps); the IR drop falls from 16.8% and 18.3% to 1.87%
and 2.00%. ``make check-cells``' script on the same database: 806 hold
buffers, 3.74% of the top's cell area (10.37% in the second pass); SLVT
0%. What is left, each with its cause:

- strm_clk port skew: the four stream valid registers are clocked about
  100 ps before the stream data registers, which sit behind the stages'
  clock gates; the ungated strm_clk registers need the same delay step
  as civet_conv's.
- 33 output slews at the record port (rec_tdata) at SS: the output drivers
  on the west edge see the port's 5 fF load behind their wire; a driver
  resize on the routed database (the top's ECO stage) is the fix.
- 12 Rect Only markers on M5 at the clock crossings' ends: the crossing
  rule is to be limited to M6 and M7.
- VSS drop 2.0014% against 2% at the contour partition's middle.

The DRC deck, LVS, equivalence and the simulations were not run on this
database, and its figures are not in ``runs/signoff.csv``, because it was
not made by make alone.

``civet_aie_fourth_pass_routed.png`` is that database's GDS, drawn by
``flow/routed_picture.py`` (the generator of the other routed pictures)
from the scratch copy; ``civet_aie_routed.png`` is still the second pass's
make-built top.

Second stepping on civet_conv (not finished)
--------------------------------------------

``make eco-civet_conv`` started from civet_conv's fourth-pass base and
sign-off's parasitics of it. Its first round routed directly (no DRT-1231):

.. code-block:: text

   eco: start setup WNS slow 111.3 ps, 0 endpoints failing
   eco: start hold WNS fast 11.1 ps, 0 endpoints failing
   eco: start data transition 127.1 ps at u_tiles/u_cap_even/place5171/Y, 457 pins over 100 ps
   eco: start clock transition 63.0 ps at clkbuf_leaf_2_g_lane[3].u_lane/array_clock/A, 21 pins over 55 ps
   eco: 453 cells added, 124 resized, 36 moved

The clock cells were resized (40 in the first pass, among them the lane
gates' leaf buffers, BUFx12); after the first round's own extraction setup
read +52.2 ps, hold +9.0 ps (10 ps uncertainty), 4 data pins over 100 ps
and the clock at 54.5 ps. The second round added 40 cells and was in its
detailed route when the pass ended (493 cells added in all, about 1.6% of
the partition's 31,746 placed cells, not counted by ``make eco-count-civet_conv``), so
civet_conv's second stepping has no sign-off run yet.
