Eighth pass
===========

This pass started from the seventh pass's build folder on the same machine.
It mended the top's M6.W.3 markers in the closing stage, ran the top's
record sign-off again, and ran the top's second stepping again with the
partitions' second-stepping masters in its database. Every run below was
started by make or by ``signoff run``, at ``NUM_CORES=8`` for the flow and
``-j 6`` to ``-j 10`` for sign-off, with other runs beside it. The
scripts that they ran are those of commit d4c2f56, with the one exception
that the closing stage's record states.

M6.W.3 at the clock crossing: a short piece of a wide rule
----------------------------------------------------------

The seventh pass's record run found two M6.W.3 markers at (124.592, 99.760)
and (124.700, 99.760) um, which it read as a router patch. The wire of
``clkcross_clk_launch_clk``, read from the closing database, shows what
they are: the crossing's non-default rule ``civet_clock_crossing`` draws M6
and M7 at twice their width (64 nm), and where the crossing drops from M7
to M5 beside its land buffer, the router joins the two via stacks with an
M6 piece 44 nm long between (124.624, 99.792) and (124.668, 99.792) um,
108 nm long with its ends and 64 nm wide. The deck's M6.W.3 marks the
vertical edges of an M6 shape under 641 nm long whose width is an even
multiple of 32 nm; a long crossing wire at 64 nm is not marked, this piece
is. 64 nm is also missing from M6's width table in the technology LEF
(``LEF58_WIDTHTABLE 0.032 0.16 0.288 ...``), which the router's check does
not hold a non-default rule to.

The rule is set in the tree's script (``flow/late/civet_aie_clock.tcl``),
and changing it there rebuilds the top from its clock tree. The closing
stage mends the result instead (``eco/top_closing.tcl``, commit d4c2f56):
after routing, every piece of a net with a non-default rule that is under
641 nm long and whose width is an even multiple of its layer's is drawn
at the layer's own width. The via enclosures that it joins are 32 nm wide
too, and the neighbours keep the rule's spacing. The router's patches are
kept by reading their offsets from the wire's encoding, since the decoder
gives them to no script; a round trip through the rewrite left the wires
of all 34 nets with a non-default rule unchanged. On the closing database
one piece was found, the one above. A probe database with that piece
redrawn passed sign-off's routing check (6 of 6 items).

The closing stage
-----------------

``make closing-civet_aie`` (20:43 to 21:29), as in the seventh pass, with
the same edits, the same 75 grid-line nets rerouted, and the router's
violations by iteration 450, 91, 75, 11, 9, 9, 0:

.. code-block:: text

   eco: repaired setup WNS slow 11.0 ps, 0 endpoints failing
   eco: repaired hold WNS fast 4.8 ps, 0 endpoints failing
   eco: 3 cells added, 3 resized, 0 moved
   closing: drawn at the layer's own width: clkcross_clk_launch_clk M6 124.624 99.792 to 124.668 99.792 (108 nm long, 64 nm wide)
   eco: end setup WNS slow 10.9 ps, 0 endpoints failing
   eco: end hold WNS fast 4.8 ps, 0 endpoints failing
   eco: end data transition 139.4 ps at u_cw/tin_ref[14]$_DFF_P_/D, 0 pins over 140 ps
   eco: end clock transition 59.0 ps at clkbuf_leaf_13_clktap_clk_hw_clk/A, 0 pins over 70 ps

The session ended with ``Error: top_closing.tcl, 390 invalid command name
"model_file"`` after its last report, and make stopped. While it ran,
``eco/top_closing.tcl`` had been edited (a call for the second stepping's
own procedures, inert in this stage, six lines near its start), and
OpenROAD, having evaluated the script as it was at the start, read the
grown file's last 190 bytes as more script. Every result had been written
before that (database, DEF, netlist, SPEF at 21:29), by the script as
committed in d4c2f56 less that inert call. The GDS was then made by
``make closing-civet_aie``. Scripts that a running session reads are not
to be edited.

The top's sign-off
------------------

