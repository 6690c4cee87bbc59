CIVET-AIE specification
=======================

CIVET-AIE is the aerial-image printability evaluator of a die-to-database
photomask inspection ASIC. The comparator flags a candidate defect, and for
each such site the block receives a 40x40 reference tile rendered from the
database and the matching captured tile. It images both tiles through four
complex 9x9 scanner kernels, sums the four intensities into two 32x32 aerial
images, thresholds them at the resist level, places every edge to 1/64 pixel
and pairs reference edges with captured edges. It then emits one 64-bit defect
record that says whether the defect would print. The ASIC carries eight such
evaluators.

The block is hardened as three levels on ASAP7 and runs at 1.06 GHz
(0.943 ns) at SS, 0.63 V, 100 C. This document fixes the function, the number
formats and the protocols. The ports and registers are described for
verification in the interface specification, and the floorplan, power and
clocking in the implementation notes.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - SRAMs inside
     - planned cells
   * - civet_conv
     - u_conv0 to u_conv3
     - four fakeram7_128x64 (tile banks), one fakeram7_256x32 (kernel)
     - 27,200 each
   * - civet_contour
     - u_contour
     - four fakeram_256x64 (aerial images)
     - 20,500
   * - civet_aie
     - the top
     - none of its own
     - 7,700

The planned cells are the counts of the synthesis at P = 4. The first
estimates were 23,000, 19,000 and 10,000 cells, for about 121,000 as placed.
The convolution partition's four MAC lanes and its magnitude unit came out
larger than estimated. P = 3 would come nearer 23,000, but its worst
back-to-back latency (about 29,310 cycles) would leave under 20 cycles of
the 29,333 allowed, and a group would no longer fill one word of the
row-major store. P therefore stays at 4, and as placed the block holds
about 137,000 cells.

The four convolution partitions are one hardened block, placed four times
with no parameter override. Each copy learns its kernel, weight and scale
only through the register port. The sizing parameter P (pixels per group and
image) is 4 and lives in the package civet_pkg.

Data flow
---------

A site passes through four phases:

1. The top loads 200 beat pairs from the two tile inputs and broadcasts
   them to all four convolution partitions, which write them into their tile
   banks.
2. Every convolution partition computes the complex response of its kernel
   at each of the 32x32 output pixels of both images, P pixels of one row at
   a time, and returns the weighted intensity of each pixel.
3. The contour partition sums the four returns, stores both aerial images
   twice (row-major and column-major), finds the edges along every row and
   column and pairs them.
4. The contour grades the site and hands the record to the top, which sends
   it out on the record stream.

The next site's load overlaps phase 3 and 4 of the current site.

Tile format and tile banks
--------------------------

A frame is 200 beats of 64 bits. Beat n (0 to 199) holds row n / 5 of the
tile, pixels 8 (n mod 5) to 8 (n mod 5) + 7, and pixel 8 (n mod 5) + b sits
in tdata[8b+7:8b]. Pixels are unsigned 8-bit values. tuser carries the site
tag, which is constant over a frame. Reference and captured frames are
accepted as pairs, one beat of each in the same cycle.

Each convolution partition writes beat n of an image into bank n mod 2 at
address n / 2 (0 to 99). A row of 40 pixels is five words, so two words that
are adjacent in the tile always sit in different banks, and one read of both
banks returns any window of up to nine pixels that starts anywhere in a row.

Kernels
-------

A kernel is 81 complex taps. Tap t = 9i + j (i, j from 0 to 8) is word t of
the kernel store. Its real part is word[15:0] and its imaginary part is
word[31:16], both signed 16-bit. Words 81 to 255 can be written and read but
are not used.

Tap (i, j) multiplies tile pixel (x + j, y + i) for output pixel (x, y),
where x is the column and y the row, both from 0 to 31. The kernel is applied
as written, without flipping:

.. code-block:: text

   re(x, y) = sum over i, j of tile(x + j, y + i) * real(9i + j)
   im(x, y) = sum over i, j of tile(x + j, y + i) * imag(9i + j)

