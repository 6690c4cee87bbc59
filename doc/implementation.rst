CIVET-AIE implementation
========================

CIVET-AIE is hardened on ASAP7 as three levels. civet_conv is hardened once
and placed four times, civet_contour once, and the top, civet_aie, takes
both as hard macros with their LEF and Liberty abstracts. Every level is
built by ORFS from make, with the settings in ``flow/<level>/config.mk`` and
``flow/common.mk`` and the hooks and scripts in ``flow/lib/``. This note
explains the floorplan, the power grid, the clocks and the port budgets, and
derives the sizes that the scripts use.

Levels and sizes
----------------

Utilization is the standard-cell area (taps, buffers, clock tree and scan
included, fill and decap excluded) over the core area less the SRAM
footprints, on the routed database. The first two passes sized each
partition from its first synthesis for about 42% at placement, on the
generic rule that the tree, repair and hold buffers add 7 to 16 points.
Measured on the frozen RTL they add about 5: civet_conv stands at 46.7%
after global placement (the CI run) and ends at 52.0%. The third pass
therefore sizes each outline from the freeze's routed cell area, and the
floorplan check holds a placed partition 3 to 9 points under its
target.

.. list-table:: First synthesis (SS, LVT with RVT)
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - flops
     - cell area (um2)
     - SRAM footprint (um2)
   * - civet_conv
     - 23,000
     - 30,994
     - 3,351
     - 3,908
     - 1,796
   * - civet_contour
     - 19,000
     - 15,325
     - 2,224
     - 1,954
     - 2,809
   * - civet_aie (own logic)
     - 10,000
     - 7,687
     - 2,835
     - see below
     - none

The convolution partition came out 35% above its plan, mostly in the four
lanes (5,063 cells each) and the magnitude unit (7,531 cells). After the
lanes and the magnitude unit were pipelined again it synthesized to 27,161
cells (3,589 um2). The contour partition came out 19% below its plan, and
the top's own logic 23% below.

The outlines are set from the routed cell areas at the RTL freeze (second
pass): 4,302 um2 for civet_conv and 3,476 um2 for civet_contour. At 52%
civet_conv needs 8,274 um2 of free core, 10,070 um2 with its SRAMs
(1,796 um2). Its core is 111.888 by 90.72 um (2,072 sites by 336 rows), and
the die adds a 0.54 um margin on every side, so that the outer rails keep
their vias: 112.968 by 91.8 um, 10,370 um2 against the goal of at most
10,500 um2. On the freeze's cell area this is 51.5%.

civet_contour stands for the full height of the core in the middle, so its
height is two convolution partitions and hw: 2 x 91.8 + 11.88 = 195.48 um.
At 54% it needs 6,438 um2 of free core and 9,247 um2 with its four stores
(2,809 um2), so its core is 47.52 um wide, which widens the strip between
the stores from 10.57 to 14.08 um. The die is 48.6 by 195.48 um, 9,500 um2
against the goal of at most 9,700 um2, and 54.1% on the freeze's cell
area.

Each partition's height is an odd multiple of 1.08 um (four rows, and an
odd number of half M4 pitches), and its width an odd multiple of 0.216 um
(four sites, and an odd number of half M5 pitches). The partition's M4 pins
stand on its own M4 tracks, 12 nm above a multiple of 48 nm. Mirrored about
x (MX, R180), a pin lands at the height less its offset, which is again 12
nm above a multiple of 48 nm only when the height is an odd multiple of
24 nm. The same holds for the M5 straps and the width under MY and R180.
Whole multiples of the pitches would put the mirrored copies' pins
between the top's tracks.

.. list-table:: Die and core sizes
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - die area against its goal
   * - civet_conv
     - 112.968 x 91.800
     - 111.888 x 90.720
     - 10,370 of 10,500 um2
   * - civet_contour
     - 48.600 x 195.480
     - 47.520 x 194.400
     - 9,500 of 9,700 um2
   * - civet_aie
     - 300.024 x 199.800
     - 298.296 x 195.480
     - 59,945 of 60,500 um2

