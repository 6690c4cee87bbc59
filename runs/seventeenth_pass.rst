Seventeenth pass
================

What this pass started from
---------------------------

The sixteenth pass left every level SIGNOFF PASS in both revisions on the
tile inputs of 4feecee (``runs/sixteenth_pass.rst``). Those tile inputs
take one beat per cycle, drop beats outside a load and keep hold, but an
input that already held a whole short frame when its load opened was left
open after that frame.

Cause
-----

Each tile input keeps an open flag for its part of a load. The flag was
set by the sequencer's open at a load and cleared only by a closing beat
taken at the port, by pause or by drop. An input can hold a whole frame of
one to three beats when a load opens: a frame kept at a tag mismatch by
the input with the newer tag, or a one- or two-beat frame taken while the
input dropped after a 200th beat without tlast. No closing beat then
follows at the port, so the flag stayed set. tready rose as the skid
buffer drained, and the input took the next frame's first beats while the
held frame was still at the head. The first of them overwrote the frame
tag register, which the sequencer compares as the head's tag, so the next
tag check compared the wrong frames, and a drop could clear beats of the
next frame.

With a one-beat captured frame kept at a mismatch (bench step Case A) the
block sent TM t, TM t+1, FE t+2, TM t+2 where TM t, FE t+1 and two clean
sites are due, so the clean site t+2 was never evaluated.

Fix
---

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - what it gained
   * - 8dc3797
     - bench steps for frames held whole when a load opens (tag_resync,
       framing) and for tready under hold after such a site, kept by
       each input in turn (config)
     - they fail on the tile inputs of cd7d795 and pass on 6622eba
   * - 6622eba
     - tile inputs: the open flag is set at a load only when no held beat
       carries tlast (``held_last``, the former ``drop_done``)
     - a load leaves closed an input that holds its whole frame; the
       frame tag stays the head frame's, and a drop clears only the
       dropped frame's beats

At a load or a drop an input holds only first beats of one frame (at most
three, in the port register and the two skid entries), so a held tlast
closes that frame. The specification's Framing section now says how
tready behaves when a load finds a whole frame held, and it no longer
places the tag compare in the cycle before a load: the tags are compared
as the first beats reach the pairing stage, as its Site sequence section
says.

Bench
-----

``signoff run signoff/civet_aie.toml --only bench``, twelve runs:

.. list-table::
   :header-rows: 1

   * - step (run)
     - tile inputs of cd7d795
     - 6622eba
   * - Case A, a one-beat captured frame kept whole at a mismatch
       (tag_resync)
     - TM t, TM t+1, FE t+2, TM t+2, clean t+3; fails at the second
       record
     - TM t, FE t+1, clean t+2, clean t+3
   * - Case B, a one-beat reference frame taken whole while dropping
       (framing)
     - FE t, TM t+1, FE t+1, TM t+2, clean t+3; fails at the second
       record
     - FE t, FE t+1, clean t+2, clean t+3
   * - a two-beat reference frame taken whole while dropping (framing)
     - records right; the reference takes a beat of the next site before
       the captured input takes its first (run alone, after removing the
       steps above)
     - passes
   * - tready under hold after a three-beat frame kept whole and paired,
       kept by the reference, then by the captured input (config)
     - tready high in 23 of 320 cycles after the site's close, 3 beats of
       the next site taken under hold (each keeper, the second run alone)
     - tready low in all of them, no beat taken

The workload run reads the same figures as before: 21,165 cycles from
first beat to record and a site period of 20,979 cycles. The twelve runs
took 1,128,454 clk cycles where they took 1,043,302. In a run of
``--only design,bench,coverage,mutants`` at the top on 6622eba, coverage
was 99.8% of lines and of branches (the sequencer's default state branch
is never reached, as before), and the mutants check caught 27 of 30 and
18 of 20 in control logic, with the survivors 18, 23, 26, 92 and 96 of
the earlier passes.

Build
-----