Both sums are exact in 32 bits, because 81 x 255 x 2^15 is below 2^31.

Every partition computes the output in groups of P adjacent pixels of one
row, x = Pg to Pg + P - 1, for both images at once. Groups run in raster
order: row y from 0 to 31, group g from 0 to 7 within the row. A group takes
81 cycles, one tap a cycle in the order t = 0 to 80, so a site takes
32 x 8 x 81 = 20,736 cycles of arithmetic.

Magnitude and weight
--------------------

Each partition has a 16-bit weight w and a 5-bit scale shift s. For each
output pixel the partition forms

.. code-block:: text

   a = clamp16(re >>> s)           arithmetic shift, rounding toward minus infinity
   b = clamp16(im >>> s)
   m = a * a + b * b               unsigned, at most 2^31
   k = min((m * w) >> 16, 65535)   unsigned 16-bit intensity

clamp16 limits a value to the signed 16-bit range, -32768 to 32767. All
rounding is truncation. For example re = 1000, im = -2000, s = 2 and
w = 0x4000 give a = 250, b = -500, m = 312,500 and k = 78,125, which is
clamped to 65,535. With s = 4, a = 62, b = -125, m = 19,469 and k = 4,867.

Aerial images
-------------

The contour partition sums the four intensities of each pixel and clamps the
sum to 65,535:

.. code-block:: text

   I(x, y) = min(k0 + k1 + k2 + k3, 65535)

It keeps each image twice, in 256x64 stores of four 16-bit lanes (lane l in
bits 16l+15 to 16l). In the row-major store pixel (x, y) is word 8y + x / 4,
lane x mod 4. In the column-major store it is word 8x + y / 4, lane y mod 4.
The four stores are numbered 0 (reference, rows), 1 (reference, columns),
2 (captured, rows) and 3 (captured, columns).

Edges
-----

The contour partition works along 64 lines per image: the 32 rows and the 32
columns. Along a line the samples are v(0) to v(31), with v(n) = I(n, y) for
row y and v(n) = I(x, n) for column x. A sample is bright when v(n) >= T,
where T is the 16-bit resist threshold.

An edge lies between n and n + 1 (n from 0 to 30) when exactly one of v(n)
and v(n + 1) is bright. With a = v(n) and b = v(n + 1):

.. list-table::
   :header-rows: 1

   * - case
     - polarity
     - offset q
     - range of q
   * - a < T <= b
     - rising (1)
     - floor(64 (T - a) / (b - a))
     - 0 to 64
   * - a >= T > b
     - falling (0)
     - floor(64 (a - T) / (a - b))
     - 0 to 63

The edge's position is 64n + q, in 1/64 pixel, from 0 to 1984. A rising edge gets q = 0
when T - a is small against b - a (a = 0, b = 100 and T = 1, say). Note that q
is 64 when b equals T, so a rising edge then lands exactly on sample n + 1, and q
is 0 when a equals T. For example a = 100, b = 300 and T = 250 give a rising
edge with q = floor(64 x 150 / 200) = 48. With T = 0 every sample is bright
and no line has an edge.

The edges of a line are listed in order of n. Positions never decrease along
the list. Two edges can share a position only when a rising edge with q = 64
is followed by a falling edge with q = 0.

Pairing
-------

The reference list R and the captured list C of one line are merged from
their heads, with the pairing window W (0 to 63):

1. If R and C both have a head, r and c, with equal polarity and
   |pos(c) - pos(r)| <= W, they form a pair with EPE = pos(c) - pos(r). Both
   are taken off.
2. Otherwise, if both have a head, the lower one is unpaired and taken off.
   That is r when pos(r) <= pos(c), else c.
3. When one list is empty, every remaining head of the other is unpaired.

An unpaired reference edge is missing and an unpaired captured edge is extra.
Because W is below 64, an edge can pair only with an edge of the same or the
neighbouring pixel interval.

An unpaired edge near either end of its line is not counted, because its
partner may have moved out of the image by less than W. That is an edge with
pos < W or pos > 1984 - W. For example, with T = 100 and W = 16, a reference
row that starts 90, 200 has a rising edge at position 5. A captured edge
8/64 pixel further left has no crossing in the image, and the reference edge
is neither paired nor counted as missing. With W = 0 every unpaired edge
counts.