The top's core is tiled exactly by the partitions and the channels:
2 x 112.968 + 2 x 11.88 + 48.6 = 298.296 um across and
2 x 91.8 + 11.88 = 195.48 um high, which gives a die of 1.50:1. The
channels are 11.88 um wide, the largest width within 12 um that keeps every
partition on the grid below. The core's lower left corner is at
(0.864, 2.16) um, and every partition's corner is on a grid of 0.432 um in x
and 2.16 um in y from the die's origin. That grid is where the top's site
(54 nm), row (270 nm), M4 (48 nm) and M5 (48 nm) grids meet the partition
copies' own, so each copy's pins and straps lie on the top's tracks in all
four orientations.

Floorplan of the top
--------------------

.. list-table:: Partition placement (core coordinates from the die origin)
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - corner
   * - u_conv0
     - R0
     - 0.864, 105.840
     - northwest
   * - u_conv1
     - MX
     - 0.864, 2.160
     - southwest
   * - u_conv2
     - MY
     - 186.192, 105.840
     - northeast
   * - u_conv3
     - R180
     - 186.192, 2.160
     - southeast
   * - u_contour
     - R0
     - 125.712, 2.160
     - middle, full height

Every civet_conv pin is on its east edge, so the orientations turn each
copy's pin edge toward cw (u_conv0, u_conv1) or ce (u_conv2, u_conv3). The
frame's south end of each copy lies at the die's centre line, because MX
and R180 flip it there. The returns are therefore placed at the south end
of the east edge (1 to 20 um up), and the contour partition's return pins
sit level with them, 6.9 to 25.9 um above and below the centre line on its
west and east edges. A return crosses its channel straight on M4 through
its register in cw or ce.

The scripts find every object by query: the partitions by master and
instance name, the SRAMs by master and the name of their wrapper instance,
and ports by bus name. ``flow/civet_aie/floorplan.tcl`` derives the channel
width from the partitions' LEF sizes and the core, so a partition that
changes size moves the rest with it.

.. list-table:: Top pins
   :header-rows: 1

   * - interface
     - edge
     - layer
     - place
   * - reference tile, ref_tready
     - W
     - M6
     - 1 to 40 um above the centre line
   * - captured tile, cap_tready
     - W
     - M6
     - 1 to 40 um below the centre line
   * - records, rec_tready
     - W
     - M6
     - 41 to 66 um above the centre line, rec_tready lowest, nearest hw
   * - register port
     - E
     - M6
     - within 20 um of the centre line (he)
   * - stream in
     - N
     - M3, M5, M7
     - over the width of cw (255:0) and of ce (511:256, valid)
   * - stream out
     - S
     - M3, M5, M7
     - as stream in
   * - clk, strm_clk
     - S
     - M7
     - beside the south end of cw (clk) and of ce (strm_clk), where their
       trunks start
   * - scan chains 0 to 3 and 8 to 11
     - N
     - M7
     - beside the north end of cw (u_conv0) and of ce (u_conv2)
   * - scan chains 4 to 7 and 12 to 15
     - S
     - M7
     - beside the south end of cw (u_conv1) and of ce (u_conv3)
   * - resets, scan_en, scan chains 16 to 23
     - S
     - M7
     - within 8 um of the die's centre, under the contour partition

The partitions route M1 to M5 only, so the top's M6 and M7 pins may stand
over them. Each stream half lies over its own channel, right above or below
its stage at the channel's end, on the three vertical layers that the
channel offers: on each layer two pitches apart, with the layers mixed
along the channel, and the M5 pins clear of the channel's M5 straps
(``flow/civet_aie/pins.tcl``). In the first pass each half was spread over
40 um of M7, and global routing overflowed where 128 nets a side crossed
the partition's edge on M6, the only horizontal layer that the top owns
over a partition.

civet_conv floorplan
--------------------

The kernel store (fakeram7_256x32) stands at the middle of the west edge,
turned MY so that its pins face the array. The reference banks stand back
to back on the north edge and the captured banks on the south edge, even
bank R0 with its pins to the west, odd bank MY with its pins to the east.
The pair is centred over the array east of the kernel's pin strip, so that
both banks' read data meets at the aligners below and above the middle.

