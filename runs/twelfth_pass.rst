Twelfth pass
============

What this pass started from
---------------------------

This pass's machine started with no ``build/`` again. ``make -j3
signoff`` was started at once from a clean clone of ``main`` (f44db27,
17:46), with ``build/`` a link to an empty cache folder. On this machine
both partitions reached their routed databases in about 35 minutes and
the top its global route 50 minutes after the start, against about an
hour and 2.5 hours before.

While that run built the partitions, the third attempt at the partitions'
50 ps clock target was prepared: a partition closing stage, the second
stepping's round (``eco/round.tcl``) on each routed partition with the
base's constraints and limits, as the top's closing stage does. The
round's limits became settings (``ECO_DATA_LIMIT``, ``ECO_CLOCK_LIMIT``,
``ECO_HOLD_MARGIN``), whose defaults are the stepping's 100 ps, 55 ps and
10 ps.

The partitions' closing stage
-----------------------------

A trial of the round with the base's limits (140 ps data, 50 ps clock,
2 ps hold margin) on both routed partitions, from sign-off's parasitics
of the first run's flow databases, in a separate build folder:

.. code-block:: text

   civet_conv
   eco: start clock transition 63.0 ps at clkbuf_leaf_2_g_lane[3].u_lane/array_clock/A, 45 pins over 50 ps
   eco: clock resize pass 0, 55 cells
   eco: repaired clock transition 49.9 ps at u_magnitude/weight_vector[59]$_DFF_P_/CLK, 0 pins over 50 ps
   eco: 0 cells added, 56 resized, 1 moved
   eco: end setup WNS slow 115.6 ps, 0 endpoints failing
   eco: end hold WNS fast 10.3 ps, 0 endpoints failing
   eco: end clock transition 49.9 ps at u_magnitude/weight_vector[59]$_DFF_P_/CLK, 0 pins over 50 ps

Most of the 56 cells are the lane clock gates' leaf buffers, which went to
BUFx12; the lane SRAM clock buffer clksram_u_tiles_u_ref_even_u_macro_r1
went to BUFx24. civet_contour's trial repaired 54.6 ps to 49.9 ps on the
estimate, and its router then stopped at a pin without an access point
(DRT-1231 at u_join/held_cap[144]$_DFFE_PP_/SI), so that a second session
routed the round's database again with every wire removed. The trial was
stopped there, once the stage was committed.

The stage (``mk/partition_closing.mk``, commit 411e773) runs the round on
the flow's routed database from the flow's own extraction, for both
corners, and its result is the base revision: the views, the SRAM via
stage and the second stepping start from it. The first run of the stage
aimed at 48 ps, to leave room for a difference between the flow's and
sign-off's extraction. civet_conv then stopped at 53.8 ps on the estimate
at clksram_u_tiles_u_ref_even_u_macro/A: the buffer's input net is
wire-limited, and the round lightens such a load only while the load's
own output stays under 0.75 of the limit, which the buffer's 25 fF SRAM
pin does not allow at 48 ps. The flow's extraction gave the same worst
clock transitions as sign-off's (63.0 ps and 54.6 ps), so the stage aims
at the 50 ps target itself (commit fb7f3fa). ``make -j3 signoff`` was
started again from that commit (18:56); make kept the partitions' flow
stages, whose inputs had not changed.