Rows are paired as they are scanned. Columns are paired in eight blocks of
rows. Block k holds the edges with n from 4k - 1 to 4k + 2 (block 0 from 0 to
2, block 7 from 27 to 30), so it can be scanned as soon as row 4k + 3 is
stored. Each column carries into block k + 1 only the heads that are left
when one of its lists empties and whose position is at least 64 (4k + 3) - W.
Only the interval n = 4k + 2 lies that close to the boundary, and heads
remain in one list only, so a column never carries more than one head. Every other head left at the end of
a block is unpaired. Because no edge of block k + 1 lies below 64 (4k + 3),
this gives exactly the result of merging the whole column at once. For
example a captured edge at 702 (block 2) and a reference edge at 706
(block 3) of equal polarity pair with EPE -4 when W >= 4.

Grading and the record
----------------------

Over every pair of the site, the grader keeps the pair with the largest
|EPE|. Among pairs of equal |EPE| it keeps the one with the lowest key, where
the key orders by orientation (rows before columns), then line index, then
the reference edge's position. Two pairs can share the key when a reference
line has a rising edge with q = 64 and a falling edge with q = 0 at one
position, and of those the pair found first in the line's merge order is kept.
A site without pairs, or whose worst |EPE| is 0, reports EPE, orientation,
line and position as 0. The missing and extra
edges of all 128 lines are counted, each count saturating at 1023.

A site fails on EPE when its worst |EPE| exceeds the EPE limit L (0 to 63).
The defect prints when it fails on EPE or has any missing or extra edge.

.. list-table:: Defect record
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - site tag (ref_tuser of the site's first beat)
   * - 16
     - prints
   * - 17
     - fails on EPE
   * - 18
     - frame error
   * - 19
     - tag mismatch
   * - 26:20
     - worst EPE, signed, pos(c) - pos(r)
   * - 27
     - orientation of the worst pair (0 row, 1 column)
   * - 32:28
     - line of the worst pair (y of a row, x of a column)
   * - 43:33
     - reference position of the worst pair
   * - 53:44
     - missing edges
   * - 63:54
     - extra edges

A site with a frame error or a tag mismatch is not evaluated. Its record
carries the tag and the two error bits, and every other bit is 0.

Framing
-------

The two tile inputs are AXI4-Stream slaves. Each input closes a frame at the
beat that carries tlast or at its 200th beat, whichever comes first. The top
accepts a beat pair only when both inputs have a beat. A site is clean when
both inputs close together at beat 200 with tlast and the two first beats
carry equal tuser.

Tags increase by one from site to site, modulo 2^16, on both inputs. A frame
that is sent again gets a new tag like any other site. Of two tags a and b, a
is older when (b - a) mod 2^16 lies between 1 and 32,767. When the two tags
are exactly 32,768 apart, the captured tag counts as the older. The cases
of a bad site are:

.. list-table::
   :header-rows: 1

   * - case
     - record
     - what follows
   * - both close at beat k < 200 with tlast
     - frame error
     - nothing dropped
   * - one input closes at beat k < 200 with tlast, the other does not
     - frame error
     - the other input drops the rest of its own frame, up to and including
       its next tlast or its 200th beat. A frame that reaches beat 200
       without tlast then goes on as in the next row
   * - an input reaches beat 200 without tlast
     - frame error
     - that input drops the following beats that still carry the tuser of
       the frame's first beat, up to and including a tlast. The first beat
       with another tuser starts the next frame
   * - ref_tuser and cap_tuser differ on the first beat
     - tag mismatch, with the older tag
     - the input with the older tag drops its beats that carry that tag, up
       to and including a tlast. The first beat with another tuser starts its
       next frame. The other input keeps its beat, and the two first beats
       are compared again

The tag check comes first. A mismatched site loads nothing, and its record
carries the older tag. The next site starts as soon as the dropping input
presents a beat with a new tag.

One bad frame therefore costs one error record and never shifts the two
inputs against each other for good. For example, a core reset can clear a
skid buffer that held the last beat of site 7 on the reference input while
the captured input still has that beat to send. The captured beat (tag 7)
then meets reference beat 0 of site 8. The captured input drops its beat,
one tag-mismatch record with tag 7 is sent, and site 8 is loaded cleanly. A
stray tlast at beat 100 of a reference frame gives a frame error for that
site, and the rest of the reference frame then meets the next captured
frame, is dropped by the tag check and costs one more record. A frame
closed without tlast and sent again under a new tag costs one record.

Each tile input registers its port and holds up to two more beats in a skid
buffer behind that register, so tready comes from a register and an input
takes one beat per cycle at full rate. tready falls in the cycle after a
frame's closing beat has been transferred and stays low until the block can
load the next frame. An input can already hold a whole short frame when its
load opens, for example a frame of one to three beats kept at a tag
mismatch, or a one- or two-beat frame taken while the input dropped. Its
tready then stays low through that load, and the next frame's first beat is
taken only at the load after. An input drops beats whether or not a load is
open, and keeps tready high while it drops. While hold is set and no load is
in progress, tready is therefore low except while the input drops beats.

Site sequence
-------------

The site sequencer in the top starts a load when hold is clear, every
convolution partition is idle and both tile inputs present a beat of a new
frame. A beat that an input still has to drop opens no load. During the
load the top broadcasts each beat pair to the four partitions with
tin_first on beat 0. When the frames have
closed, it waits until the contour partition raises released, which happens
only after the previous record has been handed to the top. It then pulses
site_start with the site's tag and error bits to the contour (site_err bit 0
frame error, bit 1 tag mismatch, as in the record), and run to the
four convolution partitions unless the site has an error. A site with an
error is not convolved and leaves the image stores unchanged. The contour
emits its record at once.

