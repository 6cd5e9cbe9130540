Slice and die outline
=====================

The slice of runs S2 and S3 was close to square (120.7 x 122.0 um), so six slices in two rows of three made a die
of 398.5 x 292.7 um, 1.36 to 1. The outline must be a rectangle about twice as wide as tall. Run S4 keeps the
slice's area and its 54% utilization and turns the slice on its side, so that the die comes out near 2 to 1.

Derivation
----------

The parameter column is the tallest thing in the slice, two 42.0 um memories stacked on the west edge. A strip of
10 um stays below it for the port registers of the descriptor pins, which lie on the spine edge under the column.
The column and the strip set the core height, which is then rounded up to the next row count whose upper edge lies
on the M4 track grid (the 1R1W memories stand flush with it). The area sets the width.

.. list-table::
   :header-rows: 1

   * - quantity
     - run S4 (``build/pol_slice/logs/2_1_floorplan.log``)
   * - cell area after buffer removal, scan swap added
     - 3,766 + 326 um2
   * - placed cell area, 9% growth
     - 4,460 um2
   * - memory area
     - 3,090 um2
   * - core area at 54%
     - 13,982 um2
   * - core height, 2 x 42.0 + 10 um, on the M4 grid
     - 96.12 um
   * - core width, area over height
     - 145.48 um
   * - slice outline, 1.08 um margin
     - 147.64 x 98.28 um

The memory row (99.55 um) still fits the core width with 46 um to spare west of it, and the parameter channel keeps
its 3.29 um.

The top places three slices a row with two 10 um channels and 8 um strips at the west and east edges for the pin
rows and their first registers. Two rows, the 36 um spine and 6 um strips at the north and south edges give the
height. The core width is rounded up to a multiple of 0.576 um and the height to the M4 track grid, which gives the die
of 479.1 x 245.2 um (``build/dalton_pol/logs/2_1_floorplan.log``).

.. list-table::
   :header-rows: 1

   * - quantity
     - runs S3 and T2
     - runs S4 and T3
   * - slice (um)
     - 120.74 x 122.04
     - 147.64 x 98.28
   * - die width, 3 slices + 2 x 10 + 2 x 8 (um)
     - 398.5
     - 479.1
   * - die height, 2 slices + 36 + 2 x 6 (um)
     - 292.7
     - 245.2
   * - aspect ratio
     - 1.36
     - 1.95

.. image:: dalton_pol_outline.png
   :width: 560

The picture shows the placed top of run T3, with the slices in orange, scan flops in blue and the M9 supply straps
in light blue.

``scripts/check_floorplan.tcl`` now also holds the die to an aspect ratio of 2.0 +- 0.2. On the placed levels of
runs S4 and T3 every check passes, 19 on the slice and 15 on the top. The top's check had not run before, because a
``string compare -dictionary`` in its slice sort stopped it. That sort was rewritten.

Failed
------

``make ci-flow`` fails its supply check on the slice placed from the newer calendar RTL, in ``func`` mode::

    ci: FAIL supply                   1 faults VDD: [WARNING PSM-0038] Unconnected shape on net VDD at
    (134.622um, 62.901um) - (137.754um, 62.919um), layer: M1.

The two M1 rails lie in the mouth of the calendar channel, between the halos of the two calendar memories, which
now stand at the east end of a wider core. Their cause in the power grid script was not found, and the check was
not run again.
