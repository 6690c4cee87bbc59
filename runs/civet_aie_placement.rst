civet_aie floorplan and placement
=================================

The top was synthesized with the partitions as black boxes from the
Liberty of the placed partitions (``build/views``, written one corner a
session from ``3_place``). Its own logic came to 7,687 cells, 2,835 of them
flops, against the planned 10,000.

The floorplan passed every flow check: the SDC names and check_setup,
the five partitions fixed inside the core without overlap, and
check_power_grid on VDD and VSS with every partition's supply pins joined
through the landings. The four copies of civet_conv had the same 416
landing vias in their own frame, and no top M5 strap lay over a partition.

.. code-block:: text

   civet: u_conv0    R0   at    0.540  110.700 to  125.442  208.980
   civet: u_conv1    MX   at    0.540    0.540 to  125.442   98.820
   civet: u_conv2    MY   at  194.508  110.700 to  319.410  208.980
   civet: u_conv3    R180 at  194.508    0.540 to  319.410   98.820
   civet: u_contour  R0   at  137.430    0.540 to  182.520  208.980
   civet: channels cw and ce 11.988 um, hw and he 11.880 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Two floorplan runs failed first and were mended. check_setup found 33
outputs without an output delay (reg_ack and reg_rdata, which only had a
maximum delay), so they now carry a zero output delay that the maximum
delay replaces, and no hold check. The macro placer stopped with MPL-0006,
because the partitions tile the core exactly and its default halo of 10 um
left the core, so the top runs with a halo of 0.

Global placement did not converge. Movable cells take 1,443 um2 of the
6,450 um2 of rows in the channels, yet every attempt reached an overflow of
0.36 to 0.60 and then diverged to about 0.88, with the wire length growing
from 2.4e5 to 2.0e6 um:

.. list-table::
   :header-rows: 1

   * - attempt
     - lowest overflow
     - at iteration 1,000
   * - stock settings (timing and routability driven, density 0.55)
     - 0.35
     - 0.88, diverged
   * - routability pass off
     - 0.60
     - 0.88, diverged
   * - timing pass off as well
     - 0.60
     - 0.88, diverged
   * - cells seeded along their channels, no centred start
     - 0.59
     - 0.88, diverged
   * - as above, density 0.9
     - 0.36
     - 0.88, diverged

The seeding showed that the stock start, which stacks every cell at the die
centre over the contour partition, is not the only cause. The placer's
density field in channels of 10 um between macros of 100 um looks like the
next suspect. Fence regions per channel and a smaller maximum step are the
next attempts. The seeding and the switches were taken out of the flow
again, since none of them helped.

Not done at the top: placement, its timing and its picture. The floorplan
picture shows the partitions in grey and the channels between them.

.. image:: civet_aie_floorplan.png
   :width: 60%
