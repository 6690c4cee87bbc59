Ninth pass
==========

This pass started from the eighth pass's build folder on the same machine.
It removed the router marker that the top's second stepping left against
civet_conv's second-stepping abstract, ran the top's second stepping again
on the new abstract, and added flat timing of the second stepping. Every
run below was started by make or by ``signoff run``, at ``NUM_CORES=8``
for the top's flow, 4 threads for the partitions' rounds and ``-j 4`` to
``-j 10`` for sign-off, with other runs beside it. The scripts are those of
commits 1a312a3 and 05e7a18. The base revision of every level is the
eighth pass's and was not run again.

The marker and its cause
------------------------

The eighth pass's stepping ended with one Metal Spacing marker on M3
between ``net5851`` and u_conv1 at (102.789, 93.938) um: the net's M3 wire
ends 14 nm inside u_conv1's outline, 17 nm from the obstruction of
civet_conv's second-stepping LEF (18 nm needed). That LEF, the flow's
``write_abstract_lef -bloat_occupied_layers``, is one rectangle on every
layer around all of civet_conv's metal, from y = 0.031 um to 91.769 um;
the base's reaches from 0.175 to 91.625 um. Reading the wires of the
stepping's database (every path segment at its width and extension, every
via's boxes, the router's patches) found six signal nets of civet_conv
outside the base's box, by up to 0.144 um: ``u_tiles/u_ref_even/net5146``
and ``net5150``, ``u_tiles/u_cap_even/net5166``, ``net5167`` and
``net5187``, and ``g_lane[0].u_lane/net4249``, at local x = 46.5 to
84.2 um along the lower and upper edges. u_conv1 is mirrored about x, so
those edges face the channels; the marker stands at local x = 101.9 um,
18 um from the nearest of those wires. The same measure on the base's
database finds no net outside the base's box, and on civet_contour's
stepping none either (its stepping's LEF equals the base's).

First attempt: keep the stepping's wires inside the base's box
---------------------------------------------------------------

A session after civet_conv's second round (``eco/edge_band.tcl``, not
committed) put routing blockages on M1 to M5 from the die's edge to the
base's box, less the spacing that each layer keeps to wide metal, removed
the six nets' wires and routed them again. The router's violations by
iteration: 171, 76, 78, 54, 54, 53, 49, 49, 49, 49, 39, 39, 39, 39, 32,
32. At the fifteenth iteration 30 of 39 were shorts between the six nets
and the base's tile_word nets at y = 0.2 to 0.5 um, x = 50 to 70 um: the
band between the die's edge and the first row is full of the base's
tile_word wires there, and the stepping had gone below them because
there was no other room. The session was stopped after 40 minutes, and
civet_conv's stepping results were put back as the second round had
written them (the GDS byte for byte, so its record sign-off run still
holds).

Second attempt: an abstract that shows where the metal is
---------------------------------------------------------

The marker was against the abstract's blanket, not against metal. The
stepping's LEF is now written by ``eco/abstract_obs.tcl`` (``mk/eco.mk``,
commit 1a312a3) from the flow's: every layer of the flow's OBS gets the
base's box, and each layer the shapes of the stepping's wires that leave
it. The script fails unless the box of all these equals the flow's box,
so that no metal goes uncovered; run on the base's database against the
stepping's flow LEF it failed, as it should (the flow's box 0.54 0.031
112.968 91.769 against 0.54 0.175 112.968 91.625). For civet_conv:

.. code-block:: text

   abstract: base box 0.54 0.175 112.968 91.625 um
   abstract: 438 shapes of 6 nets leave the base's box
   abstract: 287 of them not within another
   abstract: the flow's box 0.54 0.031 112.968 91.769 is the base's box with the shapes outside it

civet_contour's LEF came out byte for byte as the flow's. Its views and GDS
were written again from its unchanged database, and its record run was
repeated, since the GDS stream's time stamps change its hash: SIGNOFF PASS,
29 checks, the same figures (``runs/signoff.csv`` unchanged).

The top's second stepping on the new abstract
---------------------------------------------

``make eco-civet_aie`` (02:36 to 03:56; the eighth pass's took 2 h 35 min):

.. list-table::
   :header-rows: 1

   * - round
     - start
     - repaired, on the estimate
     - cells added, resized, moved
     - router violations by iteration
     - end, on its own extraction
   * - 1
     - setup -14.7 ps, hold -0.2 ps, 661 data pins over 100 ps, 6 clock
       pins over 55 ps, 5 ports over (rec_tready 115.0 ps)
     - setup +10.1 ps, hold +2.1 ps, data 90.0 ps, clock 55.0 ps, ports
       98.0 ps
     - 568, 154, 50
     - 5,050, 541, 326, 38, 22, 22, 0
     - setup +2.2 ps, hold -1.0 ps (2 endpoints), data 109.6 ps (9 pins
       over), clock 54.7 ps, ports 95.9 ps
   * - 2
     - as round 1's end
     - setup +18.7 ps, hold +2.3 ps, data 99.3 ps
     - 5, 9, 1
     - 401, 55, 42, 7, 5, 5, 0
     - setup +18.3 ps, hold +1.2 ps, data 99.3 ps, clock 54.7 ps, ports
       95.9 ps
   * - 3
     - nothing over any limit
     - no repair and no route; the results written again
     - 0, 0, 0
     -
     - as round 2's end

The repairs were those of the eighth pass (the same cells added, resized
and moved in round 1); both routes now ended at zero violations, in 7
iterations each, where the eighth pass's ran to their 50th on the one
marker. ``make eco-count-civet_aie``: 573 added (3.33% of 17,208; the 3%
limit binds the partitions and is recorded here), 0 removed, 162 resized,
50 moved (0.29%), no clock net with other pins. On the third round's
extraction ``make check-clock-slew-civet_aie`` with the stepping's
settings read 54.7 ps at ``clkbuf_leaf_1_clktap_clk_hw_clk/A`` (at most
55), and ``make check-cells-civet_aie`` 0% SLVT and 3.68% of cell area in
810 hold buffers.

A probe run with ``--only routing,macros`` (its own ``--out``) passed the
macros check (11 of 11, the new LEF against the database) and found
nothing under the pending row of the marker, which was then removed.