The build folder of the sixteenth pass's third build was reused, with
the checkout's files dated before it, so that make rebuilt only what the
RTL change reaches: the top from synthesis. civet_conv's closing stage was
run again first, because an interrupted make had removed its folder; it
gave the same netlist and the same parasitics (apart from the date line).
The partitions' sign-off runs were repeated, since their benches run the
top's RTL and the new bench steps. Those runs rewrote the partitions'
sign-off parasitics, from which the partitions' second-stepping rounds
start, so both partitions' rounds ran again (``make -j2 eco``) before the
top's, and their second-stepping sign-off runs after them. Every flow run
is at ``NUM_CORES=8``, every partition round at 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - sixteenth pass, third build (4feecee)
     - this pass (6622eba)
   * - hw after placement
     - 61.3% of its rows
     - 61.7% of its rows (he 13.9%)
   * - global route
     - no overflow; setup +1.3 ps after repair, 32 hold buffers
     - no overflow; setup +1.9 ps after repair, 8 hold buffers
   * - flow's detailed route (violations per iteration)
     - 7,541, 1,676, 1,534, 43, 8, 7, 7, 0 (26 min)
     - 7,867, 1,446, 1,021, 39, 19, 18, 18, 0
   * - closing stage, start (flow's extraction)
     - setup -13.8 ps (21 endpoints), hold at FF +2.5 ps, clock
       transition 46.9 ps
     - setup -19.5 ps (2 endpoints), hold at FF +5.8 ps, clock
       transition 46.0 ps
   * - closing stage, repair
     - 6 cells added, 4 resized, 1 moved; setup +6.8 ps estimated
     - 2 cells added, 4 resized, 2 moved; setup +2.4 ps estimated
   * - closing stage, route
     - 383, 79, 71, 8, 4, 4, 0
     - 328, 78, 68, 3, 3, 0
   * - closing stage, end (its own extraction)
     - setup +4.6 ps, hold at FF +3.4 ps, clock transition 46.9 ps
     - setup +4.2 ps, hold at FF +6.0 ps, clock transition 46.6 ps

The closing stage's grid-line mend removed and rerouted the wires of 60
nets; its redraw of short wide pieces found none to draw, and its
rerouting sessions (DRT-1231) were not reached.

Sign-off of the base revision
-----------------------------

``make signoff-civet_conv``, ``make signoff-civet_contour`` (4 checks at a
time), then ``make signoff-civet_aie SIGNOFF_JOBS="4 --record"`` and
``make -k own-checks``:

.. code-block:: text

   SIGNOFF PASS civet_conv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check ran on this machine, where the locked limits are present,
so each run passed one check more than in the sixteenth pass.

Sign-off figures (``report.json`` of each run):

.. code-block:: text

   civet_conv     setup +115.6 ps, hold +10.3 ps, cell area 4,336.4 um2, bench 21,165 cycles
   civet_contour  setup +141.8 ps, hold +15.2 ps, cell area 3,429.0 um2, bench 21,165 cycles
   civet_aie      setup +5.0 ps, hold +6.0 ps, cell area 2,334.4 um2, wire 269,742 um, IR 1.867%, synthesis 8,825 cells

The partitions' figures equal the sixteenth pass's. At the top, synthesis
gave 16 cells more than on 4feecee (8,825 against 8,809), and the hold
slack at FF rose from +3.4 ps to +6.0 ps.

Own checks (``make -k own-checks``), the top's lines:

.. code-block:: text

   PASS  cells/civet_aie/slvt_share  0.0% SLVT (0 of 15358 cells, at most 25%)
   PASS  cells/civet_aie/hold_buffer_area  3.38% of cell area in 774 hold buffers (79.0 of 2334.4 um2, under 10%)
   PASS  clock_report/civet_aie/SS/transition_base_target  worst clock transition 46.6 ps at SS (base target at most 50)
   PASS  clock_report/civet_aie/FF/transition  worst clock transition 38.0 ps over 3960 pins (at most 70)
   PASS  channels/civet_aie/width  widest top region 11.88 um at (0.86, 93.96) (at most 12)
   PASS  ir_sum/VDD  worst 14.694 mV (2.332% of 0.63 V) at u_contour/clkbuf_leaf_77_clk_tree (172.854, 114.750): top 11.762 mV plus own 2.932 mV (at most 18.900 mV, 3%)
   PASS  ir_sum/VSS  worst 12.113 mV (1.923% of 0.63 V) at u_contour/clkbuf_4_6_0_clk_tree (158.004, 86.400): top 10.076 mV plus own 2.037 mV (at most 18.900 mV, 3%)
   FLAT  setup func SS: WNS 4.95 ps, TNS 0.00 ps, 0 of 63436 endpoints failing; sign-off of civet_aie 4.95 ps, flat minus sign-off +0.00 ps
   FLAT  hold func FF: WNS 5.98 ps, TNS 0.00 ps, 0 of 42999 endpoints failing; sign-off of civet_aie 5.98 ps, flat minus sign-off -0.00 ps

The partitions' own-check lines equal the sixteenth pass's. Scan shift
passed through every chain of each level (4, 4 and 24), and the
four-state reset simulation passed at each level.

Second stepping
---------------

``make -j2 eco`` (both partitions' rounds, 4 threads each), then ``make
-k signoff-eco`` beside ``make eco-civet_aie``, then ``make
signoff-eco-civet_aie SIGNOFF_JOBS="10 --record"`` and ``make -k
own-checks-eco own-checks-eco-civet_aie eco-count eco-count-civet_aie
flat-timing-eco``:

.. code-block:: text

   SIGNOFF PASS civet_conv_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   civet_conv_eco     setup +57.3 ps, hold +8.5 ps, cell area 4,377.9 um2
   civet_contour_eco  setup +142.2 ps, hold +10.0 ps, cell area 3,492.7 um2
   civet_aie_eco      setup +13.5 ps, hold +2.7 ps, cell area 2,397.5 um2, wire 270,937 um, IR 1.867%

The partitions' rounds gave the sixteenth pass's figures. The top's
rounds (estimates on each round's start and end):

.. list-table::
   :header-rows: 1

   * - round
     - start
     - cells
     - end
   * - 1 (closing stage's extraction)
     - setup -20.6 ps (3 endpoints), hold at FF +1.0 ps
     - 712 added, 146 resized, 45 moved
     - setup -4.2 ps, hold +1.7 ps
   * - 2 (round 1's extraction)
     - setup -5.1 ps (2 endpoints), hold +1.7 ps
     - 10 added, 3 resized, 1 moved
     - setup +11.1 ps, hold +1.4 ps
   * - 3 (round 2's extraction)
     - setup +11.1 ps, hold +1.4 ps
     - 2 added, 3 resized, 1 moved
     - setup +13.6 ps, hold +2.7 ps

.. code-block:: text

   PASS  clocks/civet_aie_eco/transition_ss  worst clock transition 46.8 ps at clkbuf_4_1_0_clktap_clk_he_clk/A over 3846 pins (at most 55)
   PASS  cells/civet_aie_eco/slvt_share  0.0% SLVT (0 of 16082 cells, at most 25%)
   PASS  cells/civet_aie_eco/hold_buffer_area  3.31% of cell area in 779 hold buffers (79.4 of 2397.5 um2, under 10%)
   FAIL  eco/civet_aie/added  724 cells added, 3.93% of 18411 (at most 3%)
   PASS  eco/civet_aie/moved  46 existing cells moved, 0.25% of 18411 (at most 1%)
   FLAT  setup func SS: WNS 13.46 ps, TNS 0.00 ps, 0 of 63436 endpoints failing; sign-off of civet_aie_eco 13.46 ps, flat minus sign-off -0.00 ps
   FLAT  hold func FF: WNS 2.70 ps, TNS 0.00 ps, 0 of 42999 endpoints failing; sign-off of civet_aie_eco 2.70 ps, flat minus sign-off -0.00 ps

The partitions' stepping lines (462 added and 36 moved at civet_conv, 737
and 14 at civet_contour, clock transition 49.9 ps and 53.3 ps, hold
buffers 5.67% and 5.97%) equal the sixteenth pass's. The top's stepping
adds 724 cells (3.93%, against 4.29% in the sixteenth pass), over the 3%
that binds each partition, and its figure is recorded only.

The top's two sign-off runs are record runs (``--record``); their rows in
``runs/signoff.csv`` are this pass's. The pictures
``runs/civet_aie_placed.png``, ``runs/civet_aie_routed.png`` and
``runs/civet_aie_eco_routed.png`` were drawn from this pass's databases by
the tree's picture scripts; the partitions' pictures are unchanged.

What was not done
-----------------

- The claim that a load or a drop finds only first beats of one frame
  held rests on reasoning about tready's timing. The bench checks it only
  through records and tready at the ports, because it cannot reach inside
  the design, and no formal proof of it was run.
- The three new bench steps run with gaps off, since with random gaps the
  unrepaired tile inputs fail only now and then. The two-beat case and
  the captured input as keeper fail on the unrepaired tile inputs only
  when run without the steps before them, which fail first.
- The partitions' sign-off runs were not record runs, so their rows in
  ``runs/signoff.csv`` keep the fourteenth pass's bench figure of 21,265
  cycles per site (the runs read 21,165, within the record check's 2%).
- The hw densities after the clock tree (x 0 to 50 um) were not read
  again in this pass.
- The partitions' second-stepping rounds rerun whenever their sign-off
  parasitics are rewritten, even with the same content, because make
  compares those files by date.
- ``make -j3 signoff`` was not run as one command; its targets were run by
  hand in the order above.
