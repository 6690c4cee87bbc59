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
it. (The message of commit 1a312a3 and the script's first comment said
18 um of edge and 102 um to the marker; the wires run along 38 um, and
the marker is 18 um from the nearest. The comments were corrected, which
left the written LEF byte for byte the same.) The script fails unless the
box of all these equals the flow's box,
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

The stepping's sign-off
-----------------------

``signoff run signoff/civet_aie_eco.toml --record`` (04:14 to 04:53,
``-j 10``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed, 715 s
   PASS  lvs          7 of 7 items passed, 1029 s
   OPEN  drc          3 of 4 items passed, 2218 s
         fail rule/M4.W.3: 1250 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  levels       2 of 2 items passed
   figures: ... setup_slack_ns=0.018329 hold_slack_ns=0.001162 ...
   SIGNOFF OPEN civet_aie_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Its rows in ``runs/signoff.csv``: setup +18.3 ps at SS (eighth pass
+15.4 ps), hold +1.2 ps at FF with 10 ps of uncertainty (+1.1 ps), cell
area 2,234.2 um2. drc is open on the M4.W.3 'tool:' row alone, with the
same 1,250 markers; ``make check-sram-landings-eco`` passed (1,250 of
1,250 on the SRAMs' M4 metal).

Flat timing of the second stepping
----------------------------------

``make flat-timing-eco`` (commit 05e7a18) reads the three levels' stepping
sign-off runs, each still on the databases that it judged, and the top's
stepping constraints:

.. code-block:: text

   FLAT  setup func SS: WNS 18.51 ps, TNS 0.00 ps, 0 of 62926 endpoints failing; sign-off of civet_aie_eco 18.33 ps, flat minus sign-off +0.18 ps
   FLAT  setup shift SS: WNS 558.54 ps, TNS 0.00 ps, 0 of 42695 endpoints failing; sign-off of civet_aie_eco 558.54 ps, flat minus sign-off -0.00 ps
   FLAT  hold func FF: WNS 1.16 ps, TNS 0.00 ps, 0 of 42659 endpoints failing; sign-off of civet_aie_eco 1.16 ps, flat minus sign-off -0.00 ps
   FLAT  hold shift FF: WNS 1.16 ps, TNS 0.00 ps, 0 of 42659 endpoints failing; sign-off of civet_aie_eco 1.16 ps, flat minus sign-off -0.00 ps

With ``FLAT_LEAVE_OUT=u_conv0`` the annotation check failed, as it should
(32,508 loaded drivers without parasitics), and an unknown
``FLAT_REVISION`` stops the session with a failure. Before this run, on
the eighth pass's stepping, the func session at SS read +15.56 ps against
sign-off's +15.38 ps.

What was not run
----------------

No level's base revision was built or signed off again; the base's
figures are the eighth pass's. No ``make signoff`` from a clean checkout
was run. The M4.W.3 'tool:' rows stay, with signoff 1.6d as before.
