Slice routing
=============

Global route of the earlier RTL (run S7)
----------------------------------------

The slice of run S5's RTL was routed globally from a fresh tree, and its paths were read at SS with global-route
parasitics before any repair (``build/lead`` probe, not a flow stage). The worst groups of endpoints were:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ps)
   * - wheel macros, write data and mask
     - 177
     - -266.3
   * - ``debit_request``, ``served_slot``, ``visit_offset`` (visit V1)
     - 13
     - -221.4
   * - bucket pipe ``m1_now`` (R stage, from the bucket macro)
     - 1
     - -148.4
   * - service state ``has_backlog``, ``has_entry``
     - 1,022
     - -113.6

Three causes were read from the paths::

    place7347/Y (BUFx24) ... _33104_/Y (AND2x4) ... u_calendar.u_wheel_bank1.u_macro/wdata_in[43]   -266.0 slack
    u_calendar.u_visit.visit_slot[2] ... _42471_/Y (XNOR2x2) ... u_calendar.debit_request          -221.4 slack
    ...g_bucket_bank[2].u_bucket_bank.u_read_gate.u_icg/GCLK (ICGx4)  55.30 fF  212.64 slew
       ...g_bucket_bank[2].u_bucket_bank.u_macro/rclk  497.16 slew  217.98 delay  443.67 arrival

The search's second cycle chose the lane from the occupancy flags and built the entry, and this fed the wheel
macro's write data directly. The V1 selection compared each lane's revolution against a count that it first
incremented from ``visit_slot``. The clock gate of bucket bank 2's read clock stood 70 um from the macro's clock pin,
so that one net made the macro clock 100 ps later than the registers around it.

Fixes
-----

- The wheel write leaves a register one cycle after the placement, and the visit patches both the held write and
  the new one (review row D5).
- The revolutions of the two window words are registered at the read, in V0.
- Before the tree, each 1R1W memory's clock gates are placed 6 um below the memory, under its channel's mouth, and
  each parameter memory's gate beside its clock pin. Leaf clusters are kept to 30 um.
- Global route repairs hold to a 6 ps margin, because the tree stage already held 15 ps on placement wires.

A first attempt put the 1R1W gates beside their pins, inside the channels. Global route then stopped with
``GRT-0116`` and 32 overflowed gcells, all at the calendar pair's mouth (x 134 to 141 um, y 63 to 65 um). With the
gates below the mouth the overflow stayed there (28), in the gcells where the calendar's 128 read-data nets and the
shared write nets leave the channel, so the gates were not its cause. Global route now goes on with
``-allow_congestion`` and leaves those gcells to the detailed router.

New RTL and tree (run S8)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure, SS
     - run S8
   * - tree stage, worst setup and hold after repair (ps)
     - -0.9 and +14.6 (2,875 hold buffers)
   * - slice clock, from its pin (``scripts/clock_insertion.tcl``, placement wires)
     - 226.9 to 278.8 ps, skew 51.9 ps
   * - global route, worst setup before repair (ps)
     - -549.4, 2,231 endpoints, ``window_flags`` first
   * - after ``repair_design`` and ``repair_timing``
     - +0.2 ps, no failing endpoint
   * - after hold repair (40 buffers) and the incremental route
     - -104.9 ps (TNS -317.9 ps), hold +6.2 ps
   * - overflow
     - 28 gcells, calendar mouth

Most of the step from the tree stage to global route was slew: ``repair_design`` fixed 129 nets and took the worst
slack from -549.4 to -282.9 ps before timing repair began. After the incremental route the three failing endpoints
are bucket bank 2's read address pins, at the end of a 49.7 fF net through the channel::

    load_slew11526/Y (BUFx16f_ASAP7_75t_R)   49.69 fF
    u_bucket_pipe.g_bucket_bank[2].u_bucket_bank.u_macro/raddr_in[0]   404.29 slew  179.43 delay   -104.9 slack
