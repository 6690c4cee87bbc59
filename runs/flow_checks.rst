Flow checks on damaged inputs
=============================

Each of the flow's checks was run once on an input damaged on purpose, on
the floorplan database of civet_conv, to see that it stops the step. The
damaged inputs were kept under ``build/faults`` and are not part of the
project.

.. list-table::
   :header-rows: 1

   * - check
     - damage
     - result
   * - SDC names (after the floorplan)
     - ``tin_*`` misspelled in a copy of the SDC
     - failed: ``get_ports tin_data_typo matches nothing``
   * - check_setup (after the floorplan and after global placement)
     - input delays of ``tin_*`` removed
     - failed: ``There are 130 input ports missing set_input_delay``
   * - macro placement (after macro placement and detailed placement)
     - a tile bank moved onto the kernel store
     - failed: ``u_kernel/u_macro overlaps u_tiles/u_cap_even/u_macro``
       and three more faults
   * - supplies (after the power grid and after detailed placement)
     - vias between the kernel store's M4 pins and the M5 straps removed
     - failed: ``PSM-0039 Unconnected instance u_kernel/u_macro/VDD``,
       ``PSM-0069 Check connectivity failed on VDD``

The first version of the SDC check passed the misspelled name, because a
lookup of several patterns still returned the ones that matched. It now
tries each pattern on its own. The first version of the supply check ran
check_power_grid in floorplanning mode, which passed the cut vias, since
that mode does not look at instances. It now runs the full check, with the
tie cells that synthesis left at the origin marked unplaced until global
placement.

The clean database passes all four checks in every run recorded here.
