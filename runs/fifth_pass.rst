Fifth pass
==========

The top built to its end by make
--------------------------------

Four fixes went into the top ahead of its build (commits bcc6fb4 and
cac4df4), each at the cause that the fourth pass's scratch sign-off
showed (``fourth_pass.rst``):

- The clock crossings' non-default rule covers M6 and M7 only. With M5 in
  it the router kept 12 Rect Only markers on M5 at the crossings' ends.
- Each strm_clk region's ungated registers (the stream valid registers,
  not behind the stages' clock gates) get delay buffers after the tree
  until they are within half a buffer of their region's gated registers
  (``civet_delay_region_ungated`` in ``flow/late/civet_aie_balance.tcl``).
- Output port buffers that stand more than 15 um from their pin are
  BUFx4f, more than 30 um BUFx6f (``civet_place_port_buffers``). 126 of
  637 output buffers are upsized; the record port's buffers stand 41 to 66
  um from their west-edge pins.
- The VSS bump grid is centred on the contour partition's middle, where
  sign-off's solver draws the partition's whole current
  (``scripts/landing_points.tcl``). On the fourth pass's routed top,
  ``signoff run --only ir`` read 1.6033% on VSS with it (2.0014% with the
  bump 10 um above the middle); VDD stays at 1.8722%.

``make final-civet_aie`` then ran from synthesis to GDS in one go (started
05:11, finished 07:04, ``NUM_CORES=8``). The tree step's log:

.. code-block:: text

   civet: u_contour  registers at  514.0 ps (clock pin  350.6 ps),  407.0 before, target  508.7, 6 delay buffers
   civet: strm_clk cw_south registers at  454.4 ps,  400.9 before, target  454.9, 3 delay buffers
   civet: strm_clk ce_north   1 ungated registers at  452.6 ps,  348.0 before, gated  446.9, 6 delay buffers
   civet: strm_clk ce_south   2 ungated registers at  455.8 ps,  368.6 before, gated  460.8, 5 delay buffers
   civet: strm_clk cw_north   1 ungated registers at  447.5 ps,  360.4 before, gated  455.3, 5 delay buffers

Global routing: no overflow; the flow's repair after it inserted 52
buffers in 29 nets for 34 slew violations and 30 hold buffers, and left
setup at +8.6 ps (estimated parasitics). Detailed routing: 7,145
violations after the first iteration, then 1,413, 1,177, 165, 42, 11, 3,
1 and 0 after the fourteenth, in 1 h 23 min. The top has 14,156 cells, 804
of them hold buffers.

Sign-off of the flow's top
--------------------------

``signoff run signoff/civet_aie.toml --record`` on the flow's
``6_final`` (the configuration then named it; its figures are the
civet_aie rows of ``runs/signoff.csv`` until a later record replaces
them). SIGNOFF FAIL after 2,992 s, 22 checks passed:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.004155 ns (at least 0), scan_en to u_conv0/scan_en; 2 of 9835 endpoints miss
   FAIL  electrical   slew/func/SS: 3 pins over; worst u_ce/wire3180/A 0.1467 ns (at most 0.14), u_cw/_0962_/Y 0.1432 ns
   FAIL  lvs          gds/cells: civet_conv is not drawn as in its library, civet_contour is not drawn as in its library
   FAIL  drc          rule/M4.S.2: 134 of 'Min. horizontal spacing between M4 : 40nm' at (48.81, 106.48) in civet_aie and 131 more
   PASS  clocks       port skew within limits for clk and strm_clk at every corner
   PASS  ir           VDD and VSS under 2%
   PASS  routing      no marker (the Rect Only markers of the fourth pass are gone)
   figures: setup_slack_ns=-0.004155 hold_slack_ns=0.00223 cell_area_um2=2188.6 power_mw=206.3

The other failures were pending rows with nothing left under them
(strm_clk port skew, the VSS drop, Rect Only on M5, M4.W.3 and M6.W.2).
The M4.W.3 and M6.W.2 markers of the second pass do not occur on this
floorplan.

Diagnosis of the two layout failures:

- The partition cells' own shapes in the top's GDS are those of their
  GDS; only their SRAM cells differ: empty in each partition's GDS, filled
  with the SRAM views' pin metal by the top's stream (``build/sram_pins.gds``,
  added in the third pass). Sign-off holds each cell to its library's
  layout, hierarchy included.
- All 246 M4.S.2 marker edges (134 items) lie at the SRAMs' M4 pins inside
  the convolution partitions (x = 10, 49 and 82 um and their mirrors).
  The partitions' own sign-off runs, on GDS with empty SRAM cells, report
  no M4.S.2 and no M4.W.3 in their ``violations.txt``.

Fix: the top's signed-off GDS is streamed by the closing stage with the
partitions' own GDS only (``mk/closing.mk``, commit 08c07e0). The flow's
own stream still merges ``build/sram_pins.gds``; changing that setting
would rebuild the top from its tree.

