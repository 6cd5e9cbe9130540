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

Mouth, leaves and chain order (runs S10 and S11)
------------------------------------------------

Run S9 left four classes of miss at the slice: overflow at the calendar pair's mouth, setup on the memory address
nets through the channels, slew on the same nets, and a tree whose gated and memory branches ran about 35 ps early
against the registers, with 2,875 hold buffers. The fixes below went into run S10, whose logs were lost with its
machine, and run S11 repeats them on the final RTL as the first stages of the release run.

- Each 1R1W pair's channel is sized from the nets of one memory of the pair, since the two memories' read data
  leave the channel on opposite sides, and from 60% of a channel gcell's tracks. The calendar channel grew from
  5.2 to 7.03 um and the bucket channels to 14.43 um, inside the outline.
- Global route stops on an overflow (``-allow_congestion`` is gone from the route and the placement report).
- Global route repairs slew to 20% under the kit's limit, and a repair stage on the extracted parasitics of the
  routed design sizes and buffers the last endpoints before an incremental route.
- After the tree, leaf nets and memory gates whose arrival is under the registers' median get delay cells.
- The scan chains are walked again after the tree, each flop followed by the nearest one on its own leaf net, so
  that shift paths stay inside a leaf.

Run S10 routed globally with no overflow. Its first global route stopped with ``DPL-0036`` on two slew buffers
over the parameter memories, which legalization now allows to move 300 rows. The first tree stage of run S11 then
crashed (signal 11) in ``repair_design`` once the chain walk had destroyed 12 buffers that it left without loads,
because the resizer still held them as drivers. Those buffers are now left in place and removed at the start of
the global-route session (13 there, one of them behind another).

.. list-table::
   :header-rows: 1

   * - figure
     - run S9
     - run S11
   * - register clock arrivals after the tree (ps, SS)
     - 
     - 290.1 to 327.7
   * - memory clock arrivals after the tree (ps, SS)
     - 
     - 299.3 to 321.2
   * - leaf net changes along the chains
     - 
     - 3,342 before the walk, 331 after
   * - hold buffers at the tree stage
     - 2,875
     - 900 (578 functional, 291 scan shift, 31 both)
   * - global route overflow
     - 28 gcells, with ``-allow_congestion``
     - 0
   * - global route, worst setup before and after repair (ps)
     - 
     - -79.8 and -0.3
   * - extracted setup before and after the repair stage (ps)
     - 
     - -23.1 (90 endpoints) and +1.1 in the repair's own view
   * - router markers after the last route
     - 1 (M4 spacing)
     - 1 (the same M4 spacing)

The S10 figures (2,809 hold buffers, 2,172 of them on shift paths) came from the same tree without the chain walk.
The hold buffers are counted by ``scripts/hold_buffers.tcl`` on the tree-stage database. The congestion map of run
S11 after global route (``make build/pol_slice/reports/congestion.png``) has no gcell over capacity:

.. image:: pol_slice_congestion.png

The incremental route after the repair stage stopped twice on pins without an access point
(``u_desc_fifo.entries[0][1]`` SE, then ``u_regs.reg_resp_rdata[48]`` SI), both on nets that the repair did not
touch. Each time the pin's net lost its wires, and the third attempt routed.

The one marker left is the M4 spacing at (17.78, 55.20) um. The two parameter memories were stacked flush, and the
kit draws each memory's lowest pin 48 nm above its edge, so ``read_data[0]`` of bank 0 lies closer than the M4
spacing to bank 1's obstruction whatever the router does. Run S12 placed them 0.54 um (two rows) apart. That took
bank 1's pins off the M4 tracks, and its detailed route kept 261 markers along bank 1's edge (x 17.797 um, y 45 to
52 um), so it was stopped. The gap is now 2.16 um, a whole number of rows (8) and of M2 and M4 tracks (60 and 45),
which keeps every pin of bank 1 on its track. The floorplan checks pass on it (run S12b through placement, 53.7%
utilization), and its detailed route had 3,129 markers after the first iteration against run S11's 2,877 when this
record was written. It had not finished, so the marker is still open.

Run S14
-------

Run S14 is the slice at commit 3135a60, with the RTL changes for the rtl check (recorded in the specification) and
setup repaired 20 ps past the period at global route and after routing. In runs S11 and S12b the repair had met
the occupancy loop in its own view, and the loop then lost 12 to 30 ps once the new buffers were legalised and
routed. With the margin, global route after repair reads +15.1 ps, extraction after detailed routing -5.3 ps (S11:
-23.1 ps), and the repair stage +23.0 ps in its own view. The parameter memories are 2.16 um apart.

.. list-table::
   :header-rows: 1

   * - figure
     - S11
     - S14
   * - hold buffers at the tree stage
     - 900
     - 997
   * - global route overflow
     - 0
     - 0
   * - global route, worst setup after repair (ps)
     - -0.3
     - +15.1
   * - router markers after detailed routing
     - 1 (M4 spacing)
     - 0, after 5 iterations
   * - extracted setup before the repair stage (ps)
     - -23.1
     - -5.3
   * - cells changed by the repair stage, nets routed again
     - 
     - 24 and 50, one route attempt (21.7 min)
   * - sign-off setup and hold (ps)
     - -35.3 and +11.2
     - +22.9 and +4.3
   * - sign-off routing, rtl
     - one M4 spacing, rtl failed
     - both passed

The sign-off run of S14 passed every check but three, and each of those three failed only because the pending list
still named the slice's setup, its M4 spacing and its rtl check, which no longer failed. The list was emptied of them
and the run repeated.