.. list-table:: civet_conv macros (um, die frame)
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left
     - pins face
   * - u_kernel
     - fakeram7_256x32
     - MY
     - 0.540, 28.080
     - east
   * - u_tiles.u_ref_even
     - fakeram7_128x64
     - R0
     - 53.892, 76.140
     - west
   * - u_tiles.u_ref_odd
     - fakeram7_128x64
     - MY
     - 70.632, 76.140
     - east
   * - u_tiles.u_cap_even
     - fakeram7_128x64
     - R0
     - 53.892, 0.540
     - west
   * - u_tiles.u_cap_odd
     - fakeram7_128x64
     - MY
     - 70.632, 0.540
     - east

Every SRAM has at least 8 um of free core in front of its pin edge, and the
flow checks this after macro placement and again after detailed placement.
The pins on the east edge run from south to north as returns (1 to 20 um),
site control and the configuration link (21 to 33 um), the tile broadcast
(34 to 53 um, captured bits first) and clock, reset and scan (54 to 57 um),
three M4 tracks or more apart.

civet_contour floorplan
-----------------------

The row-major store of an image stands on the west edge turned MY, and its
column-major store on the east edge in R0, so the two face each other across
a shared strip of 10.57 um. The reference pair is at the north end, the
captured pair at the south end. The pins are on the west edge (returns 0 and
1, site control and records, which come from hw) and the east edge (returns
2 and 3, the configuration link from he, clock, reset and scan), all
between the pairs.

Power
-----

Each partition has M1 and M2 rails and M5 straps, 0.216 um wide, VDD and
VSS alternating every 2.7 um. The straps are the partition's supply pins.
They are centred on the core, so the set of VDD straps, and that of VSS
straps, maps onto itself under MY and R180, and no strap moves under MX.
The SRAMs' M4 supply pins connect to every M5 strap that crosses them.

pdngen sizes the M4 plate of each such via to the SRAM's supply strip,
0.096 um or four M4 widths, and M4.W.3 forbids an even multiple of the
width. Inside the partition the plate merges with the strip, but the kit's
SRAMs have no layout, so at the top every plate stands alone and breaks
the rule. A stage after routing (``flow/sram_vias.tcl``, run by make on
the base and on the second stepping) therefore redraws these vias as one
row of cuts, 0.216 by 0.024 um, under an M4 plate of 0.072 um centred in
the strip, so that no metal is drawn outside the strip. It changes no
cell, pin or signal wire, so the views and the stepping's rounds are
taken from the flow's own databases, and the stage's databases are the
ones that sign-off reads and the hand-off takes.

Sign-off's IR solver joins a hardened block to the top at the middle of
each of its supply pins, so each partition's whole current enters the top
along the row through its middle. The top's grid is drawn for that:

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - straps
     - purpose
   * - M9
     - 1.6 um every 5.4 um a net, over the contour partition's M5 straps
     - the top's supply pins and the bumps' landing
   * - M8
     - 2.0 um every 6.48 um a net, 1 um apart, with a VDD strap just above
       and a VSS strap just below every partition's middle row (48.06,
       99.9 and 151.74 um, eight pitches apart)
     - the mesh
   * - M7
     - 0.544 um over every partition M5 strap
     - landing stacks
   * - M6
     - 0.288 um rows over each partition, symmetric about its middle: VDD
       on the middle row, VSS 0.448 um either side, then every 6.48 um
     - landing rows
   * - M5
     - 0.216 um every 5.4 um a net in the channels
     - the top's own cells, through stacks of at most seven cut rows to M8

A landing point is the crossing of an M6 row with an M5 strap of its net.
The rows are placed from each partition's own middle, so the landing
points are one set in the partition frame for all four civet_conv copies,
and ``make landing-points`` stops if they differ. The points feed each
partition's own IR run (``signoff/civet_conv.sources.toml`` and
``signoff/civet_contour.sources.toml``), and the bumps, on a 40 um
checkerboard for each rail with a feed point every 2 um along each strap
of its net under a 16 um pad, feed the top's run.

.. list-table:: civet_conv landing points (partition frame, um, third pass)
   :header-rows: 1

   * - net
     - M5 straps (x)
     - M6 rows (y)
     - points
   * - VDD
     - 5.184 + 5.4k, k = 0 to 19
     - 15 rows from 0.608 to 91.192, one at the middle (45.9)
     - 300
   * - VSS
     - 2.484 + 5.4k, k = 0 to 20
     - 16 rows from 3.78 to 88.02, two at 0.448 um either side of the
       middle
     - 336