Each convolution partition copies its weight and scale shift at run, and the
contour copies T, W and L at site_start. A write acts from the next run
(site_start for T, W and L), so one made during a load acts on that site.

.. list-table:: Cycle budget of one site at P = 4, inputs always valid
   :header-rows: 1

   * - phase
     - cycles
   * - tag check and load of 200 beat pairs, first beat to site_start
     - 203
   * - convolution, 32 rows x 8 groups x 81 taps
     - 20,736
   * - read, multiply, accumulate, magnitude and return pipelines
     - 40
   * - contour tail after the last group
     - 500
   * - record out
     - 4
   * - total, first beat to record
     - 21,483 of 22,000

The total runs from the cycle in which the site's first beat is transferred
to the first cycle in which rec_tvalid offers its record, with rec_tready
high.

The 200 beats of each input are transferred in 200 consecutive cycles. The
first beat pair is broadcast three cycles after the first transfer, with the
two tags compared as the first beats reach the pairing stage, and site_start
follows one cycle after the last pair is broadcast. The contour's tail is longest when
every line is full of unpaired edges (63 pairing steps for row 31 and 288
for column block 7), and then takes 382 cycles.

The next load starts as soon as the convolution partitions are idle, while
the contour finishes the previous site. With inputs always valid, a site
starts every 20,979 cycles and its record follows at most 21,165 cycles
after its first beat (testbench run workload, with the contour's tail shorter than the
load). A tail longer than the load delays the next site_start, and with it
the period, by the difference, so back to back the latency from first beat
to record stays under 21,800 cycles. The requirement allows 22,000 at
P = 4, scaling as 1/P. At P = 3 the convolution takes 28,512 cycles
against 29,333, and P = 5 cannot meet 17,600 because a 32-pixel row needs
seven groups of five.

A record waits in a two-entry FIFO in the top while rec_tready is low.
Back-pressure then keeps released low, which stops the next site's start and,
after its load, tready.

Configuration
-------------

