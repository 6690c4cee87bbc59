Runs
====

Every run below was made with ``NUM_CORES=8`` on the flow in this
repository at the time. Timing is at SS (0.63 V, 100 C) with ideal clocks,
5% OCV, 10% on the SRAMs and 28 ps of setup uncertainty, as the placement
reports give it. Hold is at FF with 5 ps, before any hold repair. Area is
the standard-cell area, SRAMs and partitions left out. No run has been
routed yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cells at synthesis
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - placement overflow
     - DRC
     - area (um2)
   * - first synthesis
     - civet_conv
     - 30,994
     - synthesis
     -
     -
     -
     -
     -
     - 3,908
   * - first synthesis
     - civet_contour
     - 15,325
     - synthesis
     -
     -
     -
     -
     -
     - 1,954
   * - stock placement
     - civet_conv
     - 30,994
     - detailed placement
     - -72.9
     - -2,386
     - -11.8
     - 0.10
     - not routed
     - 4,348
   * - placement with setup repair
     - civet_conv
     - 31,126
     - detailed placement
     - -29.7
     - -43.5
     - -11.9
     - 0.10
     - not routed
     - 4,345
   * - placement with setup repair
     - civet_contour
     - 15,325
     - detailed placement
     - -30.0
     - -56.4
     - -11.1
     - 0.10
     - not routed
     - 2,350
   * - placement, pipelined lanes and magnitude
     - civet_conv
     - 27,161
     - detailed placement
     - +141.4
     - 0
     - -11.4
     - 0.10
     - not routed
     - 3,943
   * - placement, final contour RTL
     - civet_contour
     - 20,480
     - detailed placement
     - +145.5
     - 0
     - -11.1
     - 0.10
     - not routed
     - 3,140
   * - ci-place
     - civet_conv
     - 27,161
     - global placement
     - not timed
     -
     -
     - 0.10
     - not routed
     - 4,135
   * - top floorplan and placement
     - civet_aie
     - 7,687
     - floorplan (global placement diverged)
     - not timed
     -
     -
     - 0.88, diverged
     - not routed
     - 1,443
   * - placement in channel fences
     - civet_aie
     - 7,687
     - detailed placement
     - +78.2
     - 0
     - +5.1
     - 0.10
     - not routed
     - 2,123

Records:

- ``first_synthesis.rst``: cell counts against the plan, and the die sizes
  that follow from them.
- ``civet_conv_placement.rst``: setup repair at placement.
- ``civet_contour_placement.rst``: the contour partition's utilization and
  its long paths.
- ``civet_aie_placement.rst``: the top on the placed partitions' abstracts,
  why its global placement diverged, and its placement in channel fences.
- ``flow_checks.rst``: each flow check seen to fail on a damaged input.
