Thirteenth pass
===============

What this pass started from
---------------------------

The twelfth pass left the base revision signed off at every level and
the top's second stepping failing (``runs/twelfth_pass.rst``): setup
-27.7 ps from the input port rec_tready into the record FIFO and 6 pins
over the stepping's 100 ps. This pass worked in the same clean clone and
build folder, which make kept: the partitions' flow, closing and via
stages and their second stepping were not built again from their inputs.

Causes
------

The sign-off run's worst path and slew report of the failed stepping,
and the stepping's databases, were read:

* rec_tready's pin stood 66 um above the centre line on the west edge,
  over u_conv0, the last of the record group
  (``flow/civet_aie/pins.tcl``). The nearest row is the top of hw, about
  60 um away. Only the port's external driver (BUFx2 in the constraints)
  drives that wire: the port read 124.8 ps and its first buffer's input
  133.8 ps. Each stepping round found the port over the limit and
  buffered its net once more, and by the third round the path ran through
  seven buffers within 10 um of each other, about 160 ps of the path
  (worst path of the sign-off run: port 0.911 ns, wire6421 to input87
  1.120 ns, FIFO register D 1.381 ns against 1.354 ns required). The
  twelfth pass's record put this down to the port's outside driver, which
  was true but left out the pin's place.
* The other four pins over 100 ps were two civet_conv outputs,
  u_conv3/cfg_rdata[18] and [19] (110.6 ps and 101.9 ps), and the round's
  buffers 20 um up the channel from them (111.0 ps and 102.2 ps). The
  stepping's civet_conv view gives that output 80.7 ps rising at its own
  5 fF load and about 8 ps more for each further fF: the partition's
  driver is sized for its own constraints, the round cannot resize it,
  and the resizer repeats long wires but left the first one 20 um long.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - what it gained
   * - 6d9dc0f
     - rec_tready first in the record group, nearest hw: its pin now
       stands 41 um above the centre line, 35 um from the first row
     - the port's transition and the repeated buffering (below)
   * - a7f45a7, ce2e3bd
     - the stepping's rounds (``eco/top_eco_round.tcl``) put a buffer
       (BUFx4f) 1 um outside a partition's edge at each output pin whose
       net is over 90 ps with no load within 5 um; buffers and nets have
       prefixes of their own
     - a trial of round 1 on the twelfth pass's base buffered 30 outputs
       and routed to setup +8.3 ps (-9.2 ps before)
   * - f662286
     - the top's closing stage repairs setup by sizing, threshold swaps
       and pin swaps only
     - the stage ran through (below)
   * - 2aca9f5
     - ``scripts/clock_report.tcl`` and ``scripts/flat_timing.tcl`` no
       longer fall back to the flow's database or netlist where
       sign-off's layout copy is missing
     - a missing copy stops the check: on a sign-off folder without
       ``layout/`` each printed FAIL and CHECK FAIL

The first buffers of the partition outputs were named with one prefix for
buffer and net (``eco_partition_out``). insert_buffer numbers instances
and nets apart, so the first stepping built on the rebuilt top had a
buffer and a net both named eco_partition_out5909, and sign-off's frozen
check stopped reading its netlist (yosys: failed to detect width for
identifier). The rounds were run again with their own prefixes.

The top's base on the new pins
------------------------------

``make -j3 signoff`` was started from f662286 at 00:36. The top's flow
ran again from the floorplan (synthesis kept) in about 30 minutes. Its
closing stage had first stopped in setup repair (from 6d9dc0f):

.. code-block:: text

   0* | ... | -4.045 | ... | u_conv2/scan_en
   2* | ... | -0.332 | ... | u_conv1/scan_en
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout4465/Y' and net 'net4464' at grid (122835, 28215): found route to 1 pins, expected 4

fanout4465 is a scan_en fanout buffer in cw whose four loads lie within
4 um. Without buffering the stage stopped the same way (with cloning and
buffer removal still on); without all three it repaired -4.0 ps by three
resizes, and ended:

.. code-block:: text

   eco: 3 cells added, 48 resized, 1 moved
   eco: end setup WNS slow 7.9 ps, 0 endpoints failing
   eco: end hold WNS fast 2.2 ps, 0 endpoints failing
   eco: end data transition 139.8 ps at u_cw/tin_cap[62]$_DFF_P_/D, 0 pins over 140 ps
   eco: end clock transition 49.3 ps at clkbuf_leaf_26_clktap_clk_hw_clk/A, 0 pins over 50 ps

Sign-off of the base
--------------------