The register port is a four-phase request/acknowledge handshake with a 16-bit
word address and 32-bit data. reg_addr[15:12] selects the unit: 0 the top,
1 to 4 the convolution partitions u_conv0 to u_conv3, 5 the contour. The top
forwards an access to a partition over a pipelined point-to-point link
(cfg_req, cfg_we, cfg_addr, cfg_wdata, answered by cfg_ack and cfg_rdata)
with reg_addr[11:0] as cfg_addr. Only one access is in flight.

The hold bit (top register CTRL, bit 0) is set by reset. While it is set, no
new load starts. A load in progress finishes and its site runs to its record.
The STATUS idle bit reads 1 when no load is in progress, no site is waiting to
start, every convolution partition is idle and the contour has released. The
kernel store, the tile banks and the image stores are reachable only while
hold is set and idle is 1. Any other access to them, except a write to a
read-only store (a tile bank or an image store), completes with no effect,
reads 0 and sets the sticky refused bit in STATUS. A configuration change is
therefore made as: set hold, wait for idle, write, clear hold.

Resets
------

Each clock domain has its own active-low reset pin (rst_n for clk,
strm_rst_n for strm_clk). A reset pin passes a two-flop synchronizer in its
own domain and then acts as a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. A reset therefore takes effect two edges after the
pin falls and ends two edges after it rises. A reset pin must be held low
across at least three rising edges of its running clock. A pulse that covers
no rising edge, or one given and released while the clock is stopped, is
never seen, and the domain keeps its state. The synchronized reset also gates
the handshake outputs directly (ref_tready, cap_tready, rec_tvalid, reg_ack,
strm_out_valid), so no port accepts or offers a transfer in a cycle in which
the logic behind it is in reset.

A core reset abandons the site in progress and any record in the FIFO,
returns every register to its reset value and leaves the stream running. The
SRAM contents are kept. A stream reset clears the two stream stages' valid
bits and leaves the core running. Data registers without a control function
have no reset.

The release of a reset pin is bounded only by a maximum delay of one period
(the top's SDC), not by setup to the clock. The first synchronizer flop can
therefore miss the first edge after release, and a reset ends two or three
edges after the pin rises. The stream has no ready, so the front end must
hold strm_in_valid low at the first four strm_clk edges after it releases
strm_rst_n. The core's inputs all have a ready. The register port refuses a
request that is already high when a core reset ends, and a host whose
reg_req was high during the reset must then keep to the rule on its next
request (interface specification, Register port).

Stream pass-through
-------------------

The acquisition front end's 512-bit image stream to the comparator crosses
the block from north to south on strm_clk (1.0 GHz, asynchronous to clk). It
passes exactly two register stages. A word sampled at strm_in on one edge
appears at strm_out after the next edge. The stages are split into two halves
of 256 bits, each with its own copy of valid, so that no channel carries more
than 257 bits. The front end must hold strm_in_valid low at the first four
strm_clk edges after it releases strm_rst_n (see Resets).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func period
     - shift period
     - contents
   * - clk
     - clk
     - 0.943 ns
     - 10 ns
     - everything but the stream stages
   * - strm_clk
     - strm_clk
     - 1.000 ns
     - 10 ns
     - the two stream stages and their reset synchronizer

In func mode scan_en is 0. In shift mode scan_en is 1 and both clocks run at
10 ns. No functional path joins the two clocks, and either clock may stop
while the other runs. The register handshake input reg_req passes a two-flop
synchronizer into clk. reg_ack and reg_rdata go to the host's own
synchronizer and are bounded by a maximum delay of one clk period instead of
an output delay.

The multiply-accumulate arrays of each convolution partition sit behind
integrated clock gates whose test enable is scan_en. A gate's enable is the
OR of the valid bits of every pipeline stage behind it, so it closes only
after the last group has drained.

Test
----

Every flop is on a scan chain, and no chain mixes clocks. Each partition has
four chains, stitched in layout. The top adds two chains in clk and two in
strm_clk, and passes the twenty partition chains to its ports, so the top has
24 chains (scan_in[23:0], scan_out[23:0]). Chain order at the top is u_conv0
to u_conv3 (chains 0 to 15), u_contour (16 to 19), the top's clk chains (20,
21) and its strm_clk chains (22, 23).
