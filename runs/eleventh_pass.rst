Eleventh pass
=============

What this pass started from
---------------------------

The tenth pass's machine was shut down before its records landed, and its
build folder went with it: this pass began with no ``build/``. Its first
step committed the tenth pass's records as release 1.2 (the local CI run,
``.ci/run`` on a clean clone with an empty HOME, passed on that commit).

The corrected flow notes (``signoff help closing``) were read again. Their
two new points on partition views are met by the flow as it stands, read
in the files and not by a new run:

- each corner's timing view is written in a session of its own: the
  Makefile's view rules run the flow's abstract step with one corner
  (``CORNERS=slow``, then ``fast``, then ``typical``), and
  ``flow/view_timing.tcl`` reads that one corner's Liberty and parasitics;
- the views are written from constraints without ``set_driving_cell``:
  the partitions' SDC leaves the driver out when the flow reads it
  (``CIVET_FLOW``), and sign-off reads it with the driver.

No 'tool:' row was open at the start of the pass, so none was tried again.

``make signoff`` from a clean checkout
--------------------------------------

Since every figure had to be built again, the whole chain was started as
the specification's closing step asks: ``make -j3 signoff`` in a fresh
clone of ``main``, with ``build/`` a link to an empty cache folder. To let
the partitions' sign-off and both steppings run beside the top's build,
``make signoff`` was first split into lines whose targets make may run
side by side (``mk/signoff.mk``), and sign-off runs now take 4 checks at
a time. The clean checkout then stopped three times, each at a fault that
a build folder kept across passes had hidden:

.. list-table::
   :header-rows: 1

   * - stop
     - cause
     - fix
   * - ``No rule to make target
       .../civet_conv/sram_vias/results/asap7/civet_conv/base/6_final.gds``
       at once
     - the closing stage's GDS list named the partitions' GDS by absolute
       path, and their rules by path in the checkout; with the files
       present make had never needed the rule
     - the list names them as their rules do, and the stream gets their
       absolute paths (``mk/closing.mk``)
   * - ``make -n`` of the own checks: ``No rule to make target
       .../sram_vias/.../6_final.v``
     - the SRAM via stage copies the netlist, parasitics and constraints
       beside its database without naming them
     - they are named as the database's by-products (``mk/sram_vias.mk``)
   * - both partitions, after the floorplan's first step: ``No rule to
       make target .../2_1_floorplan.sdc``
     - the flow's own makefile, under the parent's job server, started a
       rule before the step that writes its input had ended
     - the flow's makefile runs with ``-j1`` (``Makefile``); the levels
       still build side by side

The third start (commit 3dbebae, 14:15) ran through the first two lines
of ``make signoff``. Its sign-off runs, in its log (not record runs, so
``runs/signoff.csv`` keeps the tenth pass's rows):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - cell area
   * - civet_conv
     - SIGNOFF PASS, 28 passed
     - +111.3 ps
     - +16.1 ps
     - 4,347.0 um2
   * - civet_contour
     - SIGNOFF PASS, 28 passed
     - +141.4 ps
     - +16.1 ps
     - 3,432.3 um2
   * - civet_aie (about 15:54 to 16:35)
     - SIGNOFF PASS, 29 passed, drc 3 of 3 (2,310 s)
     - +4.0 ps
     - +3.3 ps
     - 2,183.9 um2

Both partitions gave every recorded figure of ``runs/signoff.csv``
again. The top did not: its closing stage started from setup -4.2 ps and
14 clock pins over 50 ps (56.3 ps), added 3 cells and resized 25 as in the
tenth pass, and ended at setup +8.2 ps, hold +3.3 ps and 46.7 ps of clock
transition on its own extraction; sign-off then read setup +4.0 ps, where
the tenth pass's record run read +12.2 ps. The top's build is not
repeated exactly from a clean checkout, as the sixth pass also found.

When this was written (16:50) the run was in its second line: the
partitions' second stepping rounds and then the top's. Their sign-off,
the own checks and flat timing had not run.

What was not run
----------------

No own check and no flat timing was run on the clean checkout's results,
and the second stepping's sign-off runs had not started. The
partitions' clock transition against the base's own 50 ps target stays
pending as in the tenth pass: a third attempt (a partition closing stage
that resizes the gated trees' leaf drivers) would change the partitions'
views and so the top from synthesis on, and was not started.