Over the partitions the landings take about 16% of the M6 tracks and 26%
of the M7 tracks. The top routes its east to west signals over the
partitions on M6, and keeps its stream within the channels.

The 3% IR limit is shared as 1% for each partition and 2% for the top,
because their drops add. A scratch model of the third pass's floorplan,
with OpenROAD's solver and sign-off's resistances, estimated 1.30% (VDD)
and 1.40% (VSS) at the top for the specified power, against 12.8% and 8.0%
for the second pass's grid on the same floorplan. These are estimates; the
top's sign-off run decides.

Clocks and constraints
----------------------

Constraints are in ps and fF, one file per level and mode. The functional
file (``constraints/<level>.sdc``) is also the flow's file. The shift file
(``constraints/<level>_shift.sdc``) runs both clocks at 10 ns and holds
scan_en at 1.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - uncertainty (setup, hold)
     - max transition
   * - clk
     - 943 ps
     - 10,000 ps
     - 28 ps, 5 ps
     - 140 ps data, 70 ps clock
   * - strm_clk
     - 1,000 ps
     - 10,000 ps
     - 28 ps, 5 ps
     - 140 ps data, 70 ps clock

Every file derates cells and nets by 5% early and late. The partitions'
files derate the SRAMs by 10%, because they have only a typical view. No path joins clk and
strm_clk, so there are no clock groups.

The flow leaves scan_en free in the functional file. The gated array
registers then stay clocked in the flow's timing, and the shift paths get
hold repair. scan_en is static in functional operation and switches only
between shift and capture, so it is bounded like an asynchronous input: one
clk period from the top's pin (700 ps of it inside a partition) with no
hold check. reg_req and the resets are bounded the same way, and reg_ack
and reg_rdata by a maximum delay of one clk period to the pin.

These bounds ignore clock latency, so at the top their input and output
delays are taken at the ideal clock edge. Taken at the registers' mean
arrival, as the port budgets are, they would add the tree's latency to the
bound (about 600 ps at the top). The partitions' files take scan_en the
same way. Their first build took it at the mean arrival, which cost
civet_conv 34 ps of its 700 ps.

The specification's 70 ps clock transition is not judged by sign-off, whose
clock check holds clock pins to 60 ps at the typical corner. The project's
own checks judge it at SS and FF (``make check-clock-slew-LEVEL`` and
``make clock-report-LEVEL``).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and every link
passes a register of the top in cw, ce, hw or he, so a path across a
boundary has only a flop, a channel and a flop. The budgets come from
measured ASAP7 SS figures (LVT):

.. list-table::
   :header-rows: 1

   * - part of the path
     - delay
   * - top flop clock to QN, 5 fF
     - 66 to 77 ps
   * - buffer and wire across a 12 um channel plus 10 um along it
     - about 40 ps
   * - top flop setup (SDFH)
     - 30 ps

An input budget is the top flop's clock-to-output plus the wire across the
channel, about 106 ps, taken as 110 ps. An output budget is the wire plus
the top flop's setup, 70 ps, taken as 80 ps to cover the wire from the
channel edge to the flop. For example ``tin_ref[5]`` at civet_conv has
943 - 28 - 110 = 805 ps for its pin and the first register, which it needs
only a fraction of, so the top is free to place its broadcast stage
anywhere in the channel.

The top's own port budgets count from the mean clock arrival at its port
registers in the same way, so the top's insertion (about 380 ps for clk)
does not enter them.

Scan ports are wired to the top's pins without a register. The top gives
them half a period (470 ps) in functional mode and 4 ns in shift, and a
partition adds 100 ps for the wire across the die: 570 ps and 4,100 ps.

.. list-table:: Exceptions
   :header-rows: 1

   * - level
     - exception
     - reason
   * - all
     - set_max_delay from scan_en, no hold
     - static in functional operation
   * - civet_aie
     - set_max_delay from reg_req, rst_n and strm_rst_n, no hold
     - asynchronous, each enters a two-flop synchronizer
   * - civet_aie
     - set_max_delay to reg_ack and reg_rdata
     - read through the host's own synchronizer
   * - shift files
     - set_case_analysis 1 on scan_en
     - shift mode

