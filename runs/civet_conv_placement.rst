civet_conv placement
====================

The first placement of civet_conv (``make place-civet_conv``, 30,994 cells
at synthesis) ran the stock ORFS placement, which repairs only slews,
capacitances and fanout before the clock tree. Its detailed placement ended
at 42.4% utilization with setup failing by 73 ps at SS:

.. code-block:: text

   detailed place report_wns
   wns max -72.91
   detailed place report_tns
   tns max -2386.20

Every failing endpoint was in the magnitude unit. The worst path starts at
a partial product register and ends at the upper half of the weighted
intensity, through 21 cells, seven of them MAJx2 of a ripple carry:

.. code-block:: text

   u_magnitude/weight_part[88]$_DFF_P_/QN   SDFHx1_ASAP7_75t_L   74.3
   u_magnitude/_10302_/Y                    OR4x1_ASAP7_75t_L   165.5
   ...
   u_magnitude/_10359_/Y                    MAJx2_ASAP7_75t_L   712.2
   ...
   u_magnitude/weight_high[38]$_DFF_P_/D    SDFHx1_ASAP7_75t_L  916.5

ABC had left many of these cells in RVT, and placement did not yet resize
for setup. We added setup repair with the same dont-use list to the
detailed placement hook (``flow/lib/post_detail_place.tcl``), followed by a
second legalization and the placement checks. It resized 164 cells (most
of them from RVT to LVT), inserted 51 buffers, cloned one driver and
swapped pins on 40 cells. The run with repair was made on a
slightly later RTL (31,126 cells), with the same worst path.

.. list-table:: Placed timing at SS, ideal clocks, 5% OCV, 28 ps uncertainty
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - utilization
   * - stock placement
     - -72.9
     - -2,386
     - 77
     - 42.4%
   * - with setup repair
     - -29.7
     - -43.5
     - 3
     - 42.4%

The result meets the placement target of -47 ps with 17 ps to spare. The
remaining paths are all inside the magnitude unit's partial product sum,
which is one pipeline stage in the RTL. Splitting that sum, or mapping it
as a carry-save tree, is for the RTL's owner; the flow does not change it.

A third run, after the lanes and the magnitude unit were pipelined again in
the RTL (27,161 cells), placed with +141.4 ps of setup slack and no failing
endpoint, at 38.5% utilization. Its worst path is now a lane's accumulator
(``g_lane[3].u_lane/g_multiplier[3].accumulator[25]``), which is the
accumulate recurrence that has to stay in one cycle.

Hold is not repaired before the clock tree. At FF, with ideal clocks, the
worst hold slack was -11 ps, on SRAM write data (the SRAMs need 50 ps of
hold).

Not checked at this stage: routing congestion (no global route was run),
clock skew and the final utilization after the tree.

.. image:: civet_conv_placed.png
   :width: 60%
