Fifteenth pass
==============

What this pass started from
---------------------------

The fourteenth pass left both revisions SIGNOFF PASS at every level, built
by one ``make -j3 signoff`` from a clean clone. The tile inputs then
failed four cases of legal traffic: at full input rate the load of 200
beat pairs took 300 cycles, tready fell every third cycle while an input
dropped the rest of a frame, STATUS idle stayed 0 under hold while a
source paused in a frame that the block dropped, and hold did not stop the
load that followed a drop. The top's RTL changed, so its layout was run
again, and every level and both revisions were signed off again on a new
build.

Cause and fix
-------------

Every beat passed the input register and then the head register, and
tready was kept high only when the head would be empty in the next cycle.
At full rate the head was refilled in every cycle, so the registered ready
fell every third cycle. The input register now feeds a two-entry skid
buffer, and tready is registered as "not both entries full", which lets
one beat in per cycle.

A drop began only when the next load opened the input. The sequencer
opened a load when each input merely had a beat, including beats still
to be dropped, so the drop ran inside an open load, idle read 0 until the
source sent the rest, and a later hold did not stop it. An input now
enters its drop mode as soon as a frame closes at its 200th beat without
tlast or loses the tag check, and drops with tready high whether or not a
load is open. A load opens only when both inputs present a beat of a new
frame (a frame's first beat at the head, or a beat at the port with
nothing of the last frame held).

Two further RTL changes came from the top's placement, where the new
logic held the worst setup path. The first build read -125.6 ps before
repair and +2.9 ps after it (ideal clocks), on a path from the reference
head's tuser through the tag compare and the pop into the head register's
84-bit load mux. With the entries picked by a read pointer the path went
through the pointer's fan-out to the head mux instead (+3.4 ps). The tag
check now compares the inputs' frame tag registers, which equal a first
beat's tuser, and the placed top's worst clk path moved to the record
FIFO at +68.1 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - what it gained
   * - b7b441a
     - tile inputs: input register and two-entry skid buffer, drops
       without a load; sequencer: loads only on beats of a new frame,
       tag check as the first beats reach the heads; six bench steps
     - the bench steps that fail on the old RTL pass; site latency
       21,165 cycles (was 21,265), a site every 20,979 cycles
   * - feb5466, 5ee8b0d
     - specification, interface and integration notes (issues 25 and
       26); workload prints the site period
     - one measured site period in one place
   * - 9bd91ad
     - the top's fence slack from 2 to 3 um
     - hw holds 60% of its rows after resizing, and legalization put one
       sequencer cell 2.05 um into cw
   * - 942252b
     - skid buffer entries picked by a read pointer
     - the pop no longer drives the head's 84-bit load mux
   * - 7871dd9
     - tag check on the frame tag registers
     - placed top's worst clk path from +3.4 ps to +68.1 ps (ideal
       clocks)

Bench and CI
------------

The twelve bench runs pass on the final RTL (seed 1, and seeds 2 and 3 of
six runs). The new steps failed on the previous RTL with these messages:

.. code-block:: text

   input 1 took the 200 beats of site 0 in 300 cycles at full rate, not 200
   input 1 had tready low in 12 cycles while it dropped a frame with the older tag
   STATUS 00000000 under hold 2000 cycles after it was set, with the source paused in a captured frame that lost the tag check
   record offered while hold was set and no site was due: tag 045f ... frame 1 ...

Stall cycles per drop, counted from the first dropped beat:

.. list-table::
   :header-rows: 1

   * - drop
     - previous RTL
     - repaired RTL
   * - older tag (mismatch)
     - 12
     - 1
   * - after a 200th beat without tlast
     - 12
     - 1
   * - rest of a frame after the other input closed
     - 50
     - 0

The bench's workload run prints ``FIGURE site_cycles 21165`` and ``site
period 20979 to 20979 cycles``.

Layout
------