Scan
----

The flow swaps every DFFHQN for the SDFH of the same drive after the
floorplan is built (``flow/lib/scan.tcl``), so that placement sees the scan
flops' area and delay. After global placement the flops of each clock are
sorted into bands of equal count from south to north, one band per chain,
and each chain runs out from the pin edge along the upper half of its band
and back along the lower half. A chain never ends on the first stage of a
synchronizer. SDFH has only QN, so every chain inverts at each flop. The
partitions have four chains in clk; the top has chains 20 and 21 in clk and
22 and 23 in strm_clk.

Clock trees
-----------

Each level's tree is built for a transition of 45 ps with the clock wires
estimated on M5, whose resistance is a third of the platform's clock
estimate. The tree builder would put the SRAMs on a tree of their own and
clock them well ahead of the registers, so their clock pins are taken off
the clock net before the tree is built. Each SRAM is then fed from the net
above the nearest leaf buffer of the ungated register tree
(``flow/lib/clock.tcl``); the feed is traced back through buffers to the
root, so that an SRAM never hangs behind a clock gate. The SRAMs' pin edges
face their pin strips, where no register stands, so the feed runs 5 to
107 um. One buffer at the SRAM pin fed over the whole distance gave its
input 123 ps (civet_conv) and 86 ps (civet_contour) of transition at SS in
the first pass; one buffer beside the leaf buffer instead left 78 to 211 ps
at the SRAM pin (25 fF). The branch now has a driver beside the leaf
buffer, another for every further 40 um of Manhattan distance, and a
buffer at the SRAM pin. The drivers are BUFx6f in civet_contour and
BUFx12f in civet_conv, where a BUFx6f over a 40 um span left 76.8 ps at the
pin buffer's input at SS in the third pass.

Those buffers clock the SRAM later than the leaf buffer clocks the
registers around it: up to 108 ps in civet_conv (the kernel store, three
drivers), which turned into hold repair at every SRAM input. After the
chains are built, each chain's input therefore moves up the tree one buffer
level at a time, as long as that brings the SRAM's slow arrival closer to
the registers' median arrival. In the tree stage of the second build the
SRAMs ended 14.7 ps before to 5.1 ps after the median (civet_conv, median
230.3 ps) and 4.2 to 12.9 ps after it (civet_contour, median 163.6 ps).

Each partition's clock port drives its tree through a BUFx12f beside the
pin. The tree's first buffer stands at the centre of the sinks, and in
civet_conv the wire from the port on the east edge ran 66 um to it behind
the port's own driver, which gave 113 ps of transition at SS in the second
pass. The SRAM pin buffer is a BUFx12f, because a BUFx4 driving the 25 fF
pin read 85 ps at SS. The tree builder takes a net that a buffer already
drives for a finished tree, so it is named the port buffer's net and every
clock gate's output.

