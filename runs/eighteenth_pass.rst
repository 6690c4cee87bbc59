Eighteenth pass
===============

What this pass started from
---------------------------

The seventeenth pass left every level SIGNOFF PASS in both revisions on
the tile inputs of 6622eba (``runs/seventeenth_pass.rst``). A load there
leaves closed an input that already holds its whole frame, but a drop at
a tag mismatch still cleared every beat that the input held.

Cause
-----

At a tag mismatch the sequencer drops the frame with the older tag. The
tile input then cleared both skid entries and its port register, reset
the pointers and chose its next state from a tlast anywhere among those
beats. This rested on the claim that at a drop an input holds only first
beats of the dropped frame. A frame cut short without tlast breaks it.
The beats behind it carry the next tuser, and at full rate the input has
taken up to two of them before the drop is decided, so the drop cleared
the first beats of the next frame too.

With a one-beat reference frame t without tlast ahead of two clean sites
(bench step Case C), the reference input held beat 0 of t and beats 0 and
1 of t+1 at the drop. It cleared all three and took beats 2 to 199 of t+1
as a new frame of 198 beats, which closed at its tlast against beat 197
of the captured frame. The block sent TM t, FE t+1 and clean t+2, where
TM t and two clean sites are due. With a one-beat frame t+1 with tlast
behind the lost frame (Case D), the held tlast of t+1 ended the drop as if
it closed frame t, the captured frame t+1 met reference frame t+2, and the
block sent TM t, TM t+1 where TM t, FE t+1 are due.

Fix
---

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - what it gained
   * - a586c8f
     - bench steps in tag_resync: a frame of one or two beats without
       tlast on one input only, ahead of two clean sites, on each input,
       and a one-beat frame without tlast on the reference ahead of a
       one-beat pair with tlast
     - they fail on the tile inputs of 6622eba and pass on f87212d
   * - f87212d
     - tile inputs: a drop clears the head, and the second skid entry only
       while it carries the dropped tag and the head has no tlast. A kept
       entry becomes the next frame's first beat, and the port register's
       beat is classified in the same cycle behind it
     - a drop removes only the dropped frame's beats, and a tlast of a
       later frame no longer ends it

The drop comes with the dropped frame's first beat at the head and no pop
in that cycle, because the sequencer drops only at a tag mismatch, which
it finds on the first beats of a load before any pair. The kept second
entry gets its first flag, its closing flag (its own tlast) and the frame
tag, and the beat count starts behind it. The state after the drop (mode,
count, held beats) feeds the classification of the port register's beat
in the same cycle, so that beat is pushed, or dropped if it still carries
the tag, and is never lost when tready was high in the drop cycle. The
load side is as in 6622eba.

Bench
-----

``signoff run signoff/civet_aie.toml --only bench``, twelve runs. On the
tile inputs of 6622eba the tag_resync run stops at the first new step, so
each later step was also run alone, with the other new steps taken out:

.. list-table::
   :header-rows: 1

   * - step (run tag_resync)
     - tile inputs of 6622eba
     - f87212d
   * - Case C, a one-beat reference frame without tlast
     - TM t, FE t+1; fails at the record of t+1
     - TM t, clean t+1, clean t+2
   * - Case C, a two-beat reference frame without tlast
     - TM t, FE t+1; fails at the record of t+1 (run alone)
     - TM t, clean t+1, clean t+2
   * - Case C, a one-beat captured frame without tlast
     - TM t, FE t+1; fails at the record of t+1 (run alone)
     - TM t, clean t+1, clean t+2
   * - Case C, a two-beat captured frame without tlast
     - TM t, FE t+1; fails at the record of t+1 (run alone)
     - TM t, clean t+1, clean t+2
   * - Case D, a one-beat reference frame without tlast, then a one-beat
       pair with tlast
     - TM t, TM t+1; fails at the record of t+1 (run alone)
     - TM t, FE t+1, clean t+2

.. code-block:: text

   BENCH FAIL: record of site 17 differs
     got      tag 000b prints 0 fails 0 frame 1 mismatch 0 epe 0 ...
     expected tag 000b prints 1 fails 0 frame 0 mismatch 0 epe -6 ...

The workload run reads the same figures as before: 21,165 cycles from
first beat to record and a site period of 20,979 cycles. The tag_resync
run now takes 388,051 clk cycles (197,921 before the new steps) under a
watchdog of 400,000.

The first form of the repair (f87212d) assigned a conditional of two mode
values to the mode, which Icarus refuses without a cast, so the four-state
reset simulation stopped at elaboration (``rtl/top/civet_aie_tile_input.sv:109:
error: This assignment requires an explicit cast``). 44af6d4 adds the two
casts. Synthesis of the top on 44af6d4, run in a scratch folder with the
flow's settings, gave a ``1_2_yosys.v`` and a ``1_synth.odb`` equal byte
for byte to those of the build on f87212d, so the top's layout below is
that of 44af6d4. The same edit written as if/else gave 8,964 cells, a
different netlist, and was not used.

Build
-----

