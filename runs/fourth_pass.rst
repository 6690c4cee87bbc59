Fourth pass
===========

Top global routing: the detours and their cause
-----------------------------------------------

The third pass's top global route (``5_1_grt.odb``, 10% capacity reserve
on M2 to M7, 30 congestion iterations) was read back with its guides and
global-route parasitics (an ORFS ``run`` session on a copy of the build).
The 552 slew violations are not on long nets that the placement estimate
missed: they are on nets that the router took far out of their way to
clear the last overflow. Two of them, from their guides:

.. code-block:: text

   net3209   wire3210 (123.4, 151.0) in cw -> u_ce/tin_ref[17] D (183.0, 151.0) in ce
             guides: M2 125 M3 42 M4 31 M5 19 M6 72 M7 231 (um); wire 83.9 fF; slew 1,382 ps
   u_ce_stream_stage1/_036_   data_out[217] QN (184.9, 194.2) -> data_out[218] SI (184.1, 182.1)
             west along the die's north edge on M2 to x = 149, south on M7 over the
             contour to y = 88, back north on M7 to y = 182; wire 44.9 fF

The congestion iterations cleared overflow at the stream ends by routing
nets around it, over the contour partition and down the die. Wire length
was 398,974 um and M7 carried 12.9% of its capacity,
though no signal needs M7 for more than the stream's north-south run.

The cause is the reserve on the upper layers: M4 to M7 carry no cell pins
at the top, and the 10% that the router holds back there made the stream
ends' via stacks look blocked. On the same tree-stage database (the third
pass's ``4_cts.odb``), with the reserve kept on M2 and M3 and dropped on
M4 to M7:

.. list-table::
   :header-rows: 1

   * - run (scratch copy of the third pass)
     - reserve
     - global route
     - overflow
     - wire length (um)
     - setup WNS / TNS at SS (ps)
     - slew violations
   * - third pass, kept
     - 10% M2 to M7, 30 iterations
     - 23 min
     - 23 gcells
     - 398,974
     - -368.0 / -2,267
     - 552
   * - reserve on M2 and M3 only, 5 iterations, no repair
     - 10% M2 and M3
     - 40 s
     - 1 gcell
     - 313,089
     - -14.6 / -100.3
     - 2
   * - same, with the flow's repair after global routing
     - 10% M2 and M3
     - 8 min (stage)
     - 0
     -
     - +8.5 / 0
     - 0

The repair that took 35 minutes for 2,000 nets in the third pass repaired
83 slew violations (74 buffers) and 167 hold endpoints in under two
minutes, and the incremental routes after it converged. Both settings are
now the top's (``flow/late/civet_aie.mk``): ``CIVET_GRT_ADJUSTMENTS = M2-M3
0.10 M4-M7 0.0``, and the flow's repair after global routing is on again
(``SKIP_INCREMENTAL_REPAIR`` no longer set). The only violations left in
that session's checks are the session-only fanout limit of 16 at the
clock tree's leaf buffers (32 and 33 loads), a limit of the top's repair
settings, not of the constraints.
