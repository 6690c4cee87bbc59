Partitions, first pass to GDS
=============================

Both partitions were taken from synthesis to GDS on the RTL of the second
review (commit cf2cc8d) with the flow of commit af2b2c4, eight threads for
civet_conv (``make final-civet_conv``) and four to eight for civet_contour.
Each then had a full ``signoff run``. Neither is signed off yet. The misses
are listed in ``signoff/pending`` and below.

Clock tree and SRAM clocks
--------------------------

Each SRAM clock pin is taken off the clock net before the tree is built
and driven afterwards by a buffer of its own, fed from the net above the
nearest leaf buffer of the ungated register tree. The first version took
the nearest leaf of any tree, and on civet_conv it hung the kernel store and
a tile bank on the array clocks behind the lanes' clock gates:

.. code-block:: text

   civet: u_kernel/u_macro clocked by clksram_u_kernel_u_macro from clknet_1_0__leaf_g_lane\[3\].u_lane\/array_clock

The feed is now traced back through buffers to the root net, and the run
was repeated before routing. The tree was built with the clock wires on
M5 and a 45 ps transition target. At sign-off civet_conv has 266 ps of
latency and 30 ps of skew at its registers, civet_contour 179 ps and 17 ps.
The SRAM buffers stand at the SRAM pins, at the end of long branches, and
their transitions reach 122.8 ps (civet_conv) and 85.6 ps (civet_contour)
at SS, over the specification's 70 ps. They belong next to the leaf buffer
that feeds them.

Detailed routing of civet_conv
------------------------------

The first detailed route stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net tile_word\[33\] in worker of routeBox ( 51870 79800 ) ( 55860 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clksram_u_tiles_u_ref_even_u_macro_clk in worker of routeBox ( 51870 95760 ) ( 55860 98280 ).

All six failures were at the west pin edge of the two R0 tile banks, and the
router had warned of every tile-bank pin (``DRT-0419 No routing tracks pass
through the center of Term``). The SRAM views put their M4 pins on a 48 nm
grid that starts 12 nm above the macro's edge, and the row grid had placed
the banks 12 nm off the M4 tracks. The macro placement now moves each SRAM
by up to one track so that its pins are on the tracks, which also moved the
contour's stores by 36 nm. The rerun routed with no violation after its
fourth iteration.

Global routing of civet_contour
-------------------------------

On the RTL of the second review the contour overflowed in global routing:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M3         215407   126611      58.78%           0 /  3 / 25
   M5         158698    49524      31.21%           0 /  3 / 15
   Total      698490   244743      35.04%           1 /  6 / 44
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge lay between x = 16.5 and 28.5 um and y = 165.3 and
168.7 um, the south mouth of the strip between the two north stores, where
every wire to their pins enters. The platform reserves 25% of each layer.
A first attempt set a 15% reserve through FASTROUTE_TCL and changed nothing,
because that file is read only at the floorplan and the reserve is stored
in the database. Set again before global routing, the 15% reserve routed
with no overflow (30.99% usage), and detailed routing ended with no
violation.

Results
-------

Timing is at SS for setup and FF for hold, from sign-off's own extraction
with 5% OCV, except where the flow's report is named.

.. list-table::
   :header-rows: 1

   * - figure
     - civet_conv
     - civet_contour
   * - cells at synthesis
     - 27,156
     - 20,779
   * - setup after placement (flow)
     - +127.7 ps
     - +175.2 ps
   * - setup after global routing (flow)
     - +1.6 ps
     - +60.1 ps
   * - setup after routing (flow)
     - +37.7 ps
     - +84.8 ps
   * - setup, sign-off, func SS
     - -34.1 ps (scan_en, 866 endpoints)
     - +42.6 ps
   * - hold, sign-off, func FF
     - -4.1 ps (one SRAM input)
     - +5.4 ps
   * - slew over 140 ps at SS
     - 88 pins
     - 22 pins
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cell area
     - 4,194 um2
     - 3,326 um2
   * - utilization (specification)
     - 41.4% against 52%
     - 53.5% against 54%
   * - hold buffers (cells named hold*)
     - 1,524, 2.65% of cell area
     - 854, 1.87% of cell area
   * - power at SS, IR drop
     - 38.5 mW, 0.82%
     - 39.5 mW, 0.58%
   * - sign-off verdict
     - FAIL: slack, electrical, record
     - FAIL: structure, electrical

The flow's final report met setup on civet_conv by 37.7 ps, while sign-off
misses it by 34.1 ps on scan_en alone. The partition SDC bounds scan_en by
700 ps from an input delay taken at the registers' mean clock arrival
(289 ps with sign-off's driver on clk), although the bound ignores clock
latency, so the tree's latency is counted against the scan-enable net. The
top's SDC now starts its asynchronous bounds at the ideal edge. The
partition files follow at their next build, since a change to their SDC
reruns them from synthesis.

scan_out[2] and scan_out[3] of civet_conv have no port buffer, because the
chains are stitched after the flow has buffered the ports. The contour's
structure check failed on the upper half of cfg_wdata, which it does not
read. That is by design and is now listed under ``[[allow]]``, and the
structure check passes (``signoff run --only structure``).

Not yet done on these layouts: the ECO round that would repair the slews,
the one hold miss and the scan-enable path on the routed databases, and
the SRAM clock buffer placement.

Trial of the fixes
------------------

civet_conv was rebuilt through its tree with the partition SDC that takes
scan_en from the ideal edge, the 20% slew margin and the SRAM clock buffers
beside their leaf buffers (commit ccb4372, six threads). After the tree the
flow read +114.6 ps of setup and +9.2 ps of hold, where the first pass read
+21.0 ps with scan_en the worst path. The moved SRAM buffers made matters
worse, because the long wire moved to their outputs. With estimated
parasitics at SS:

.. list-table::
   :header-rows: 1

   * - SRAM
     - BUFx4 output
     - BUFx12f at the SRAM pin
     - BUFx24 at the SRAM pin
   * - u_kernel
     - 137.8 ps
     - 216.7 ps
     - 211.1 ps
   * - u_tiles/u_ref_even
     - 129.2 ps
     - 140.7 ps
     - 135.4 ps
   * - u_tiles/u_cap_odd
     - 91.6 ps
     - 32.6 ps
     - 28.1 ps

The buffers are back at the SRAM pins, and the branch needs repeaters. The
trial was stopped at global routing and is not the partitions' layout.