The first ``signoff run signoff/civet_aie.toml --record`` (about 80
minutes at ``-j 6``) failed drc and record. drc found M4.W.3's 1,270
markers again and no M6.W.3 marker, and both failed items were the pending
rows under which nothing failed any more (``civet_aie:drc:rule/M6.W.3`` and
the record row). Those rows were removed (commit f544b02) and the run
was started again. The second run (22:51 to 00:09, ``-j 6``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed, 4086 s
         fail rule/M4.W.3: 1270 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN civet_aie (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Its 16 figures equal the seventh pass's rows, so ``runs/signoff.csv`` did
not change (setup +10.9 ps at SS, hold +4.8 ps at FF). M4.W.3 stays a
'tool:' row: signoff 1.6d, tried again on this database, still draws none
of the SRAMs inside the partitions at the top. ``make
check-sram-landings`` stands in for it and passed: 24 SRAM instances
placed, all 1,270 markers on their M4 metal.

Own checks on the closing database
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - setup at SS +10.94 ps in func, +560.60 ps in shift; hold at FF
       +4.80 ps in both modes; 0 endpoints failing; flat minus sign-off
       0.00 ps in every session
   * - ``make ir-sum``
     - VDD 2.362% (top 11.792 mV plus the contour's own 3.086 mV), VSS
       1.932% (10.101 plus 2.068 mV), at most 3%; every landing point on
       a via of the top
   * - ``make clock-report-civet_aie``
     - worst clock transition 59.0 ps at SS, 53.7 ps at FF (at most
       70 ps); the base's own 50 ps target is missed at SS and stays in
       ``signoff/pending``
   * - ``make check-cells-civet_aie``
     - SLVT 0% of 14,155 cells; hold buffers 3.74% of cell area (801)
   * - ``make check-channels``, ``make check-floorplan-civet_aie``
     - widest channel 11.88 um; 24 chains, 0 of 2,841 registers off a
       chain
   * - ``make scan-shift-civet_aie``, ``make four-state-civet_aie``
     - 24 chains, 20,195 of 20,195 flops on chains, all shift; outputs
       known 40 cycles after reset

The top's second stepping
-------------------------

The seventh pass's stepping failed sign-off on a civet_conv LEF other than
the database's, an lvs short from hw_tin_cap[6] into u_conv1, setup
(-4.6 ps) and six ports or pins over 100 ps. This pass's changes (commit
d4c2f56):

- **Masters.** The rounds started from the closing database, which holds
  the base revision's partition LEFs, and so routed against the base's
  obstructions. civet_conv's second-stepping LEF reaches 0.144 um nearer
  its lower and upper edges (its obstructions from y = 0.031 um, the
  base's from 0.175 um), and the short was there. A first step
  (``eco/top_eco_masters.tcl``) now reads each partition's
  second-stepping LEF as a library of its own, gives every instance that
  master and removes the base's library. Sign-off's macros check passed on
  a probe database so written, and the rounds' router met the new
  obstructions (its fifth-iteration report lists markers against
  u_conv1's upper edge).
- **Ports.** The rounds' procedures read cells' pins only, and sign-off
  had found five ports over 100 ps: the input rec_tready (132.0 ps) and
  the outputs rec_tvalid, rec_tdata[57], [55] and [54] (112.9 to
  103.2 ps). These pins stand on the west edge beside u_conv0, 35 to
  60 um above the hw channel, whose rows are the nearest. OpenSTA's ``slew_max`` of
  a port is its falling slew alone (rec_tready read 99.2 ps against
  132.0 ps rising in ``report_check_types``); of a cell's pin it is the
  worse of the two (checked on all 43,920 pins with a slew in the seventh pass's stepping database).
  The rounds now report ports with both slews and resize an output
  port's driver like any other data driver; a probe on the seventh pass's
  database took the four outputs to 87.5 to 90.5 ps so.
- **Setup margin.** Each round's routed extraction had read setup 8 to
  24 ps worse than its repair's estimate; rounds 1 and 2 now repair to
  10 ps and round 3 to 15 ps (the third round's script
  ``eco/top_eco_final.tcl`` goes).

``make eco-civet_aie`` (21:30 to 00:05):

.. list-table::
   :header-rows: 1

   * - round (margins)
     - start
     - repaired, on the estimate
     - cells added, resized, moved
     - router violations by iteration
     - end, on its own extraction
   * - 1 (slew 10%, hold 2 ps, setup 10 ps)
     - setup -14.7 ps, hold -0.2 ps, 661 data pins over 100 ps, 6 clock
       pins over 55 ps, 5 ports over (rec_tready 115.0 ps)
     - setup +10.1 ps, hold +2.1 ps, data 90.0 ps, clock 55.0 ps, ports
       98.0 ps
     - 568, 154, 50
     - 5,078, 584, 386, 70, 25, 24, 24, 2, then 1 to the 50th
     - setup -0.0 ps (1 endpoint), hold -0.8 ps, data 109.6 ps (13 pins
       over), clock 54.7 ps, ports 95.9 ps (none over)
   * - 2 (hold 2 ps, setup 10 ps)
     - as round 1's end (hold -0.6 ps read again)
     - setup +14.8 ps, hold +2.2 ps, data 98.8 ps
     - 9, 10, 2
     - 381, 61, 46, 10, 6, 5, 5, then 1 to about the 50th
     - setup +15.4 ps, hold +1.1 ps, data 97.8 ps, clock 54.7 ps, ports
       95.9 ps
   * - 3 (setup 15 ps)
     - nothing over any limit
     - no repair and no route; the results written again
     - 0, 0, 0
     -
     - as round 2's end

On its own extraction the stepping met every limit that the rounds
measure. ``make eco-count-civet_aie`` (new, the partitions' script on the
closing and stepping databases): 577 cells added (3.35% of 17,208), 0
removed, 162 resized, 50 moved (0.29%), no clock net with other pins. The
3% and 1% limits bind the partitions; the top's figures are recorded.

**The router's last marker.** Both routes ended with one Metal Spacing
marker on M3 between ``net5851`` and u_conv1 at (102.789, 93.938) um, in
the first round after iteration 19 and in the second after iteration 8.
The net runs from ``wire5852``, a repeater that the first round's
transition repair placed in the hw channel at (102.816, 95.040) um, to the
D pin of ``u_cw/tin_cap[5]$_DFF_P_`` in the cw channel, and its M3 wire
ends at y = 93.946 um, 17 nm from civet_conv's obstruction, which now
reaches y = 93.929 um. That LEF (the flow's
``write_abstract_lef -bloat_occupied_layers``) covers every occupied
layer to the bounding box of all of civet_conv's metal, and civet_conv's
own stepping routed M2 to M4 wires of its tile SRAM nets within 0.045 um
of its lower edge (local x = 47 to 84 um; u_conv1 is mirrored, so that is
its upper edge at the top). No partition metal lies near x = 102.8 um;
the marker is against the abstract's blanket. Sign-off's routing check
finds it (``rules/Metal_Spacing/M3``, a probe run with ``--only
routing,macros`` on this database), and it stands in ``signoff/pending``.
Its cause is in civet_conv's stepping, whose wires should stay out of the
band that the top's pins use; mending that rebuilds civet_conv's stepping,
its views and the top's stepping, which did not fit in this pass.

The stepping's sign-off
-----------------------

A probe run with ``--only routing,macros`` on the stepping's database
(``--out`` of its own) found the marker above as
``rules/Metal_Spacing/M3`` and passed the macros check's LEF items. The
stepping's rows of ``signoff/pending`` under which nothing was to fail any
more (setup, transitions, the civet_conv LEF, the lvs short and M6.W.3)
were removed, the marker got a row of its own, and ``signoff run
signoff/civet_aie_eco.toml --record`` (00:41 to 01:12, ``-j 10``) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  macros       11 of 11 items passed
   OPEN  routing      5 of 6 items passed, 466 s
         fail rules/Metal_Spacing/M3: 1 ...: inst:u_conv1 and net5851 at 102.789 93.938 um [open: ...]
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed, 1189 s
   OPEN  drc          3 of 4 items passed, 2377 s
         fail rule/M4.W.3: 1250 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   SIGNOFF OPEN civet_aie_eco (not signed off): 28 passed; open: routing, drc; not applicable: antenna, rebuilt, faults, record

Its rows in ``runs/signoff.csv``: setup +15.4 ps at SS (the seventh
pass's run: -4.6 ps), hold +1.1 ps at FF with the stepping's 10 ps of
uncertainty (+1.8 ps), cell area 2,234.5 um2. lvs found no short: the
hw_tin_cap[6] short of the seventh pass is gone with the second-stepping
masters. ``make check-sram-landings-eco`` passed (1,250 of 1,250 markers
on the SRAMs' M4 metal). On the round's own extraction ``make
check-clock-slew-civet_aie`` with the stepping's settings read 54.7 ps at
``clkbuf_leaf_1_clktap_clk_hw_clk/A`` (at most 55 ps, now on the
partitions' second-stepping slow views), and ``make
check-cells-civet_aie`` read SLVT 0% of 14,732 cells and hold buffers
3.68% of cell area (810).