The seventeenth pass's build folder was reused, with the checkout's files
dated before it, so that make rebuilt only the top, from synthesis. A
first build on an earlier form of the repair, in which a beat pushed in
the drop cycle was counted from the old count, was stopped in detailed
routing once the new bench steps failed on it. The partitions' sign-off
runs were repeated on f87212d, since their benches run the top's RTL, and
both partitions' second-stepping rounds ran again on the rewritten
parasitics (``make -j2 eco``, 46 minutes). Every flow run is at
``NUM_CORES=8``, every partition round at 4 threads. The top took 67
minutes from synthesis to the end of its closing stage.

.. list-table::
   :header-rows: 1

   * - stage
     - seventeenth pass (6622eba)
     - this pass (f87212d)
   * - cells at synthesis
     - 8,825
     - 9,024
   * - hw after placement
     - 61.7% of its rows (he 13.9%)
     - 64.6% of its rows (he 13.9%)
   * - global route
     - no overflow; setup +1.9 ps after repair, 8 hold buffers
     - no overflow; setup +0.7 ps after repair, 21 hold buffers
   * - flow's detailed route (violations per iteration)
     - 7,867, 1,446, 1,021, 39, 19, 18, 18, 0
     - 8,147, 1,826, 1,493, 42, 9, 9, 0
   * - closing stage, start (flow's extraction)
     - setup -19.5 ps (2 endpoints), hold at FF +5.8 ps, clock
       transition 46.0 ps
     - setup -17.9 ps (22 endpoints), hold at FF +5.3 ps, clock
       transition 45.1 ps
   * - closing stage, repair
     - 2 cells added, 4 resized, 2 moved; setup +2.4 ps estimated
     - 4 cells added, 5 resized, 2 moved; setup +2.4 ps estimated
   * - closing stage, route
     - 328, 78, 68, 3, 3, 0
     - 301, 107, 91, 16, 15, 15, 0
   * - closing stage, end (its own extraction)
     - setup +4.2 ps, hold at FF +6.0 ps, clock transition 46.6 ps
     - setup +2.4 ps, hold at FF +5.3 ps, clock transition 45.1 ps

The repair adds about 100 cells to each tile input at synthesis (the
second entry's tag compare and the state after a drop), and hw holds 2.9
points more of its rows after placement. The closing stage's grid-line
mend removed and rerouted the wires of 76 nets; its redraw of short wide
pieces found none to draw, and its rerouting sessions (DRT-1231) were not
reached. After legalization 9,011 fenced cells stood within 3 um of their
fences, 1.998 um at most.

Sign-off of the base revision
-----------------------------

The partitions' sign-off runs (``signoff run signoff/LEVEL.toml -j 3``)
were made twice, on f87212d and again on 44af6d4, because the top's
levels check found the first ones older than the top's RTL. The top's
record run (``signoff run signoff/civet_aie.toml -j 7 --record``) is on
44af6d4. A first record run on f87212d had passed every check; a second,
started after the casts and before the partitions' runs were repeated,
was stopped, since its levels check would have read the older partition
reports.

.. code-block:: text

   SIGNOFF PASS civet_conv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off figures (``report.json`` of each run):

.. code-block:: text

   civet_conv     setup +115.6 ps, hold +10.3 ps, cell area 4,336.4 um2, bench 21,165 cycles
   civet_contour  setup +141.8 ps, hold +15.2 ps, cell area 3,429.0 um2, bench 21,165 cycles
   civet_aie      setup +2.4 ps, hold +5.3 ps, cell area 2,361.9 um2, wire 268,286 um, IR 1.867%, synthesis 9,024 cells

The partitions' figures equal the seventeenth pass's. At the top, the
setup slack fell from +5.0 ps to +2.4 ps and the hold slack at FF from
+6.0 ps to +5.3 ps.

Own checks (``make -k own-checks``, run after the top's record run), the
top's lines:

.. code-block:: text

   PASS  cells/civet_aie/slvt_share  0.0% SLVT (0 of 15501 cells, at most 25%)
   PASS  cells/civet_aie/hold_buffer_area  3.19% of cell area in 739 hold buffers (75.4 of 2361.9 um2, under 10%)
   PASS  clock_report/civet_aie/SS/transition_base_target  worst clock transition 45.1 ps at SS (base target at most 50)
   PASS  clock_report/civet_aie/FF/transition  worst clock transition 39.8 ps over 3942 pins (at most 70)
   PASS  channels/civet_aie/width  widest top region 11.88 um at (0.86, 93.96) (at most 12)
   PASS  ir_sum/VDD  worst 14.694 mV (2.332% of 0.63 V) at u_contour/clkbuf_leaf_77_clk_tree (172.854, 114.750): top 11.762 mV plus own 2.932 mV (at most 18.900 mV, 3%)
   PASS  ir_sum/VSS  worst 12.114 mV (1.923% of 0.63 V) at u_contour/clkbuf_4_6_0_clk_tree (158.004, 86.400): top 10.077 mV plus own 2.037 mV (at most 18.900 mV, 3%)
   FLAT  setup func SS: WNS 2.58 ps, TNS 0.00 ps, 0 of 63436 endpoints failing; sign-off of civet_aie 2.38 ps, flat minus sign-off +0.19 ps
   FLAT  hold func FF: WNS 5.29 ps, TNS 0.00 ps, 0 of 42999 endpoints failing; sign-off of civet_aie 5.29 ps, flat minus sign-off +0.00 ps

The partitions' own-check lines equal the seventeenth pass's. Scan shift
passed through every chain of each level (4, 4 and 24), and the
four-state reset simulation passed at each level on 44af6d4.

Second stepping
---------------

``make -j2 eco`` (both partitions' rounds, 4 threads each), then ``make
-k signoff-eco SIGNOFF_JOBS=3`` beside ``make eco-civet_aie``, then the
partitions' stepping runs again on 44af6d4 and the top's record run
(``signoff run signoff/civet_aie_eco.toml -j 7 --record``), and ``make
-k own-checks-eco own-checks-eco-civet_aie eco-count eco-count-civet_aie
flat-timing-eco``:

.. code-block:: text

   SIGNOFF PASS civet_conv_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   civet_conv_eco     setup +57.3 ps, hold +8.5 ps, cell area 4,377.9 um2
   civet_contour_eco  setup +142.2 ps, hold +10.0 ps, cell area 3,492.7 um2
   civet_aie_eco      setup +12.6 ps, hold +2.3 ps, cell area 2,417.4 um2, wire 269,703 um, IR 1.867%

The first record run of the top's stepping, on 44af6d4 before the
partitions' runs were repeated, failed only its levels check (``build/signoff/civet_conv_eco/report.json
says PASS, but changed since: rtl/top/civet_aie_tile_input.sv``), with the
same figures. The partitions' rounds gave the seventeenth pass's figures.
The top's rounds (estimates on each round's start and end):

.. list-table::
   :header-rows: 1

   * - round
     - start
     - cells
     - end
   * - 1 (closing stage's extraction)
     - setup -28.8 ps (3 endpoints), hold at FF +0.3 ps
     - 634 added, 129 resized, 57 moved
     - setup +9.6 ps, hold +2.3 ps
   * - 2 (round 1's extraction)
     - setup +9.6 ps, hold +2.3 ps
     - 3 added, 10 resized, 5 moved
     - setup +12.6 ps, hold +2.3 ps
   * - 3 (round 2's extraction)
     - setup +12.6 ps, hold +2.3 ps
     - none
     - setup +12.6 ps, hold +2.3 ps

.. code-block:: text

   PASS  clocks/civet_aie_eco/transition_ss  worst clock transition 44.0 ps at clkbuf_leaf_14_clktap_clk_hw_clk/A over 3839 pins (at most 55)
   PASS  cells/civet_aie_eco/slvt_share  0.0% SLVT (0 of 16138 cells, at most 25%)
   PASS  cells/civet_aie_eco/hold_buffer_area  3.13% of cell area in 742 hold buffers (75.6 of 2417.4 um2, under 10%)
   FAIL  eco/civet_aie/added  637 cells added, 3.43% of 18554 (at most 3%)
   PASS  eco/civet_aie/moved  59 existing cells moved, 0.32% of 18554 (at most 1%)
   FLAT  setup func SS: WNS 12.81 ps, TNS 0.00 ps, 0 of 63436 endpoints failing; sign-off of civet_aie_eco 12.58 ps, flat minus sign-off +0.22 ps
   FLAT  hold func FF: WNS 2.32 ps, TNS 0.00 ps, 0 of 42999 endpoints failing; sign-off of civet_aie_eco 2.32 ps, flat minus sign-off -0.00 ps

The partitions' stepping lines (462 added and 36 moved at civet_conv, 737
and 14 at civet_contour, clock transition 49.9 ps and 53.3 ps, hold
buffers 5.67% and 5.97%) equal the seventeenth pass's. The top's stepping
adds 637 cells (3.43%, against 3.93% in the seventeenth pass), over the
3% that binds each partition, and its figure is recorded only.

The top's two record runs' rows in ``runs/signoff.csv`` are this pass's.
The pictures ``runs/civet_aie_placed.png``, ``runs/civet_aie_routed.png``
and ``runs/civet_aie_eco_routed.png`` were drawn from this pass's
databases by the tree's picture scripts; the partitions' pictures are
unchanged.

Not run or left open
--------------------

- The repair rests on two claims about the drop cycle: the dropped
  frame's first beat is at the head, and nothing is popped. They follow
  from the sequencer's tag check, are argued from the RTL and were not
  proved. The bench sees only ports and records.
- The new bench steps run with gaps off. The two-beat cases check the
  same records as the one-beat ones, not which held beats were kept, and
  on 6622eba only the first new step fails in a whole run; the other four
  were seen to fail run alone.
- The tag_resync run takes 388,051 cycles under a watchdog of 400,000,
  3% of margin.
- The top's stepping adds 3.43% of cells, over the partitions' 3%
  limit, recorded only as before.
- Top ECO hold is +2.3 ps at FF, near the rounds' 2 ps margin.
- make compares the partitions' sign-off parasitics by date, so the
  repeated partition runs would rerun the partitions' stepping rounds
  under make; the remaining checks of the stepping were run before them
  or without make.
