Slice placement
===============

Run S3 placed the slice from the RTL of 17:23 (4,478 flops) through the whole flow, with ``make slice-place`` and
``make slice-report``. The placed setup slack at SS is within the goal of -56 ps, the trial global route has no
overflow, and ``make ci-flow`` passes.

Results
-------

.. image:: pol_slice_placed.png
   :width: 360

The picture shows the memories in orange, scan flops in blue, clock gates in red, other cells in grey and the channel
blockages in yellow. It is drawn by ``flow/image.py`` from the placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, func, SS, ideal clocks
     - -7.7 ps
   * - TNS
     - -351.6 ps
   * - worst hold at SS before the tree
     - -14.4 ps
   * - utilization (cells, taps and memories over the core)
     - 53.4%
   * - global route overflow, M2 to M5
     - 0
   * - SLVT share
     - 5.0% (1,626 of 32,713 cells)
   * - scan chains
     - 1,120, 1,119, 1,120 and 1,119 flops

From ``build/pol_slice/logs/report_place.log``::

    worst slack max -7.7
    worst slack min -14.4
    tns max -351.6
    report:    -7.7 u_calendar.u_wheel_bank1.u_macro/rdata_out[14] u_calendar.occupancy[641]$_DFF_P_/D 24 21.9

Limiting paths
--------------

Every failing endpoint is a bit of the calendar's 1,024-bit ``occupancy`` register. The worst path starts at the
read data of the odd calendar memory (``u_calendar.u_wheel_bank1.u_macro/rdata_out[14]``), which arrives at 240 ps
(its 218 ps clock-to-output with the 10% derate), and runs through 23 cells to ``u_calendar.occupancy[641]``. The
logic reduces the word to a found entry in about 12 levels (to 630 ps), then decodes it into the occupancy write
enables through four buffered nets with fanouts of 4 to 12, which take the rest. Wire is 22 ps of the path, so
placement cannot recover it. The read data would have to be registered before the decode, or the decode split over
two cycles, which is a change for the RTL.

In the earlier run S2 the same endpoints were limited from ``u_calendar.u_visit.visit_slot[2]`` (26 cells, -6.4 ps)
and the bucket pipe's first multiply stage (``u_bucket_pipe.m1_last`` to ``u_committed_refill.m2_product_last``,
23 cells, -4.0 ps).

Hold at the memories' inputs and between neighbouring scan flops is left to the repair after the clock tree.

Checks
------

``make ci-flow`` reads the committed SDC on the placed slice in ``func``, ``shift`` and the flow's own mode, then runs
``make floorplan-check`` and ``make vt-check``. Each SDC pass takes about 40 s. In ``shift`` mode the unconstrained
endpoint check is left out, because OpenSTA passes no edge through a clock gate whose test enable is held at 1; the
sign-off run times those registers.

Unchecked
---------

No clock tree, routing or DRC has been run. Hold at FF has not been read.
