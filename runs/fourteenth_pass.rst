Fourteenth pass
===============

What this pass started from
---------------------------

The thirteenth pass left both revisions SIGNOFF PASS at every level, but
from separate commands in one clone: ``make signoff`` had stopped at the
top's base record item, whose row still held the previous build's wire
length (``runs/thirteenth_pass.rst``). The rows in ``runs/signoff.csv``
were current at d9bcefd. ``signoff/pending`` held one row,
early/civet_contour:exceptions:paths, for CI's early run of civet_contour
on its synthesized netlist.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - what it gained
   * - b6f1a73
     - CI places civet_contour through global placement as it does
       civet_conv (one ``ci-place-LEVEL`` rule for each partition, in
       ``build/ci/LEVEL``), and runs ``signoff run --early`` and the
       floorplan check on both placed partitions
     - on the placed contour both scan_en exceptions match paths; the
       early run passed exceptions and asked for the pending row's
       removal, and ``signoff/pending`` now holds no row

The early run on the contour placed by ``make ci-early-civet_contour``
(3 minutes at 4 threads, scratch clone of b6f1a73's files):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 3 s
   FAIL  exceptions   3 of 4 items passed, 31 s
           fail pending/paths: nothing fails under the pending row early/civet_contour:exceptions:paths: remove the row
   PASS  constrained  19 of 19 items passed, 31 s
   PASS  sdc          22 of 22 items passed, 32 s

With the row removed the same run read SIGNOFF PARTIAL with exceptions
passing, and ``make check-floorplan-civet_contour CHECK_STAGE=place`` on
the placed contour printed CHECK PASS. ``.ci/run`` on a fresh clone of
b6f1a73 with an empty HOME passed in 9 min 6 s.

One make signoff from a clean checkout
--------------------------------------

``make -j3 signoff`` was started at 05:12 in a fresh clone with an empty
build folder (``build`` a link to an empty folder under /var/cache). The
clone was made at d9bcefd and fast-forwarded to b6f1a73 twelve minutes
in, while the partitions were being placed: b6f1a73 changes the CI
targets, a document and ``signoff/pending``, which no flow stage reads,
and every sign-off run of the build started after it and read its files.
The command ended with exit status 0 at 09:33 (4 h 21 min), and its log
holds no FAIL, CHECK FAIL, SIGNOFF FAIL or SIGNOFF OPEN line.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - civet_contour, civet_conv routed (flow)
     - 05:33, 05:52
     -
   * - partitions' closing stage and sign-off
     - 06:07, 06:23
     - SIGNOFF PASS civet_contour and civet_conv, 28 passed each, the
       record item included; the contour's closing stage met DRT-1231
       (u_join/held_cap[144] SI without access point) and its second
       session routed again with every wire removed, as the stage is
       written to do
   * - civet_aie flow, closing stage
     - 06:48, 07:06
     - closing end: setup +7.9 ps, hold +2.2 ps at FF, data 139.8 ps,
       clock 49.3 ps
   * - civet_aie sign-off
     - 07:49
     - SIGNOFF PASS civet_aie, 29 passed (record and levels included)
   * - partitions' and top's second stepping
     - 08:43
     - the top's rounds ended at +3.2, +9.4 and +14.7 ps setup, hold +2.1
       ps, nothing over its limit
   * - own checks, partitions' stepping sign-off and checks
     - 08:58
     - SIGNOFF PASS civet_contour_eco and civet_conv_eco, 29 passed each
   * - top stepping sign-off, its own checks, flat timing of the stepping
     - 09:33
     - SIGNOFF PASS civet_aie_eco, 30 passed (record and levels included)

Sign-off figures of these runs (``report.json`` of each):

.. code-block:: text

   civet_conv     setup +115.6 ps, shift +5647.7 ps, hold +10.3 ps, cell area 4,336.4 um2, IR 0.588%
   civet_contour  setup +141.8 ps, shift +5668.8 ps, hold +15.2 ps, cell area 3,429.0 um2, IR 0.465%
   civet_aie      setup +9.5 ps, shift +563.9 ps, hold +2.2 ps, cell area 2,178.9 um2, wire 270,100 um, IR 1.867%
   civet_aie_eco  setup +14.7 ps, shift +564.1 ps, hold +1.9 ps, cell area 2,234.9 um2, wire 271,302 um, IR 1.867%

Every figure of the own checks equals the thirteenth pass's: utilization
52.4% and 54.1%, hold buffers 5.62%, 6.04% and 3.74% (ECO 5.67%, 5.97%,
3.65%), SLVT 0% everywhere, clock transition at SS 49.9, 49.9 and 49.3 ps
(ECO 49.9, 53.3 and 49.2 ps), channels 11.88 um, IR summed over the
levels 2.332% (VDD) and 1.922% (VSS), the partitions' stepping 462 and
737 cells added (1.39%, 2.75%), scan shift through 4, 4 and 24 chains,
and the four-state reset simulation at every level. Flat timing:

.. code-block:: text

   FLAT  setup func SS: WNS 8.88 ps, ... sign-off of civet_aie 9.50 ps, flat minus sign-off -0.62 ps
   FLAT  hold func FF: WNS 2.22 ps, ... sign-off of civet_aie 2.22 ps, flat minus sign-off +0.00 ps
   FLAT  setup func SS: WNS 14.91 ps, ... sign-off of civet_aie_eco 14.66 ps, flat minus sign-off +0.25 ps
   FLAT  hold func FF: WNS 2.25 ps, ... sign-off of civet_aie_eco 1.92 ps, flat minus sign-off +0.34 ps

``make eco-count-civet_aie``, which ``make signoff`` does not run, was run
after it on the same build: 643 cells added (3.73% of 17,229; its FAIL
line is against the partitions' 3%, which the top's figure is not held
to) and 63 moved (0.37%).

Every sign-off run read its lock check as not applicable, since the clone
has no copy of the locked limits beside it; ``signoff lock`` in the
working repository read LOCK PASS (0 of 3 locked files missing or
changed).

What was not done
-----------------

No record run was made: the record items passed against the rows in
``runs/signoff.csv`` (the partitions' base rows of the twelfth pass, the
other rows of the thirteenth), which is unchanged. The pictures in
``runs/`` are the thirteenth pass's; the build's figures are the same,
and they were not drawn again.

Release runs
------------

With no open item, ``signoff run signoff/LEVEL.toml -j 4 --release --out
build/signoff_release/LEVEL`` was run on the same build after
``make signoff`` (09:36 to 10:16, b66d334, whose changes since b6f1a73 are
documents only):

.. code-block:: text

   SIGNOFF PASS civet_conv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The second stepping's release runs followed (10:17 to about 11:00, same
build and commit):

.. code-block:: text

   SIGNOFF PASS civet_conv_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_aie_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The configurations list no fault for release runs, so these runs judged
what the runs of ``make signoff`` judged, with the open list empty.