``make signoff`` ran the partitions' sign-off again (both SIGNOFF PASS, 28
passed) and, since their parasitics files were written again, the
partitions' second stepping and its views (same end figures as the
twelfth pass: civet_conv setup +57.3 ps, hold +8.5 ps; civet_contour
+141.9 ps, +10.0 ps on the rounds' extraction). Its run of the top read
SIGNOFF FAIL on the record item alone (wire length 270,100 um against the
twelfth pass's 261,620 um, within 5,230), and make stopped there; the
second stepping of the top had not started. The later steps were run as
commands of their own in the same clone.

``signoff run signoff/civet_aie.toml -j 3 --record --out
build/signoff_record/civet_aie`` (01:55 to 02:35, commit f662286):

.. code-block:: text

   SIGNOFF PASS civet_aie: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   setup_slack_func_SS_ns 0.009497, setup_slack_shift_SS_ns 0.563947, hold_slack_ns 0.002216,
   cell_area_um2 2178.89, wire_length_um 270100, ir_drop_pct 1.867

``make -k own-checks`` (02:47 to 03:08, on ``make signoff``'s runs of the
partitions and the record run's equal figures of the top read through
``make signoff``'s folder) printed no FAIL line:

.. code-block:: text

   PASS  cells/civet_aie/hold_buffer_area  3.74% of cell area in 798 hold buffers (81.4 of 2178.9 um2, under 10%)
   PASS  clock_report/civet_aie/SS/transition_base_target  worst clock transition 49.3 ps at SS (base target at most 50)
   PASS  clock_report/civet_aie/FF/transition  worst clock transition 43.1 ps over 3796 pins (at most 70)
   PASS  channels/civet_aie/width  widest top region 11.88 um at (0.86, 93.96) (at most 12)
   FLAT  setup func SS: WNS 8.88 ps, ... sign-off of civet_aie 9.50 ps, flat minus sign-off -0.62 ps
   FLAT  setup shift SS: WNS 563.95 ps, ... flat minus sign-off -0.00 ps
   FLAT  hold func FF: WNS 2.22 ps, ... flat minus sign-off +0.00 ps
   FLAT  hold shift FF: WNS 2.22 ps, ... flat minus sign-off +0.00 ps
   PASS  ir_sum/VDD  worst 14.693 mV (2.332% of 0.63 V) ... (at most 18.900 mV, 3%)
   PASS  ir_sum/VSS  worst 12.111 mV (1.922% of 0.63 V) ... (at most 18.900 mV, 3%)

The partitions' lines equal the twelfth pass's (utilization 52.4% and
54.1%, hold buffers 5.62% and 6.04%, clock 49.9 ps at SS at both). The
scan shift simulation passed on 4, 4 and 24 chains and the four-state
reset simulation at every level.

The top's hold slack fell from +5.7 ps to +2.2 ps with the new build; it
is met, and flat timing reads the same.

Second stepping
---------------

``make signoff-eco`` (02:37 to 03:03) on the partitions' stepping, which
``make signoff`` had built again: SIGNOFF PASS at civet_conv_eco (setup
+57.3 ps, hold +8.5 ps) and civet_contour_eco (+142.2 ps, +10.0 ps), 29
passed each, the record item included. ``make -k own-checks-eco``: 462
cells added (1.39%), 36 moved (0.11%), clock 49.9 ps at civet_conv; 737
added (2.75%), 14 moved (0.05%), clock 53.3 ps at civet_contour.

``make eco-civet_aie`` from ce2e3bd (03:07 to 04:12), on the closing
stage's database:

.. list-table::
   :header-rows: 1

   * - round
     - start (extraction)
     - partition outputs buffered
     - repaired (estimate)
     - cells added, resized, moved
     - end (the round's extraction)
   * - 1
     - setup -13.7 ps, hold -2.8 ps at FF, 750 data pins over 100 ps
     - 31
     - +10.2 ps
     - 629, 192, 61
     - setup +3.2 ps, hold +0.3 ps, 20 data pins over 100 ps (109.8 ps),
       ports 97.4 ps
   * - 2
     - as round 1's end
     - 2
     - +10.2 ps
     - 13, 4, 1
     - setup +9.4 ps, hold +2.1 ps, 3 data pins over 100 ps (104.6 ps)
   * - 3 (15 ps setup margin)
     - as round 2's end
     - 0
     - +17.7 ps
     - 1, 5, 2
     - setup +14.7 ps, hold +2.1 ps, data 98.9 ps, clock 49.2 ps, ports
       97.4 ps, nothing over its limit

The first build of the stepping from a7f45a7 ended with the same figures
in every round; its sign-off stopped at the frozen check on the buffers'
names (above).

``make signoff-eco-civet_aie`` (04:14 to 05:01) read SIGNOFF FAIL on the
record item alone (wire length 271,300 um against the tenth pass's
263,010 um); ``signoff run signoff/civet_aie_eco.toml -j 3 --record --out
build/signoff_record/civet_aie_eco``, run beside it, wrote the new row:

.. code-block:: text

   SIGNOFF PASS civet_aie_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   setup_slack_func_SS_ns 0.014664, setup_slack_shift_SS_ns 0.564088, hold_slack_ns 0.001917,
   cell_area_um2 2234.9, ir_drop_pct 1.867

``make own-checks-eco-civet_aie``: clock 49.2 ps at SS (at most 55), SLVT
0%, hold buffers 3.65% (799). ``make eco-count-civet_aie``: 643 added
(3.73% of 17,229, over the partitions' 3%, which the top's figure is not
held to), 63 moved (0.37%). ``make -k flat-timing-eco``:

.. code-block:: text

   FLAT  setup func SS: WNS 14.91 ps, ... sign-off of civet_aie_eco 14.66 ps, flat minus sign-off +0.25 ps
   FLAT  setup shift SS: WNS 564.09 ps, ... flat minus sign-off -0.00 ps
   FLAT  hold func FF: WNS 2.25 ps, ... sign-off of civet_aie_eco 1.92 ps, flat minus sign-off +0.34 ps
   FLAT  hold shift FF: WNS 2.25 ps, ... flat minus sign-off +0.34 ps

The three rows of the top's stepping left ``signoff/pending``.

What was not done
-----------------

``make signoff`` did not run as one invocation to its end: it stopped at
the top's base record item, and the record runs and later targets ran as
commands of their own in the same clone. The CI check (``.ci/run`` on a
fresh clone with an empty HOME) passed at ce2e3bd. The partitions were
not built again from their inputs in this pass.

Pictures
--------

``runs/civet_aie_routed.png``, ``runs/civet_aie_eco_routed.png`` and
``runs/civet_aie_placed.png`` are this pass's top, drawn by the
Makefile's picture rules.
