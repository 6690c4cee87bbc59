civet_contour placement
=======================

civet_contour (15,325 cells at its first synthesis) was placed with the
same flow as civet_conv, setup repair included (``make place-civet_contour``).
The stores stand flush with the west and east core edges with a 10.55 um
strip between each pair, and the logic gathers in the middle third,
between the pairs and next to the pins.

.. list-table:: Placed timing at SS, ideal clocks, 5% OCV, 28 ps uncertainty
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - after global placement and slew repair
     - -82.7
     - -3,859
     - 37.2%
   * - after setup repair and legalization
     - -30.0
     - -56.4
     - 37.2%

The worst path after repair is the scan unit's crossing numerator, which
starts at the count of remaining samples and runs through 22 cells in one
cycle:

.. code-block:: text

   Startpoint: u_scan/remaining[6]$_SDFFE_PP0P_
   Endpoint: u_scan/crossing_numerator[31]$_SDFF_PP0_
     66.2   66.2 v u_scan/remaining[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     64.6  609.0 v u_scan/_5603_/Y (OR4x2_ASAP7_75t_L)
     ...
     32.3  916.6 ^ u_scan/_5865_/Y (AND3x2_ASAP7_75t_L)
    -30.0   slack (VIOLATED)

Before repair the worst path was in the divider (``g_divider[1]``), which
repair brought to -0.4 ps. Both are single RTL stages and are left to the
RTL's owner.

The utilization of 37.2% is below the 40 to 45% aimed for at placement,
because the partition's width is set by its facing stores and its height
by the die. The target of 54% on the routed database will be missed by
about 10 points unless the contour logic grows.

Hold is not repaired before the clock tree (-11 ps at SS and -10 ps at FF
with ideal clocks). Routing congestion was not checked.

Final contour RTL
-----------------

The scanner was then split in two, one per image, with the compare, pick
and subtract in stages of their own, and the divider became six stages of
one quotient bit each. The partition grew to 20,480 cells (3,661 flops) and
was placed again on the same floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - first RTL, with setup repair
     - 15,325
     - -30.0
     - -56.4
     - 37.2%
   * - final RTL, with setup repair
     - 20,480
     - +145.5
     - 0
     - 49.7%

The utilization is now above the placement window of 38 to 47%, since the
facing stores fix the width and the convolution partitions fix the die
height. The tree and hold repair add 7 to 16 points, so it will likely end above the 54%
target. That is open until the routed database is measured.

.. image:: civet_contour_placed.png
   :width: 25%