The build ran in a fresh clone with ``build`` a link to an empty folder
under /var/cache, on a new machine. The partitions were started at 21:24
from b52fb95 (their inputs are the same at every later commit of the
pass) with ``make -j3 signoff-civet_conv signoff-civet_contour views``
and then ``make -j2 eco``, ``make -j2 signoff-eco-civet_conv
signoff-eco-civet_contour`` and the own checks of both partitions and
their steppings. The clone was brought forward with each commit before
the top's flow read it. Every partition figure equals the fourteenth
pass's:

.. code-block:: text

   SIGNOFF PASS civet_conv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_conv_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS civet_contour_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   civet_conv     setup +115.6 ps, hold +10.3 ps, cell area 4,336.4 um2; ECO +57.3 ps, +8.5 ps
   civet_contour  setup +141.8 ps, hold +15.2 ps, cell area 3,429.0 um2; ECO +142.2 ps, +10.0 ps
   NOTE  civet_conv: 462 added, 0 removed, 85 resized, 36 moved
   NOTE  civet_contour: 737 added, 0 removed, 41 resized, 14 moved

The top's flow (``make grt-civet_aie``, then ``make closing-civet_aie``)
was run three times on the RTL of b7b441a, 942252b and 7871dd9; the
first two were stopped at placement for the reasons above. On 7871dd9:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement (ideal clocks)
     - worst slack +6.4 ps (scan_en max delay), clk +68.1 ps; hw holds
       62.3% of its rows, one cell 1.35 um outside its fence
   * - global route
     - no overflow, setup +0.1 ps after repair, 30 hold buffers
   * - detailed route
     - 9,478 violations after the first iteration, all in x 0 to 20 um,
       y 90 to 110 um (the west end of hw, where the tile ports enter);
       16 left after the sixteenth (7 shorts, 6 end-of-line keep-outs
       and 2 end-of-line markers on M2, one spacing marker on M3), where
       the router stopped
   * - closing stage, before its route (flow's extraction)
     - setup -28.5 ps at its start (19 endpoints), +3.9 ps estimated
       after repair; hold at FF -0.5 ps at its start, -17.5 ps (7
       endpoints) estimated after the setup repair; clock transition
       59.2 ps, 5 pins over 50 ps; 7 cells added, 34 resized, 2 moved
   * - closing stage, its route
     - 1,067 violations after the first iteration, 9 after the
       twentieth, 2 after the fortieth; the forty-first had run 12
       minutes when the pass landed, so the stage's end figures were
       not read

Cell density along hw after the clock tree (the rows of hw, 9.72 um
high, cells by their centre):

.. code-block:: text

   x   0- 10    85.5 um2   88.0%
   x  10- 20    80.6 um2   82.9%
   x  20- 30    51.2 um2   52.7%
   x  30- 40    67.4 um2   69.3%

The markers sit where the tile ports' wires come down into hw. In x 10
to 15 um the rows hold 53 scan flops, 64 NAND2 and 44 OAI21 (the entries'
write muxes) and 35 BUFx3 of the tile inputs, about 82% of the area. The
fourteenth pass's top, with one input register and one head register per
input, routed to no violation in the flow and closed to SIGNOFF PASS.

The routed picture (``runs/civet_aie_fifteenth_pass_routed.png``) was
drawn by ``flow/routed_picture.py`` from the flow's GDS of the top
(``build/civet_aie/results/asap7/civet_aie/base/6_final.gds``), and the
placed one by ``make runs/civet_aie_placed.png``.

A scratch copy of the top's placement with one site of instance padding
on the tile inputs' cells (``set_placement_padding`` before global
placement, 6 threads) gave a density identical to the build's to the
tenth of a square micron. The flow's global placement takes padding
only through its own ``-pad_left`` and ``-pad_right`` arguments, set for
every cell from CELL_PAD_IN_SITES_GLOBAL_PLACEMENT, so the per-instance
setting never reached it.

What was not done
-----------------

No sign-off run was made on the new top, and the top's second stepping,
its sign-off, the top's own checks and the flat timing were not run. No
record run was made, so ``runs/signoff.csv`` keeps the rows of the
previous RTL. The partitions' release runs were not repeated.
