Slice size at first synthesis
=============================

The first synthesis of ``pol_slice`` (runs S1 and S2) was run as soon as its RTL read cleanly. It gave a slice about
40% larger in area than the 100 x 100 um of the specification's floorplan, because its cells are larger than estimated. The memory row and the
pin order still fit, so the floorplan was sized from the netlist rather than from the estimate.

Synthesis
---------

Yosys reported for the first RTL (``build/pol_slice/reports/synth_stat.txt``)::

    31771    7E+03 cells
     4368 1.27E+03   DFFHQNx1_ASAP7_75t_L
       56   14.697   ICGx1_ASAP7_75t_R
    Chip area for module '\pol_slice': 6995.031580

Of the 31,771 cells, 2,771 are buffers that ABC inserts and the floorplan removes, and 2 are ties, which leaves
28,998 logic cells against the estimate of 22,000. 56 clock gates stand in the netlist, 17 from the RTL and 39
inferred. A later RTL (run S3) gave 31,862 cells with 4,478 flops.

The top with the slice as a black box gave 10,703 cells, of which 1,160 are buffers, 2 ties and 6 slices, which leaves
9,535 of its own logic cells (3,085 scan flops and 8 reset synchronizer flops) against the estimate of 16,000. The RTL
builds six slices by default.

Size
----

.. list-table::
   :header-rows: 1

   * - quantity
     - specification
     - run S2
   * - cell area after buffer removal (um2)
     - 2,400
     - 3,777
   * - area that the scan swap adds (um2)
     -
     - 318
   * - memory area (um2)
     - 3,090
     - 3,090
   * - core (um)
     - about 100 x 100
     - 118.3 x 119.9
   * - placed utilization
     - 54%
     - 54.0%

The core is sized for 54% of the placed area, which is the synthesized area with the scan swap, grown by 9% for port
buffers, repair buffers and upsizing. That growth was measured on the interim netlist (4,172 um2 synthesized and
swapped, 4,569 um2 placed) and holds on this one (53.4% to 54.0% placed). With slices of 120.7 x 122.0 um the top
die becomes 398.5 x 292.7 um for six slices and 529 x 292.7 um for eight, against the 446 x 248 um of the specification's floorplan.

Channels
--------

Each channel is sized from the distinct nets of its memory pair for 70% of the M3 and M5 tracks (48.6 a um), as
the floorplan log shows::

    floorplan: pair u_bucket_pipe.g_bucket_bank\[0\]... 342 nets, channel 10.10 um
    floorplan: pair u_calendar.u_wheel_bank0.u_macro u_calendar.u_wheel_bank1.u_macro, 176 nets, channel 5.18 um
    floorplan: parameter channel 3.29 um for 112 nets

The bucket banks share less than the specification's floorplan assumed (their read and write buses are separate nets per bank), so their
channels are 10.1 um instead of about 6. The calendar drives its bit masks in groups and shares its write data, so its
channel is 5.2 um instead of 10.5. The pairs still go with the calendar pair at the east end, because it is the pair
that writes through its masks. The row is 99.6 um wide and fits the 118.3 um core with room to spare west of it.

The trial global route after placement had no overflow on any layer (run S2, M2 to M5 at 42%, 42%, 20% and 10%).

Open points
-----------

The slice size and the number of slices were settled later: six slices, by the sizing rule of the specification, and
a slice turned on its side (run S4). The utilization target is met at placement; the
tree and hold repair will add to it.
