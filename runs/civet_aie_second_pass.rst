civet_aie, second pass
======================

The top was built on the views of the second-pass partitions
(``make views``, one corner a session) with the flow of commit 461a553,
``make final-civet_aie NUM_CORES=4``. Before it, three trials ran on views
written from the partitions' tree stage into a scratch folder, through
global routing, two threads each. The trial scripts were not committed.

Stream fan-in
-------------

The first pass overflowed global routing at the four stream ends, where
each half of the stream came in over 40 um of M7 and crossed the partition
edge on M6 (126 gcells after 25 iterations). The pins of each half now
stand over their own channel, on M3, M5 and M7 (``flow/civet_aie/pins.tcl``):

.. code-block:: text

   civet: 256 pins on the north edge from 125.44200000000001 to 137.43, 344 places
   civet: 257 pins on the north edge from 182.52 to 194.508, 344 places

The first trial with these pins and 20 um stream ends still overflowed, now
vertically across the whole channel at its north ends (421 gcells after
five iterations; 32 tracks a gcell column, 33 to 34 used). The nets there
were mostly the stream inputs, each of which ran through four hold
buffers placed below its stage:

.. code-block:: text

   bit 0 pin (125.568,209.448) -> hold7961 (130.4,182.0) -> hold6303 (126.9,182.2) -> hold7962 (127.9,186.8)
         -> input246 (134.4,200.6) -> hold6304 (127.9,185.2) -> u_cw_stream_stage1/data_out[0] (126.7,208.2)

The stream ends were 70 to 75% full, so the legalizer put the hold buffers
below them. With 40 um stream ends (36 to 42% full) the next trial routed
globally with no overflow after seven extra iterations.

Clock alignment trial
---------------------

Hold repair after the tree inserted 3,312 buffers in the first trial. A
script that moved the partitions' and the clock gates' clock pins up the
tree, or delayed them, to within 15 ps of the top's ungated flops made it
worse: 7,272 hold buffers when aligned at the slow corner, 4,937 at the
fast corner. At the slow corner the convolution copies' internal flops
were aligned to 10 ps, but at the fast corner they were still about 96 ps
before the top's flops that capture their outputs:

.. code-block:: text

   u_conv3/clk (civet_conv)                 119.3   (fast corner, after the tree)
   u_conv3/ret_ref[29] (civet_conv)          356.6
   u_ce/ret3_ref[29]$_DFF_P_/CLK             404.3

The top's long clock wires do not speed up with the cells, so no single
alignment serves both corners. The script was dropped, and the flow keeps
the tree builder's balance. Most of the remaining hold buffers serve the
stream inputs and the partitions' registered ports, whose budgets start at
the registers' mean clock arrival while each register has its own.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow)
   * - synthesis
     - 7,817 cells, 31,499 um2 with the partitions
   * - placement
     - 755 input and 637 output port buffers, 3,761 buffers from repair;
       26.3% of the core less the partitions; stream ends 36.5 to 42.4%
   * - tree and repair
     - 3,094 hold buffers; setup +6.8 ps, hold +9.6 ps
   * - global routing and repair
     - no overflow after seven extra iterations; 804 hold buffers; setup
       +1.7 ps (the scan input of the contour partition), clk minimum
       period 941.3 ps
   * - detailed routing
     - 8,410 violations after the first iteration (28 min), 2,875, 2,598,
       754 and then down to 1 after the sixteenth; the last one, an M2
       spacing between a net and the u_conv2 abstract at (194.50, 116.55),
       stayed through iteration 64 (about 2 h 20 min in all, four threads)
   * - final (flow)
     - setup -11.7 ps at scan_in[9] to u_conv2/scan_in[1], the only
       failing endpoint; the GDS merge first stopped on empty partition
       cells and was rerun with the partitions' GDS named
       (``ADDITIONAL_GDS``)

Sign-off
--------

The first ``signoff run`` of the top (``-j 12``)
failed on these, each now a row in ``signoff/pending``:

