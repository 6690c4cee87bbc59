CIVET-AIE integration notes
===========================

civet_aie is delivered as one hard block for the inspection ASIC, which
places eight of them. This note lists what the chip needs to provide and
what it gets from the block. Port timing and the register map are in the
interface specification, and the floorplan and power grid in the
implementation notes.

Views and revisions
-------------------

The block has two revisions: the base revision, built by the flow from the
RTL, and the second stepping, made from the base's routed databases by the
ECO rounds in ``eco/`` (hold uncertainty 10 ps, transitions of 100 ps on
data and 55 ps on clocks). Function, floorplan, pins and clock-tree
topology are the same in both.

The partitions' second stepping comes first. The top's second stepping
then takes the partitions' second-stepping LEF masters into a copy of the
top's base database (``eco/top_eco_masters.tcl``) and runs three rounds on
it (``mk/top_eco.mk``), timed with the partitions' second-stepping views
and streamed with their GDS. Its rounds put a buffer beside each
partition output pin whose net is slow with no load near the pin, since
the partitions' output drivers are sized for their own 5 fF load. In the
thirteenth pass its third round met setup (+14.7 ps), hold (+2.1 ps at
FF) and the transition limits (98.9 ps on data, 49.2 ps on clocks) on its
own extraction.

The partitions' second-stepping LEFs are not the flow's abstracts as
written: each obstruction layer holds the base revision's box and, on
its own layer, every shape of the stepping's wires outside that box
(``eco/abstract_obs.tcl``). civet_conv's stepping routed six tile nets up
to 0.144 um past the base's box along its upper and lower edges between
local x = 46.5 and 84.2 um; elsewhere its edge band is as free as the
base's. civet_contour's stepping LEF equals the flow's.

.. list-table::
   :header-rows: 1

   * - view
     - base revision
     - second stepping
   * - partitions' routed databases and GDS
     - ``build/LEVEL/sram_vias/results/asap7/LEVEL/base/6_final.*``:
       the flow's routed partition with its SRAM supply vias redrawn
       (``make sram-vias-LEVEL``, ``flow/sram_vias.tcl``)
     - ``build/LEVEL/eco_sram_vias/results/asap7/LEVEL/base/6_final.*``,
       the last round's result with the same vias redrawn
       (``make eco-LEVEL``)
   * - the top's routed database and GDS
     - ``build/civet_aie/closing/results/asap7/civet_aie/base/6_final.*``:
       the flow's routed top after its closing stage
       (``make closing-civet_aie``, ``eco/top_closing.tcl``)
     - ``build/civet_aie/eco_final/results/asap7/civet_aie/base/6_final.*``,
       the third round's result (``make eco-civet_aie``), which holds the
       partitions' second-stepping LEF masters
   * - partitions' LEF and Liberty (SS, TT, FF), as the top reads them
     - ``build/views`` (``make views``)
     - ``build/handoff/LEVEL_eco`` (``make handoff-eco-LEVEL``)
   * - hand-off set (GDS, LEF, Liberty per corner, netlist, SPEF, SDC by
       mode)
     - ``build/handoff/LEVEL`` (``make handoff``)
     - ``build/handoff/LEVEL_eco`` (``make handoff-eco`` for the
       partitions, ``make handoff-eco-civet_aie`` for the top)

The top's GDS holds each partition's own GDS, in which the kit's SRAMs are
empty cells (the kit has no SRAM layout). The partitions' M4-M5 vias on
the SRAMs' supply strips have an M4 plate of 0.072 um centred in the
0.096 um strip, so that they meet M4.W.3 with or without the SRAM's metal
drawn. The partitions' LEF and
Liberty are written for the top only, one corner a session and without a
driving cell on the clock port, and are not needed at chip level. The
SRAMs are the kit's fakeram views, whose Liberty is a typical-only model,
so every SRAM timing figure is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - the chip provides
   * - clk
     - 1.06 GHz core clock, balanced to the block's pin
   * - strm_clk
     - 1.0 GHz acquisition clock, asynchronous to clk
   * - rst_n
     - active-low core reset, held low across at least three rising edges of
       a running clk
   * - strm_rst_n
     - active-low stream reset, held low across at least three rising edges
       of a running strm_clk. The front end must hold
       strm_in_valid low at the first four strm_clk edges after releasing it
   * - scan_en
     - 0 in functional operation, 1 while shifting at 100 MHz