Closing stage
-------------

``eco/top_closing.tcl`` (``make closing-civet_aie``) takes the routed top
and the flow's extraction of it, and runs the partitions' ECO round
(``eco/lib.tcl``) at the base limits with no margins. On the flow's
extraction it saw what sign-off saw:

.. code-block:: text

   eco: start setup WNS slow -4.2 ps, 2 endpoints failing
   eco: start hold WNS fast 2.2 ps, 0 endpoints failing
   eco: start data transition 146.7 ps at u_ce/wire3180/A, 3 pins over 140 ps
   eco: repaired setup WNS slow 3.6 ps, 0 endpoints failing
   eco: repaired data transition 138.8 ps at u_ce/_0592_/A2, 0 pins over 140 ps
   eco: 2 cells added, 1 resized, 0 moved
   eco: 7 nets touched, 5 wires removed

The driver resize found nothing to size (u_ce/wire3180's net is driven by
a partition pin); the resizer's repair buffered it, and setup repair
removed one buffer and swapped one cell's threshold on the scan_en path.

The round's detailed route stopped after its third iteration (74
violations) with DRT-1231 at ``u_ce_stream_stage1/data_out[59]$_DFF_P_/SE``,
a scan enable pin. A second session (``ECO_REROUTE``, commit c937b38)
started from the round's database before routing, removed the wires of the
124 nets with a pin on a cell within 3 um of that pin, and routed again:
302 violations after the first iteration, then 80, 74, 10, 10, 1.
The first session's database before routing came from the stage as
committed at 0f51f9f; the rerouting session was started by hand with the
command line that ``mk/closing.mk`` gives it, because the stage's own
retry was added after the first session had stopped.

Sign-off of the closing database, cut off
-----------------------------------------

``make closing-civet_aie`` streamed the closing database's GDS at 09:10,
and ``signoff run signoff/civet_aie.toml --record -j 14`` started on it.
The pass's machine was shut down before that run ended, and its output was
lost with the build folder. Up to then it had passed lock, placement,
size, structure, grid, equiv, crossings, parasitics, electrical, slack
(30 of 30 items), corners, design, macros, bench, rtl, gatesim, routing,
clocks, exceptions, constrained, sdc, coverage and power. ir, lvs, drc,
mutants, levels, goals and record had not finished, so the top has no
record of the closing database, and ``runs/signoff.csv`` keeps the FAIL
run of the flow's database above.

The project's own checks that read only the database ran on it:
``make check-floorplan-civet_aie`` passed, ``make check-cells-civet_aie``
read 0% SLVT and 3.75% of cell area in 804 hold buffers,
``make check-channels`` read 11.88 um in every channel, and the scan shift
(every chain) and four-state simulations passed. ``make flat-timing``,
``make ir-sum`` and ``make clock-report-civet_aie``, which read sign-off's
outputs, did not run. A scratch sign-off of the flow's database streamed
without the SRAM pin metal passed routing and LVS (its drc was stopped).

Second stepping of the partitions
---------------------------------

``make eco-civet_conv eco-civet_contour`` (4 threads each), with the first
round at a 10% slew margin and the second at none (commit bcc6fb4):

.. list-table::
   :header-rows: 1

   * - figure
     - civet_conv
     - civet_contour
   * - round 1: added, resized, moved
     - 453, 124, 36
     - 735, 39, 14 (routed again with every wire removed after DRT-1231)
   * - round 2: added, resized, moved
     - 9, 3, 3
     - 7, 2, 0
   * - ``make eco-count-LEVEL``: added (at most 3%), moved (at most 1%)
     - 462 of 33,271, 1.39%; 36, 0.11%
     - 742 of 26,811, 2.77%; 14, 0.05%
   * - round's end report: setup at SS, hold at FF (10 ps uncertainty)
     - +52.4 ps, +10.0 ps
     - +137.6 ps, +10.2 ps
   * - data and clock transition at SS (limits 100 and 55 ps)
     - 99.9 ps, 54.5 ps
     - 99.8 ps, 54.7 ps
   * - ``signoff run signoff/LEVEL_eco.toml --record``
     - SIGNOFF PASS, 29 checks, setup +52.4 ps, hold +10.0 ps
     - SIGNOFF PASS, 29 checks, setup +137.6 ps, hold +10.2 ps
   * - ``make own-checks-eco-LEVEL``: clock transition (55 ps), SLVT,
       hold buffers
     - 54.5 ps, 0%, 5.66% (3,403)
     - 54.7 ps, 0%, 5.96% (2,857)

civet_contour's second round without the margin added 7 cells where the
fourth pass's, with it, added 86; the stepping now meets 3%. Both runs
keep [frozen] (logic, ports, pins, pin order, outline) and equivalence.
``make handoff-eco`` wrote both revisions' hand-off sets into
``build/handoff/LEVEL_eco``. Routed pictures: ``civet_conv_eco_routed.png``
and ``civet_contour_eco_routed.png``.
