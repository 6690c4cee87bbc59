CIVET-AIE interface
===================

This document describes what is seen at the ports and registers of civet_aie
and at the ports of its two partitions, fully enough to verify the block
from. Number formats and the function are in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - S
     - core clock, 0.943 ns
   * - strm_clk
     - in
     - 1
     -
     - S
     - stream clock, 1.000 ns, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - S
     - core reset, active low
   * - strm_rst_n
     - in
     - 1
     - async
     - S
     - stream reset, active low
   * - scan_en
     - in
     - 1
     -
     - S
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 24
     -
     - N, S
     - scan chains
   * - ref_tdata, ref_tvalid, ref_tlast, ref_tuser
     - in
     - 64, 1, 1, 16
     - clk
     - W
     - reference tile stream
   * - ref_tready
     - out
     - 1
     - clk
     - W
     - reference tile ready
   * - cap_tdata, cap_tvalid, cap_tlast, cap_tuser
     - in
     - 64, 1, 1, 16
     - clk
     - W
     - captured tile stream
   * - cap_tready
     - out
     - 1
     - clk
     - W
     - captured tile ready
   * - rec_tdata, rec_tvalid
     - out
     - 64, 1
     - clk
     - W
     - defect record stream
   * - rec_tready
     - in
     - 1
     - clk
     - W
     - record ready
   * - reg_req
     - in
     - 1
     - async
     - E
     - register request, synchronized into clk
   * - reg_we, reg_addr, reg_wdata
     - in
     - 1, 16, 32
     - clk
     - E
     - register access, stable while reg_req is high
   * - reg_ack, reg_rdata
     - out
     - 1, 32
     - clk
     - E
     - register acknowledge and read data
   * - strm_in_data, strm_in_valid
     - in
     - 512, 1
     - strm_clk
     - N
     - stream from the acquisition front end
   * - strm_out_data, strm_out_valid
     - out
     - 512, 1
     - strm_clk
     - S
     - stream to the comparator

Register port
-------------

The host drives reg_we, reg_addr and reg_wdata, then raises reg_req and holds
all four until it sees reg_ack high. It then lowers reg_req and waits for
reg_ack to fall before the next request. The block acts on the synchronized
level of reg_req: when it is high and reg_ack is low, the block performs one
access, then drives reg_rdata and raises reg_ack. reg_rdata stays valid while
reg_ack is high and reads 0 after a write. reg_ack falls when the synchronized
reg_req is low. An access that the host starts in the first cycle after a
core reset ends completes normally.

reg_ack rises within 12 clk cycles of reg_req rising at the pin and falls
within 3 clk cycles of its fall. Both counts start at the first clk edge that
samples the new level of reg_req, and the 12 cycles are two synchronizer
flops, two cycles of capture and decode, two link stages out to u_conv0 or
u_conv1, that partition's three-cycle answer, two stages back and the
acknowledge register (a contour IMAGE read takes as long).

A request that is already high when a core reset ends may be one that the
block had served before the reset, with reg_ack then forced low before the
host saw it. Serving it again could repeat a write and undo the reset's
hold bit. The block therefore answers such a request with reg_ack and no
effect, reads 0 and sets refused. It serves the next request only after
reg_req has been low. A request counts as already high when reg_req is high
at the clk edge at which the reset ends, two or three edges after rst_n
rises. A host whose reg_req was high while rst_n was low, or at that edge,
raises its next request no earlier than ten clk periods, plus the latency of
its own reg_ack synchronizer, after the later of the release and the fall of
reg_req.

Addresses are word addresses. reg_addr[15:12] selects the unit and
reg_addr[11:0] the register within it. An address that maps to nothing reads
0 and ignores writes, without setting refused. Bits outside the listed fields
read 0 and ignore writes.

.. list-table:: Top registers (unit 0)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - CTRL
     - RW
     - 0x1
     - 0 hold: no new load starts while set
   * - 0x0001
     - STATUS
     - RO, W1C
     - 0x1 once idle
     - 0 idle (RO), 1 refused (sticky, write 1 to clear)
   * - 0x0002
     - SITES
     - RO
     - 0
     - records sent since reset, wrapping
   * - 0x0003
     - ERRORS
     - RO
     - 0
     - error records sent since reset, wrapping
   * - 0x0004
     - ID
     - RO
     - 0xC1AE0004
     - block identity, with P in bits 3:0

