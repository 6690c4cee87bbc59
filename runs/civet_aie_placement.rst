civet_aie floorplan and placement
=================================

The top holds four civet_conv and one civet_contour as hard macros and
7,687 cells of its own (2,835 flops), all of which must sit in four
channels about 12 um wide. It was synthesized with the partitions as black
boxes from the Liberty of the placed partitions (``build/views``, written
one corner a session from ``3_place``). The figures below are on views
written from the placements of the civet_conv and civet_contour RTL now in
the repository.

Floorplan
---------

The floorplan passes every flow check: the SDC names and check_setup, the
five partitions fixed inside the core without overlap, and
check_power_grid on VDD and VSS with every partition's supply pins joined
through the landings.

.. code-block:: text

   civet: u_conv0    R0   at    0.540  110.700 to  125.442  208.980
   civet: u_conv1    MX   at    0.540    0.540 to  125.442   98.820
   civet: u_conv2    MY   at  194.508  110.700 to  319.410  208.980
   civet: u_conv3    R180 at  194.508    0.540 to  319.410   98.820
   civet: u_contour  R0   at  137.430    0.540 to  182.520  208.980
   civet: channels cw and ce 11.988 um, hw and he 11.880 um

Two floorplan runs failed first. check_setup found 33 outputs without an
output delay (reg_ack and reg_rdata, which only had a maximum delay), so
they now carry a zero output delay that the maximum delay replaces. The
macro placer stopped with MPL-0006, because the partitions tile the core
exactly and its default halo of 10 um left the core, so the top runs with
a halo of 0.

Why global placement diverged
-----------------------------

Every setting we tried reached an overflow of 0.31 to 0.60 and then blew
up to about 0.88, with the wirelength growing tenfold. The placer's own
debug output shows why. It spreads filler cells over the whole core, at
random, to fill the free area up to the target density. In this core the
free area is the 6,450 um2 of channel rows, and 88% of the core is covered
by partitions, so almost all of the fillers start on top of a partition:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        60014.663 um^2
   [INFO GPL-0019] Utilization:                    22.674 %
   [DEBUG GPL-FillerInit] nesterovInstsArea 1462.583012
   [DEBUG GPL-FillerInit] WhiteSpaceArea 6450.60024
   [DEBUG GPL-FillerInit] TotalFillerArea 2085.24726
   [DEBUG GPL-FillerInit] NumFillerCells 12961

At density 0.55 the fillers are 1.4 times the area of the real cells (3.0
times at 0.9). The placer counts a partition's bins as full, so the fillers
and the cells over a partition all have to be pushed into the channels,
and the density force in the middle of a 125 by 98 um partition is weak.
We stopped the placer at an overflow of 0.40 and looked at the layout:
2,778 cells (378.5 um2, 26% of the cell area) still lay over the partitions
along the channel edges, while the fillers filled the channel rows. The
density penalty had grown by a factor of 10^5 by then, and the next step
threw the cells out:

.. code-block:: text

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty
         240 |   0.3700 |  2.374651e+05 |   -1.21% |  1.01e-06
         250 |   0.3100 |  2.383298e+05 |   +0.36% |  1.57e-06
         260 |   0.3834 |  2.659939e+05 |  +11.61% |  2.31e-06
         270 |   0.7756 |  4.662933e+05 |  +75.30% |  3.36e-06
         400 |   0.8824 |  1.940087e+06 |   +0.92% |  4.48e-04

Seeding the cells along their channels did not help, because the fillers
still started over the partitions.

Fix
---

Global placement now runs inside fences. A hook before global placement
(``flow/civet_aie/pre_global_place.tcl``) finds the channels from the rows
between the partitions and makes one exclusive region and group for each
channel and for each stream end:

.. list-table::
   :header-rows: 1

   * - fence
     - instances
     - box (um)
   * - hw
     - u_hw
     - 0.540, 99.900 to 126.522, 109.620
   * - he
     - u_he
     - 193.428, 99.900 to 319.410, 109.620
   * - cw
     - u_cw
     - 126.522, 20.520 to 136.350, 189.000
   * - ce
     - u_ce
     - 183.600, 20.520 to 193.428, 189.000
   * - cw_north, ce_north
     - u_cw_stream_stage1, u_ce_stream_stage1
     - the top 19.98 um of cw and ce
   * - cw_south, ce_south
     - u_cw_stream_stage2, u_ce_stream_stage2, u_ce_stream_reset
     - the bottom 19.98 um of cw and ce

The few cells of the top's own module (ties and glue) join the fence of
most of their neighbours. With every movable cell in a fence the placer
drops its top-level region (``GPL-0123 No placeable instances in the
top-level region. Removing it``), and each fence gets its own fillers
inside its own box. All eight regions converged to the target overflow of
0.10 at iterations 814 to 859, in 20 s, with 2.35e5 um of wirelength.

The fences bind global placement only. The legalizer keeps every cell out
of a fence that it does not belong to, and repair and clock buffers join
no group, so the fences are removed right after global placement. Each
channel cell keeps the name of its fence as a property, and after
detailed placement the flow fails if any of them lies more than 2 um
outside its fence. Moving one stage 1 flop 25 um south made the check fail
as it should (``1 of 7674 fenced cells more than 2 um outside their
fence``).

Four more problems showed up once the top placed, and each has its fix in
the top's hooks:

- Kept through detailed placement, the fences made the legalizer fall back
  to placing whole groups from the fence corners. 1,697 cells in cw moved
  more than 30 um, up to 88 um, and 3,065 pins broke the 140 ps slew limit.
  This is why the fences are removed before legalization.