.. code-block:: text

   fail slew/func/SS: 64 pins over; worst clkbuf_leaf_56_clk_regs/A 0.2692 ns (at most 0.14)
   fail setup/func/SS: -0.012858 ns (at least 0), scan_in[9] to u_conv2/scan_in[1]; 1 of 9835 endpoints miss
   fail hold/func/FF: -0.001362 ns (at least 0), u_conv2/ret_cap[55] to u_ce/ret2_cap[55]$_DFF_P_/D; 2 of 6982 endpoints miss
   fail port_skew/func/SS/clk: 0.070306 ns (at most 0.04715), u_ce/ret2_ref[26]$_DFF_P_/CLK at 0.4644, mean 0.3941
   fail drop/VDD: 16.82 % (at most 2), 106 mV at u_contour (159.975, 104.76)
   fail drop/VSS: 18.334 % (at most 2), 116 mV at u_contour (159.975, 104.76)
   fail other/rst_n: rst_n, strm_rst_n, reg_req: matches no crossing that an earlier entry has not taken

The clock slews and the port skew come from one tree net,
clknet_3_7__leaf_clk_regs, which the tree builder drove from cw (134.6 um)
to ten leaf buffers in ce (185 to 192 um) across the contour partition;
global routing had dropped its non-default rule. The crossings failure was
the configuration's: a shift-mode entry for the resets and the register
request that matched nothing, since no crossing exists once the
synchronizer flops are chain links. With the entry removed, ``signoff run
--only crossings`` passes (5 of 5 items). The IR drop at the contour's
middle was not analysed in this pass.

Passed: placement, grid, size, structure, equivalence, parasitics,
corners, design, macros, RTL, coverage, bench, exceptions, constrained,
gate-level simulation, SDC, power, mutants. LVS and
levels pass. The run ended ``SIGNOFF FAIL`` after 2,604 s; besides the
misses above, drc and routing fail:

.. code-block:: text

   fail rule/M4.W.3: 1152 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (181.47, 207.80) in civet_aie
   fail rule/M6.W.2: 143 of 'Max. vertical width of M6 : 640nm' at (185.49, 207.36) in civet_aie, (131.49, 207.36) in civet_aie
   fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_conv2 and net3987 at 194.502 116.559 um

The DRC markers lie in the top's own cell near the north ends of the
channels and of the contour partition, where the stream pins and the
stream stages stand; they were not analysed in this pass. The record check
fails because the top's figures have not been recorded yet.

Flat timing and IR sum
----------------------

``make flat-timing`` on the final netlists and sign-off SPEF of all three
levels:

.. code-block:: text

   FLAT  setup func SS: WNS -69.60 ps, TNS -24645.63 ps, 1039 of 62977 endpoints failing; sign-off of civet_aie -12.86 ps, flat minus sign-off -56.74 ps
   FLAT  hold func FF: WNS -1.41 ps, TNS -2.12 ps, 2 of 42693 endpoints failing; sign-off of civet_aie -1.36 ps, flat minus sign-off -0.05 ps
   FLAT  setup shift SS: WNS 540.84 ps, TNS 0.00 ps, 0 of 42729 endpoints failing; sign-off of civet_aie 540.84 ps, flat minus sign-off +0.00 ps
   FLAT  hold shift FF: WNS -1.41 ps, TNS -2.12 ps, 2 of 42693 endpoints failing; sign-off of civet_aie -1.36 ps, flat minus sign-off -0.05 ps

``make clock-report-civet_aie`` puts the partitions' clock pins at 161 to
218 ps at SS and the top's registers at 161 to 502 ps (mean 370 ps), which
the partitions' own port budgets do not foresee; the flat setup misses
follow from it.

``make ir-sum``:

.. code-block:: text

   FAIL  ir_sum/VDD  worst 108.129 mV (17.163% of 0.63 V) at u_contour/clkbuf_leaf_85_clk (170.640, 140.130): top 105.967 mV plus own 2.162 mV (at most 18.900 mV, 3%)
   FAIL  ir_sum/VSS  worst 119.135 mV (18.910% of 0.63 V) at u_contour/u_store/u_ref_rows/u_macro (146.330, 187.068): top 115.507 mV plus own 3.628 mV (at most 18.900 mV, 3%)
   VDD  channels      38.330     0.000    38.330   6.084

Every landing point of every partition sits on an M5-M6 via of the top.
The top's own drop is 6% even in the channels, so the mesh and bumps of
the top, not the landings, are the first thing to redraw.

The project's own checks on the top (``make check-floorplan-civet_aie
check-cells-civet_aie scan-shift-civet_aie four-state-civet_aie
check-channels``): 24 chains over all 2,841 top registers (the twelve
partition chains pass through the top in one link each), scan shift through
the final netlists of all three levels passes on every chain, the
four-state reset simulation passes, the widest channel is 11.99 um, SLVT
share 0%, and hold-buffer area is 10.37% (3,401 buffers, 247.9 of
2,389.8 um2), over the 10% target.