.. list-table:: Convolution partition registers (units 1 to 4)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - WEIGHT
     - RW
     - 0
     - 15:0 weight w
   * - 0x001
     - SHIFT
     - RW
     - 0
     - 4:0 scale shift s
   * - 0x002
     - STATUS
     - RO
     - 0
     - 0 busy
   * - 0x100 to 0x1FF
     - KERNEL
     - RW, store
     -
     - kernel word, 15:0 real, 31:16 imaginary
   * - 0x800 to 0xBFF
     - TILE
     - RO, store
     -
     - tile bank word half: address bits 9:8 bank (0, 1 reference, 2, 3
       captured), 7:1 bank address, 0 half (0 bits 31:0, 1 bits 63:32)

.. list-table:: Contour partition registers (unit 5)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - THRESHOLD
     - RW
     - 0
     - 15:0 resist threshold T
   * - 0x001
     - WINDOW
     - RW
     - 0
     - 5:0 pairing window W
   * - 0x002
     - EPE_LIMIT
     - RW
     - 0
     - 5:0 EPE limit L
   * - 0x003
     - STATUS
     - RO
     - 0
     - 0 busy (a site is in progress or its record is not yet handed over)
   * - 0x800 to 0xFFF
     - IMAGE
     - RO, store
     -
     - image store word half: address bits 10:9 store (0 reference rows,
       1 reference columns, 2 captured rows, 3 captured columns), 8:1 word,
       0 half (0 lanes 0 and 1, 1 lanes 2 and 3)

Store accesses (KERNEL, TILE, IMAGE) are refused by the top unless hold is
set and STATUS idle is 1. A refused access is not forwarded: it reads 0, has
no effect and sets STATUS refused. A write to a read-only store (TILE, IMAGE)
is ignored and does not set refused, whatever hold and idle.

Partition links
---------------

Every partition port is registered inside the partition, in both directions.
The top may add pipeline stages on any link. A partition registers rst_n
exactly once, so it leaves reset one cycle after the top's own logic. After
reset busy is 0 and released is 1. The protocols below hold at the
partition's own ports.

Configuration link. cfg_req is a one-cycle pulse with cfg_we, cfg_addr and
cfg_wdata valid in the same cycle. The partition answers with exactly one
one-cycle cfg_ack pulse within 8 cycles, with cfg_rdata valid in that cycle
(0 after a write). The top has at most one request outstanding.

Tile broadcast. tin_valid marks a beat pair, tin_ref and tin_cap its data,
and tin_first its beat 0. A partition writes beat n of a frame to bank
n mod 2 of each image at address n / 2, counting n from the last tin_first.

Convolution control. run is a one-cycle pulse, and a run while busy is
ignored. busy rises within 3 cycles of run and falls after the last ret_valid
of the site. A partition also refuses KERNEL and TILE accesses itself from
run until its last return, and a TILE read in a cycle that writes a beat. The top starts no load
while busy is high, and judges busy only from the fourth cycle after run.

Intensity return. ret_valid is high for one cycle per group, 256 groups per
site in raster order (row 0 group 0 first). Lane p of ret_ref and ret_cap
(bits 16p+15 to 16p) is pixel x = Pg + p of the group's row. ret_ref and ret_cap are
meaningful only while ret_valid is high. Consecutive returns are exactly 81
cycles apart, and all four partitions return each group in the same cycle
counted from run. The contour holds one group per input, so the links may
differ by up to 80 cycles.

Site control. site_start is a one-cycle pulse with site_tag and site_err
valid. released is a level: 1 while the contour has no site in progress and
has handed its last record over (rec_valid low). The top pulses site_start
only while released is 1, and released falls within 2 cycles of site_start.
A site_start while released is 0 is ignored.

Record. rec_valid and rec_data form a valid/ready handshake with rec_ready,
one record per site. A transfer is rec_valid and rec_ready high in the same
cycle at the contour's ports. Because both sides register these ports, the
contour offers rec_valid only every other cycle until it sees the transfer,
so rec_valid may fall without one. The link has no pipeline stage.