The tree builder balances the clock gates' branches against the ungated
registers only coarsely. In civet_conv's third pass the ungated registers
(configuration, broadcast and return stages, the sequencer) were clocked
at 185 to 190 ps at SS and the gated MAC arrays at 257 to 286 ps, so the
346 port registers spread 53.8 ps about their mean against the port skew
limit of 47.2 ps. After the tree, each leaf net of civet_conv's ungated
tree gets BUFx4f delay buffers ahead of its leaf buffer until its
registers' mean arrival is within half a buffer of the gated registers'
mean (``flow/late/civet_conv_post_cts.tcl``, with the procedures of
``flow/lib/clock_delay.tcl`` that the top's balance uses too). In the
fourth pass's tree stage 57 leaves took two to five buffers each and came
to 241.6 to 258.7 ps against a mean of 250.0 ps.

The top's clock is built as a structure before the tree builder runs
(``flow/late/civet_aie_clock.tcl``). Each clock enters at the south end of
its home channel (clk in cw, strm_clk in ce) through a BUFx16f, and a trunk
of BUFx12f repeaters, one every 40 um, runs up the channel to a root at the
die's middle, level with hw and he. From the root a BUFx16f pair crosses
the contour partition at the middle to a second root in the other channel.
That is the only place where a clock crosses a partition, beside the tile
broadcast on M6, and its nets keep a rule of double width and spacing on
M5 to M7. Each root feeds one tap per channel region: the north and south
halves of cw and ce, and hw and he for clk. A tap stands at the centre of
its region's sinks, fed by repeaters every 40 um, and the sinks of the
region (registers, clock gates and the partitions' clock pins beside it)
move onto it. The tree builder then works below the taps and below each
clock gate only, and it balances each partition's clock pin within its
region against the registers at the insertion delay that the view gives.

The regions differ by their distance from the root, so after the tree the
earlier regions get BUFx4f delay buffers ahead of their tap until their
registers' mean arrival at SS is within half a buffer of the latest
region's (``flow/late/civet_aie_balance.tcl``). On the second pass's
placed top this brought the six clk regions to 372 to 386 ps and the four
strm_clk regions to 485 to 493 ps, where the tree builder alone spread the
registers from 161 to 502 ps. ``make clock-report-civet_aie`` reports the
insertion of each region and, at each partition's clock pin, the arrival
with the view's own insertion added against the registers of its region, at
SS and FF.

Tracks and pins
---------------

The SRAM views put their M4 pins on a 48 nm grid that starts 12 nm above
the macro's edge. Placed on the row grid, the tile banks' pins lay between
the M4 tracks, and the router found no path to some of them. Each SRAM is
therefore moved down, or up at the core's lower edge, by up to one track
until its pins are on the tracks.

The top uses the platform's tracks. The first two passes placed the
partitions on rows 12 nm off the M4 grid and moved the top's M4 tracks to
match. The outlines and the placement grid above make that unnecessary.

Flow
----

.. list-table:: make targets
   :header-rows: 1

   * - target
     - what it builds
   * - synth-LEVEL, floorplan-LEVEL, place-LEVEL
     - one stage of one level under ``build/LEVEL``, rerun when the content of its inputs
       or settings changes
   * - synth, floorplan, place
     - that stage for every level
   * - views
     - each partition's LEF and its slow, typical and fast Liberty, one
       corner a session, in ``build/views``
   * - cts-LEVEL, grt-LEVEL, route-LEVEL, final-LEVEL
     - the later stages, with the settings of ``flow/late/LEVEL.mk``, which
       rerun only these stages when they change
   * - signoff-LEVEL, signoff
     - the level built to GDS and its full ``signoff run``; ``signoff``
       takes every level, partitions first, then the project's own checks
   * - own-checks
     - utilization, channels, cells, clock transition, scan shift, four-state
       reset, clock reports, flat timing and the IR sum over the levels
   * - ci-place-civet_conv, ci-place-civet_contour
     - that partition through global placement with the flow's checks, in
       its own folder under ``build/ci``; CI judges both placed partitions
       by ``signoff run --early`` and the floorplan check
   * - pictures
     - the placed and routed layout pictures in ``runs/``

The flow's own checks stop the make target. After the floorplan, the SDC is
read again with every object lookup held to match something, and
check_setup must be clean. After macro placement every macro must be fixed,
inside the core, apart from the others and with its pin strip free. After
the power grid both supplies must pass check_power_grid. After global
placement the scan chains are stitched and check_setup must still be clean.
After detailed placement, setup is repaired, and check_placement, the macro
check and check_power_grid on every placed instance must pass.

The top places its own cells inside fences, one for each channel and one
for each stream end, 40 um long (``flow/civet_aie/pre_global_place.tcl``).
At 20 um the stream ends were 70 to 75% full, and the three to four hold
buffers that every stream input needs were legalized below them, so that
each input ran down the channel and back up to its stage. Global
placement spreads filler cells over the whole core, and with 88% of the
core under partitions almost all of them start over a partition, which made
the unfenced placement diverge. With every movable cell fenced, each fence
gets its own fillers. The fences are removed after global placement, so
that repair and legalization are free, and a check then fails the run if
any channel cell lies more than 2 um outside its fence. Repair at the top
uses a fanout limit of 16 and aims 20% under the slew limit, so the scan
enable becomes a tree rather than a chain.

Synthesis maps at SS (CORNER = WC) with the speed script and no adder map,
keeps the hierarchy so that replicated registers survive, and uses LVT with
RVT. The flow repairs at the slow and fast corners. DFFHQx4 is left out of
synthesis because scan swaps only flops with QN.
