civet_aie, first pass to GDS
============================

The top was built on the views of the routed partitions (commit 811632b
and later, ``make final-civet_aie``, eight threads). Four attempts stopped
before detailed routing. Each cause and fix is below.

Tree against the partitions' views
----------------------------------

A trial on the views of the placed partitions was stopped after the tree,
because their clock pin read 660 fF (every flop's clock pin behind it) and
the tree's latency reached 3.2 ns. The routed partitions' views give the
clock pin 13 fF and clock tree path arcs of 187 to 318 ps (civet_conv, SS),
which the tree builder balances against. The first attempt on them stopped
in the repair after the tree:

.. code-block:: text

   Clock clk
    610.34 source latency u_ce/cfg_addr[10]$_DFF_P_/CLK ^
   -215.80 target latency u_contour/clk ^
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |  ... |  -200.957 |  -643.1 |  -85000.1 |   1616 | u_conv2/scan_en
   [INFO RSZ-0032] Inserted 3354 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The top's registers are clocked at about 600 ps, to meet the partitions'
internal registers. The SDC took the input delays of scan_en, reg_req and
the resets at the registers' mean arrival, so that 600 ps of latency was
counted against bounds that ignore clock latency. These ports now take
their delays at the ideal edge. The partitions' registers still end up
about 100 ps before the top's, so their outputs need many hold buffers, and
the repair at the top may now add them up to 60% of its instances. The
rerun ended the tree stage at +3.2 ps setup and +9.8 ps hold (flow,
estimated parasitics), with 4,090 hold buffers.

Pin access
----------

Global routing then stopped before it began:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_conv0/busy
   [ERROR DRT-0073] No access point for u_conv0/busy (civet_conv).
   [ERROR DRT-0073] No access point for u_contour/cfg_ack (civet_contour).

The partitions' pins are on their own M4 tracks, but the partitions stand
at rows of the top that are 12 nm off the platform's M4 grid. Every
partition pin warned, and five found no access. A first fix set
MAKE_TRACKS in the top's configuration, which the platform's configuration
overwrites, so the floorplan log still showed the platform's file. The top
now moves its M4 grid up by 12 nm in its macro placement script, after the
tracks are made, and pin access passed (134 s).

Congestion at the stream ends
-----------------------------

Global routing overflowed where each half of the stream fans in from its
40 um of pins on the north and south edges to its 12 um channel:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:strm_in_data[180] net:strm_in_data[181] ... net:strm_in_data[253]
       comment: capacity:10 usage:13 overflow:3
       bbox = (138.5100, 208.0500) - (139.0800, 208.6200) on Layer -

With the platform's 25% layer reserve 1,473 gcells overflowed after ten
extra iterations. A 10% reserve left 315 after five, 195 after ten, 156
after fifteen and 126 after twenty-five, all at the four stream ends:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ce_stream_stage1\/data_clk
   [INFO GRT-0102] Start extra iteration 1/30

The router then dropped the double-spacing rule of a stream clock net and
began another thirty iterations, and each round took 40 to 90 s. Global
routing is now allowed to end with such overflow and hand it to the
detailed router, but this pass ended before global routing finished, so
the top has no routed database, GDS or sign-off run yet. The lasting fix
belongs to the floorplan: the stream pins of each half spread over no more
than the channel's own width on M5 and M7, or stage 1 placed across the
partition edge on M6, so that the fan-in does not compete for the few
tracks at the channel's mouth.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - placement (flow, ideal clocks)
     - +1.7 (scan_out[2] port budget), strm_clk +192.0
     - -6.3
     - 16,443 cells, 26.5% of the core less the partitions
   * - clock tree and repair (flow, estimated parasitics)
     - +3.2
     - +9.8
     - 4,090 hold buffers, 7,817 cells at synthesis
   * - global routing
     - not reached
     -
     - 126 gcells overflowing after 25 iterations

Scan after the tree
-------------------

``make scan-shift-civet_aie SCAN_STAGE=4_cts``, with the partitions' final
netlists linked in, traced 24 chains over all 20,212 flops (855 to 920 in
clk, 514 and 515 in strm_clk) and shifted a pattern through each. The
three synchronizer first stages sit mid-chain (flop 501 of 514 on chain
22, flops 607 and 850 of 906 on chain 20), and no chain starts or ends on
one.

