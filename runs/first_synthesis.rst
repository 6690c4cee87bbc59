First synthesis of the partitions
=================================

The first synthesis of each partition was run to count cells and to size
its floorplan (``make synth-civet_conv synth-civet_contour``). Both mapped at
SS with the speed script, no adder map, LVT with RVT, and the hierarchy
kept.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - flops
     - cell area (um2)
   * - civet_conv
     - 23,000
     - 30,994
     - 3,351
     - 3,908
   * - civet_contour
     - 19,000
     - 15,325
     - 2,224
     - 1,954

The convolution partition is 35% over its plan. Its four lanes take 5,063
cells each and the magnitude unit 7,531. The locked limit is twice the
plan, so it passes, but it sets the die. A later synthesis of the same
design after RTL edits gave 31,126 cells.

The contour partition is 19% under its plan. Its width is fixed by the two
facing stores at 44.01 um of core and its height by the die, so it places
at 37%, and it cannot reach its final target of 54% in this floorplan.

From these figures the convolution core was set to 123.822 by 97.200 um
for about 42% at placement, and the die became 319.950 by 209.520 um
instead of the planned 280 by 186 um. The derivation is in the
implementation notes, section Levels and sizes.

ABC mapped about two thirds of the cells to RVT, since both flavours were
offered at equal area. The placement's timing repair swaps the critical ones
to LVT. No SLVT cell is used.

The top has not been synthesized on its own yet, because it needs the
partitions' abstracts first.