- Without a fanout limit the resizer strung the scan enable (about 2,900
  pins) into a chain of load buffers about forty deep, 1.9 ns long, and
  setup repair then tore buffers out again and broke the slew limit. A
  fanout limit of 16 in the repair sessions only (it is not in the SDC)
  gives a tree with seven buffers from the pin to u_conv2.
- Many pins stand over a partition, and the placer left their port
  buffers anywhere between the pin and the logic. The resizer does not
  buffer the net between a port buffer and its pin, so scan_out reached
  370 to 430 ps of slew and rec_tdata just over 140 ps. The ports are now
  buffered after the scan chains are stitched, and each buffer is moved to
  the row nearest its pin.
- The shared stitching closes each chain as a loop on its pin edge, but
  the top's scan pins sit in the middle of the south edge. Chain 21 ended
  at the west end of hw, 265 um from scan_out[21], and met its 470 ps port
  budget only by 8.7 ps with one 203 ps slew. Each loop is now opened next
  to the scan pins, which left scan_out[21] 117 ps of slack.

Repair aims 20% under the slew limit, because without a margin the
resizer's estimate left about 160 pins over 140 ps. After detailed
placement the top repairs slew once more (legalization drags the repair
buffers that the resizer dropped over a partition to the nearest channel
row), then setup, and legalizes again.

Results
-------

.. list-table:: Global placement and placed result
   :header-rows: 1

   * -
     - stock flow
     - fenced
   * - lowest overflow
     - 0.31 (iteration 250)
     - 0.10 (target)
   * - final overflow
     - 0.88, diverged
     - 0.10
   * - wirelength after global placement
     - 1.9e6 um
     - 2.35e5 um
   * - legal placement
     - none
     - check_placement clean
   * - setup WNS, clk and strm_clk
     - not timed
     - +78.2 ps and +186.8 ps, no failing endpoint
   * - slew and capacitance violations
     - not timed
     - none

Timing is at SS with ideal clocks, 5% OCV on cells and nets and 28 ps of
setup uncertainty. The partitions' views have no extra derate, since they
have slow and fast corners. Hold is at FF with 5 ps, before any hold
repair.

.. list-table:: Placed utilization (cells, taps and repair buffers over the rows)
   :header-rows: 1

   * - region
     - cell area (um2)
     - rows (um2)
     - utilization
   * - cw
     - 734.0
     - 2,048.5
     - 35.8%
   * - ce
     - 712.2
     - 2,048.5
     - 34.8%
   * - hw
     - 523.3
     - 1,224.5
     - 42.7%
   * - he
     - 152.6
     - 1,224.5
     - 12.5%
   * - cw and ce north ends (stage 1)
     - 146.6, 146.7
     - 196.4 each
     - 74.7%, 74.7%
   * - cw and ce south ends (stage 2)
     - 138.2, 139.0
     - 196.4 each
     - 70.4%, 70.8%

The ends count in cw and ce as well. Over the whole core less the
partitions the top places at 26.6% (2,122.6 um2 in 16,434 cells, taps
included).

.. list-table:: Port budgets, worst slack (ps)
   :header-rows: 1

   * - interface
     - setup (SS)
     - hold (FF)
   * - tile and record inputs
     - 128.8
     - 21.4
   * - tile ready and record outputs
     - 110.1
     - 95.7
   * - register port inputs
     - 245.2
     - 69.9
   * - reg_req, reg_ack and reg_rdata (maximum delay)
     - 542.0
     - no hold check
   * - stream in
     - 226.3
     - 5.1
   * - stream out
     - 289.6
     - 47.6
   * - scan_in, scan_out
     - 143.6, 78.2
     - 16.6, 48.0
   * - scan_en (maximum delay)
     - 85.5
     - no hold check
   * - resets (maximum delay)
     - 760.6
     - no hold check

The worst paths of each group:

.. code-block:: text

   clk       u_contour/scan_out[2] -> 5 wire buffers -> output869 -> scan_out[18]
             366.8 ps against 445.0, slack +78.2
   clk       u_hw/u_ref_input/head_valid -> u_hw/u_sequencer -> u_hw/u_cap_input/head_data[32]
             806.5 ps against 892.2, slack +85.8 (worst register to register)
   strm_clk  scan_in[23] -> input237 -> 3 wire buffers -> u_cw_stream_stage1/data_out[111]/SI
             754.8 ps against 941.6, slack +186.8
   path delay  scan_en -> 7 buffers -> u_conv2/scan_en
             432.5 ps against 518.0 (943 less the 425 ps the partition needs), slack +85.5

The project's own floorplan check (``make check-floorplan-civet_aie
CHECK_STAGE=place``) passes on this database with 24 chains and every one
of the 2,835 registers on a chain, and so does the channel width check. An
early sign-off run on it (``signoff run signoff/civet_aie.toml --early``)
passes the lock, sdc, constrained, exceptions and tap checks. It needs the
partitions' typical views, which ``make views`` now writes as well.

The placed layout: partitions grey, the cells of each channel module in
their own colour, the top's own cells (port and repair buffers) in blue.

.. image:: civet_aie_placed.png
   :width: 60%

Not checked
-----------

Hold is not repaired, and the clocks are ideal. The worst hold slack at FF
is 5.1 ps on the stream inputs before the tree is built. Routing has not
been tried, so the congestion of the channels (M2 to M5 inside them) is
unknown. The views are of the placed partitions, not the routed ones, so
all timing into and out of a partition is an estimate. The 20 um stream
ends are met by construction (the stage cells stay within 1.5 um of their
fences), but the pin to stage 1 distance was not measured on its own.