Inside the block clk reaches the top's registers at 465 ps on average at
SS (399 to 535 ps) and 280 ps at FF, on the closing database's sign-off
parasitics (``make clock-report-civet_aie``, tenth pass), and each
partition's clock pin is tapped so
that its registers line up with them. The partitions' own insertion delay
from their clock pin to their registers, at sign-off:

.. list-table::
   :header-rows: 1

   * - partition
     - registers at SS (min / mean / max)
     - registers at FF (min / mean / max)
     - run
   * - civet_conv
     - 221.1 / 259.0 / 308.8 ps
     - 129.6 / 153.4 / 185.4 ps
     - sixth pass, ``make clock-report-civet_conv``
   * - civet_contour
     - 170.8 / 199.0 / 227.6 ps
     - 103.9 / 123.5 / 143.8 ps
     - sixth pass, ``make clock-report-civet_contour``

Port budgets are set in the interface specification (Top ports). Each
input and output delay counts from the mean arrival of the clock at the
registers of its domain, not from the clock pin, so the chip's clock
reaches the block's pin balanced with the registers that talk to it.
reg_req, rst_n, strm_rst_n and scan_en are bounded from the ideal edge
instead, and reg_ack and reg_rdata go to the host's own synchronizer.

Each reset is synchronized inside the block and resets only its own domain.
The register port's request is synchronized into clk, and reg_ack and
reg_rdata must pass the host's own synchronizer.

Bring-up
--------

After a core reset the hold bit is set, so the tile inputs stay not ready.
Software writes the four kernels (81 words each), the weights, scale shifts,
threshold, pairing window and EPE limit, and then clears hold. From then on
the block takes sites at the period that the specification gives (Site
sequence) at full input rate. With
rec_tready high, rec_tvalid offers each record within 22,000 cycles of the
cycle in which its site's first beat is transferred. A later change of
kernels is made as: set hold, wait for STATUS idle, write, clear hold.
Weights, shifts and the contour's settings may also be written during
traffic and take effect from the next run, so a write made during a load
acts on that site.

Record stream
-------------

A record waits in a two-entry FIFO while rec_tready is low. Holding
rec_tready low longer stops the next site from starting and then, once the
current load has finished, the tile inputs. No record is lost or reordered.

Power
-----

The block's supply pins are its M9 straps. The chip's bumps should feed
each rail on a 40 um pitch over the block, as
``signoff/civet_aie.sources.toml`` lists them, with the VSS grid centred on
the contour partition's middle, where most of its current is drawn
(``scripts/landing_points.tcl``). The 3% static IR limit per rail is
shared as 2% for the top's grid and 1% inside each partition. The
partitions are fed at landing points, the crossings of the top's M6 rows
with the partitions' M5 straps, on a grid fixed in each partition's own
frame (``make landing-points``). Measured shares, from sign-off's ir:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - run
   * - civet_conv
     - 0.57%
     - 0.38%
     - record run (sixth pass)
   * - civet_contour
     - 0.49%
     - 0.33%
     - record run (sixth pass)
   * - civet_aie, the top's grid
     - 1.87%
     - 1.60%
     - record run of the closing database (seventh pass)
   * - sum over the levels, worst point
     - 2.36%
     - 1.93%
     - ``make ir-sum`` (seventh pass), both at the contour partition

The sum adds each partition's own drop at a point to the top's drop at the
partition's landing points around it.

Register map
------------

The register map (units 0 to 5 on reg_addr[15:12]) is in the interface
specification, section Register port.

Test
----

The block has 24 scan chains, scan_in[23:0] to scan_out[23:0], and no chain
mixes clocks: chains 0 to 21 are in clk and chains 22 and 23 in strm_clk.
The scan flops have only an inverting output, so data inverts at each flop
of a chain. scan_en may change only while both clocks are stopped, because
it reaches every scan flop within one clk period but is not timed for hold
against either clock. Chains 0 to 3 and 8 to 11 have their ports on the
north edge and chains 4 to 7 and 12 to 15 on the south edge, beside the
channel ends of the convolution partitions that they serve.
