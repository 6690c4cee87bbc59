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

The third start (commit 3dbebae, 14:15) passed both partitions'
floorplans and placement. A partition takes about one to one and a half
hours to GDS, and the top's build, closing stage, sign-off and second
stepping follow; that chain is longer than what was left of the session,
so this record was written while it ran and gives no sign-off figure from
it. The figures of every level in ``runs/signoff.csv`` and the README are
still the tenth pass's, from its build folder, which no longer exists.

What was not run
----------------

No sign-off run ended in this pass, and no own check was run. The
partitions' clock transition against the base's own 50 ps target stays
pending as in the tenth pass: a third attempt (a partition closing stage
that resizes the gated trees' leaf drivers) would change the partitions'
views and so the top from synthesis on, and was not started.