.. list-table::
   :header-rows: 1

   * - level
     - start (the flow's database, its extraction)
     - cells resized, added, moved
     - end (the round's own extraction)
   * - civet_conv
     - setup +111.3 ps, hold +16.1 ps, clock 63.0 ps (45 pins over 50 ps)
     - 56, 0, 1
     - setup +115.6 ps, hold +10.3 ps, clock 49.9 ps
   * - civet_contour
     - setup +141.3 ps, hold +16.1 ps, clock 54.6 ps (7 pins over 50 ps)
     - 17, 0, 0 (routed again with every wire removed after DRT-1231)
     - setup +141.0 ps, hold +15.2 ps, clock 49.9 ps

Sign-off and the clock reports on the partitions' new base:

.. code-block:: text

   signoff run signoff/civet_conv.toml -j 3 --record --out build/signoff_record/civet_conv
   figures: ... cell_area_um2=4336.4 ... setup_slack_ns=0.11557 hold_slack_ns=0.01034 ...
   SIGNOFF PASS civet_conv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/civet_contour.toml -j 3 --record --out build/signoff_record/civet_contour
   figures: ... cell_area_um2=3429 ... setup_slack_ns=0.14175 hold_slack_ns=0.015234 ...
   SIGNOFF PASS civet_contour: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   make clock-report-civet_conv clock-report-civet_contour
   PASS  clock_report/civet_conv/SS/transition_base_target  worst clock transition 49.9 ps at SS (base target at most 50)
   PASS  clock_report/civet_contour/SS/transition_base_target  worst clock transition 49.9 ps at SS (base target at most 50)
   (FF: 44.6 ps and 42.4 ps)

``make signoff``'s own partition runs (not record runs) read the same
verdicts. Both ``transition_base_target`` rows left ``signoff/pending``
(commit 044d04c). The 0.1 ps between 49.9 ps and the target is thin: a
later change of the partitions' routing could take it away.

The top's closing stage on the new views
----------------------------------------

The top was built again from synthesis on the new views. Its closing
stage then started at setup -9.7 ps (two endpoints, the worst
u_contour/scan_in[0] in shift mode), two data pins over 140 ps (147.0 ps
at u_ce/_0592_/A2, on a net that a partition output drives) and 17 clock
pins over 50 ps, and stopped in setup repair:

.. code-block:: text

   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   ...
   0* | ... | -10.354 | ... | u_contour/scan_in[0]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A session with the resizer's setup debugging showed the repair working on
the repeater chain input229, wire4276, wire4275, wire4274 that carries
the scan_in port to u_contour/scan_in[0] when it stopped. Three changes
were tried, one session each:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - the nets on partition pins and their top drivers dont_touch for the
       whole repair
     - setup repaired to +4.8 ps; the partition output net could not be
       buffered, and 147.0 ps stayed over the limit (stopped by hand)
   * - the same nets dont_touch for setup repair only
     - GRT-0703 again, after slew repair had buffered the partition output
       net
   * - setup repair with the changed nets estimated from placement
       (repair_timing takes a routed design's from the global router)
     - GRT-0703 again
   * - slew repair after setup repair (commit 2e0a6f4)
     - passed: setup repaired to +2.1 ps, 1 buffer on the partition output
       net, 135.8 ps worst data transition

So the router's failure came with the buffer that slew repair had put on
a partition output net, whichever source estimated it, and not with the
setup repair's own moves. The closing stage now runs slew repair after
setup repair (``eco/top_closing.tcl``); the top's second stepping sources
the same script; its rounds keep slew repair first (below).

.. code-block:: text

   eco: 1 cells added, 25 resized, 0 moved
   eco: end setup WNS slow 2.7 ps, 0 endpoints failing
   eco: end hold WNS fast 5.7 ps, 0 endpoints failing
   eco: end data transition 135.8 ps at u_ce/_0606_/A2, 0 pins over 140 ps
   eco: end clock transition 49.2 ps at clkbuf_4_0_0_clktap_clk_he_clk/A, 0 pins over 50 ps

The rest of the chain
---------------------

With the closing stage mended, ``make signoff``'s later lines were run as
make commands of their own in the same clone, to keep the partitions'
sign-off from running a second time: ``make -j3 signoff-civet_aie
eco-civet_aie``, ``make -k signoff-eco own-checks-eco`` (2 checks at a
time), and the lines after them as listed below.

The partitions' second stepping was built by ``make -j2 eco`` while the
top's closing stage was being mended, from the partitions' closing stage
(the stepping's rounds read ``eco/round.tcl`` with its defaults, 100 ps,
55 ps and 10 ps).

Base revision: sign-off and the own checks
------------------------------------------

.. code-block:: text

   signoff run signoff/civet_aie.toml -j 4          (make signoff-civet_aie, 20:45 to 21:26)
   SIGNOFF PASS civet_aie: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   setup_slack_func_SS_ns 0.006149, setup_slack_shift_SS_ns 0.552927, hold_slack_ns 0.005696,
   cell_area_um2 2179.84, ir_drop_pct 1.867

``signoff run signoff/civet_aie.toml -j 3 --record --out
build/signoff_record/civet_aie`` (21:28 to 22:20) repeated those figures:
``SIGNOFF PASS civet_aie: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, faults, record``, setup_slack_ns 0.006149,
hold_slack_ns 0.005696, cell_area_um2 2179.84.

``make -k own-checks`` (21:26 to 21:47) printed no FAIL line:

.. code-block:: text

   PASS  floorplan/civet_conv/utilization  52.4% (4381 um2 of cells over 8355 um2 of core less SRAMs), final window 50 to 54%
   PASS  floorplan/civet_contour/utilization  54.1% (3477 um2 of cells over 6429 um2 of core less SRAMs), final window 52 to 56%
   PASS  cells/civet_conv/hold_buffer_area  5.62% of cell area in 3344 hold buffers (243.8 of 4336.4 um2, under 10%)
   PASS  cells/civet_contour/hold_buffer_area  6.04% of cell area in 2840 hold buffers (207.0 of 3429.0 um2, under 10%)
   PASS  cells/civet_aie/hold_buffer_area  3.67% of cell area in 784 hold buffers (80.0 of 2179.8 um2, under 10%)
   PASS  clock_report/civet_aie/SS/transition_base_target  worst clock transition 49.2 ps at SS (base target at most 50)
   PASS  channels/civet_aie/width  widest top region 11.88 um at (0.86, 93.96) (at most 12)
   FLAT  setup func SS: WNS 5.54 ps, ... sign-off of civet_aie 6.15 ps, flat minus sign-off -0.61 ps
   FLAT  setup shift SS: WNS 552.93 ps, ... flat minus sign-off -0.00 ps
   FLAT  hold func FF: WNS 5.70 ps, ... flat minus sign-off +0.00 ps
   FLAT  hold shift FF: WNS 5.70 ps, ... flat minus sign-off +0.00 ps
   PASS  ir_sum/VDD  worst 14.694 mV (2.332% of 0.63 V) ... (at most 18.900 mV, 3%)
   PASS  ir_sum/VSS  worst 12.114 mV (1.923% of 0.63 V) ... (at most 18.900 mV, 3%)

The scan shift simulation passed on 4, 4 and 24 chains, and the
four-state reset simulation at every level.

Second stepping of the partitions
---------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off (``make -k signoff-eco``, 2 checks at a time)
     - ``make own-checks-eco``
   * - civet_conv_eco
     - SIGNOFF PASS, 29 passed; setup +57.3 ps, hold +8.5 ps, cell area
       4,377.9 um2
     - 462 cells added (1.39%), 36 moved (0.11%), clock 49.9 ps (at most
       55), hold buffers 5.67%
   * - civet_contour_eco
     - SIGNOFF PASS, 29 passed; setup +142.2 ps, hold +10.0 ps, cell area
       3,492.7 um2
     - 737 cells added (2.75%), 14 moved (0.05%), clock 53.3 ps, hold
       buffers 5.97%

Second stepping of the top
--------------------------

The first ``make eco-civet_aie`` ran with the closing stage's new order
(slew repair after setup repair) in its rounds too, since they source the
closing script: round 1 repaired to -11.9 ps (22 endpoints) on the
estimate and routed to -13.4 ps, round 2 repaired to -15.4 ps (51
endpoints). It was stopped, and the order was made the closing stage's
only (commit 4fd71a2). That change does not alter the closing stage's
own run, so its database was kept: its files' dates were moved past the
script's rather than running the stage again (an explicit ``touch``, the
one step of the pass outside make).

``make eco-civet_aie`` from 4fd71a2 (21:19 to 22:16):

.. list-table::
   :header-rows: 1

   * - round
     - start (extraction)
     - setup repair's own start, after slew repair
     - repaired (estimate)
     - cells added, resized, moved
     - end (the round's extraction)
   * - 1
     - setup -17.2 ps, 3 endpoints
     -
     - +11.2 ps
     - 545, 144, 49
     - setup -9.2 ps (1 endpoint), hold +1.5 ps, 20 data pins over 100 ps
       (118.5 ps)
   * - 2
     - as round 1's end
     - -38.2 ps, 62 endpoints
     - +12.4 ps
     - 18, 4, 1
     - setup -8.8 ps (7 endpoints), hold +2.1 ps, 5 data pins over 100 ps
       (111.0 ps)
   * - 3 (15 ps setup margin)
     - as round 2's end
     - -44.6 ps, 70 endpoints (u_hw/u_record_fifo/rec_tdata[60])
     - +10.3 ps
     - 8, 22, 13
     - setup -28.3 ps (64 endpoints), hold +2.2 ps, 5 data pins over
       100 ps (133.8 ps at wire6421/A), rec_tready 124.8 ps

The rounds do not converge. In rounds 2 and 3 the timer read setup 30 to
36 ps worse once slew repair had put its few buffers in and the changed
nets were estimated from placement than on the extraction it started
from, and each routed end read about 20 to 40 ps worse than the repaired
estimate. The worst paths end in the top's record FIFO
(u_hw/u_record_fifo), whose rec_tdata and rec_tready pins stand on the
west edge about 60 um from the nearest row. The tenth pass's stepping on
the previous top build ended at +15.5 ps. The top's second stepping is
therefore not signed off in this pass; no second attempt was started,
since a round with its sign-off takes longer than the session had left.

Pictures
--------

``runs/civet_conv_routed.png``, ``runs/civet_contour_routed.png`` and
``runs/civet_aie_routed.png`` are this pass's base GDS (the partitions'
SRAM via stage on their closing stage, the top's closing stage), and
``runs/civet_conv_eco_routed.png`` and ``runs/civet_contour_eco_routed.png``
the partitions' second stepping, each drawn by ``flow/routed_picture.py``
as the Makefile's picture rules run it. ``runs/civet_aie_eco_routed.png``
is still the tenth pass's, since this pass's top stepping failed.

Sign-off of the top's second stepping (``make signoff-eco-civet_aie``,
22:17 to 23:00):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst wire6421/A 0.1338 ns (at most 0.1), rec_tready 0.1248 ns (at most 0.1)
         fail slew/shift/SS: 6 pins over; (as func)
   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.027667 ns (at least 0), rec_tready to u_hw/u_record_fifo/rec_tdata[52]$_DFFE_PP_/D; 64 of 9835 endpoints miss, by 0.9238 ns in all
   FAIL  record       17 of 18 items passed
         fail setup_slack_ns: -0.027667, recorded as 0.015528 (within 0.0189)
   SIGNOFF FAIL civet_aie_eco (not signed off): 27 passed; failed: slack, electrical, record

The worst path starts at the input port rec_tready, which the record
FIFO's 64 data registers' enables load, and the port's own transition is
over the stepping's 100 ps: the round can buffer the port's net but
cannot size its driver, which is outside the block. The three failing
items stand in ``signoff/pending`` with these figures. The record item
fails against the tenth pass's recorded stepping figure. Flat timing of
the stepping (``make flat-timing-eco``) and ``make
own-checks-eco-civet_aie`` were not run.
