Dalton-POL integration notes
============================

Dalton-POL is delivered to chip integration as one hardened block, ``dalton_pol`` built with eight slices, which
contains eight placements of the hardened slice ``pol_slice`` (``u_slice0`` to ``u_slice7``) and the spine logic
between them. Its own figures and pin plan are in section Eight-slice block. The sections before it give the
six-slice block of release 1.0, whose ports, clocks, resets, registers and scan the eight-slice block shares. The
block takes descriptors from the packet switch on its west edge, returns a color for each one on the same edge, and
sends OSU payload-block grants to the mapper on its east edge. Register access is over the register ring on the
north edge. What the ports and registers do is defined in the Dalton-POL interface document, and the internal
structure in the Dalton-POL specification. These notes give what the chip level needs to place, connect, time,
test and power the block.

Hand-off views
--------------

``make handoff`` writes the views of both levels for the installed kit under ``build/handoff/installed``, from the
frozen databases. ``make handoff-updated`` writes the same set for the updated kit under ``build/handoff/updated``,
from the ECO'd databases. Each level has its own folder with these files:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``LEVEL.gds``
     - final layout; the top's GDS contains the slice layout, and the memories are empty cells
   * - ``LEVEL.v``
     - final netlist without tap and filler cells
   * - ``LEVEL_physical.v``
     - final netlist with the physical cells and the supply connections
   * - ``LEVEL.lef``
     - abstract, with the obstructions bloated over every occupied layer
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, one corner each
   * - ``LEVEL.spef``
     - parasitics extracted from the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written out with the reference registers resolved
   * - ``LEVEL_scan_chains.txt``
     - scan chain definition
   * - ``LEVEL_pins.txt``
     - pin order by edge, with layer and position, then the supply pins

``manifest.txt`` in each kit's folder lists each view with its size and SHA-256, and the databases that the views
come from. ``insertion.txt`` holds the clock insertion read from the timing views (see Clock insertion). None of
these files is kept in the repository.

The timing views are written from the functional constraints without their ``set_driving_cell``, because
``write_timing_model`` would otherwise count the driver of the clock port into each arc. The views of one corner are
written in a session with only that corner loaded.

Each data input of a timing view (every input but the clocks and the supplies) carries a ``max_transition`` of
100 ps, at every corner, and its setup checks are taken at a 100 ps input transition, its hold checks at an ideal
edge. The level above must deliver at most 100 ps at each such pin; its repair and its sign-off read the limit from
the view. The slice views had neither before commit e201780, and run T10's top put up to 1,146 ps of slew at SS on
slice inputs that no check saw (``scripts/flat_timing.tcl`` on runs S15 and T10: 155 pins over their limit).

Outline and pins
----------------

The block's outline and pin positions are the same in all views, and ``LEVEL_pins.txt`` gives the position of each
pin. Pins are placed on the routing tracks of their layer and spread evenly over their span. Buses are placed in
bit order, bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - edge
     - layer
     - order
     - span
   * - west
     - M6
     - per slice j from 0 to 7, north to south: ``desc_valid[j]``, ``desc_ready[j]``, ``desc_data[48j+47:48j]``,
       ``color_valid[j]``, ``color_data[22j+21:22j]``; 584 pins
     - from 4 um below the north-west corner to 4 um above the south-west corner
   * - east
     - M6
     - per slice j from 0 to 7, north to south: ``slot_pulse[j]``, ``grant_ready[j]``, ``grant_valid[j]``,
       ``grant_data[32j+31:32j]``; 280 pins
     - as on the west edge
   * - north, west half
     - M7
     - west to east: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``time_value``, ``core_rst_n``; 69 pins
     - from a quarter of the width to 2 um west of the centre
   * - north, centre
     - M7
     - ``core_clk``
     - the centre of the edge
   * - north, east half
     - M7
     - west to east: ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``; 74 pins
     - from 2 um east of the centre to three quarters of the width
   * - south
     -
     - no pins
     -

The pins of slices 6 and 7 are placed in the six-slice build too, at the south end of the west and east edges.

The slice is 149.148 x 98.28 um (runs S11 and S14) and has all its 276 signal pins on the edge that faces the spine, on M5.
In the slice's own view this is the south edge. The north row of the block places the slice unmirrored and the south row mirrored about the x axis. From west
to east the slice's pins are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - pins, in order
     - span, in fractions of the slice width
   * - ``desc_valid``, ``desc_data``, ``desc_ready``, ``color_valid``, ``color_data``
     - 0.04 to 0.30
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_addr``, ``reg_req_wdata``, ``time_now``, ``core_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``
     - 0.34 to 1 um west of the centre
   * - ``core_clk``
     - the centre
   * - ``scan_out``, ``reg_resp_valid``, ``reg_resp_rdata``, ``reg_ready``
     - 1 um east of the centre to 0.66
   * - ``slot_pulse``, ``grant_ready``, ``grant_valid``, ``grant_data``
     - 0.70 to 0.96

The block routes signals on M1 to M7 and may cross the slices on M6 and M7. M8 and M9 carry only the supply grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - sinks
   * - ``core_clk``
     - north centre
     - 900 MHz (1.111 ns); 100 MHz in ``shift``
     - the registers of the slices and the spine, and the 48 memories
   * - ``ring_clk``
     - north, west half
     - 100 MHz, asynchronous to ``core_clk``
     - the ring side of the ring controller

``core_clk`` is buffered at its pin and runs down to a root buffer at the centre of the spine. The root drives one
tap for each column of slices, which feeds the clock pins of the north and south slice of that column, and the root
of the tree of the spine's own registers. The taps are delayed so that the registers inside the slices arrive with
the spine's registers. The two clocks meet only in synchronizers and Gray-pointer FIFOs.

Clock insertion
~~~~~~~~~~~~~~~

The clock insertion that the packet switch and OSU mapper trees balance to is the delay from the ``core_clk`` pin of
the block to its clock sinks: every register and memory clock pin, inside the slices too. The specification limits it
to 600 ps at SS with 5% OCV. It is read from the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of
``core_clk`` in the timing views themselves, by ``scripts/clock_pin_insertion.py``, which also applies the 5% late
derate to the latest figure. The tables are without derates.

``write_timing_model`` gives a level that contains hardened blocks only the arrival at each block's clock pin, so at
the top level the tables are written again by ``scripts/handoff_timing.tcl``. It times each sink of ``core_clk`` on
the extracted top, adds to each slice clock pin the slice's own tree from the slice's view of the same corner, and
writes the earliest and latest figure into the view.

The figures below are read from the views of run S15, which are equal to those of run S14 (RTL of commit 3135a60;
the hand-off run record gives the lines). Times are in ps, rise and fall, without derate, and the last column has the 5% late derate.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - min
     - max
     - latest, derated
   * - ``pol_slice``
     - SS
     - 189.2 / 204.0
     - 255.9 / 276.9
     - 290.7
   * - ``pol_slice``
     - TT
     - 141.3 / 148.1
     - 188.8 / 198.5
     - 208.4
   * - ``pol_slice``
     - FF
     - 114.0 / 117.1
     - 150.8 / 155.1
     - 162.9

The top level's figures are the ones the packet switch and OSU mapper trees balance to. They are read the same way
from the top's views of run T12 (``make handoff`` at commit 5d5b2d0 on runs S15 and T12), in which every sink of
the six slices is counted.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - min
     - max
     - latest, derated
   * - ``dalton_pol``
     - SS
     - 335.6 / 363.1
     - 417.0 / 453.7
     - 476.4
   * - ``dalton_pol``
     - TT
     - 262.7 / 278.9
     - 328.5 / 348.0
     - 365.4
   * - ``dalton_pol``
     - FF
     - 221.3 / 227.7
     - 282.8 / 298.8
     - 313.7

The views of the updated kit (``make handoff-updated`` on the ECO'd runs K1d and K4) give, at SS, 259.1 / 279.7 ps
latest and 293.7 ps derated at the slice's clock pin, and 437.0 / 475.5 ps latest and 499.3 ps derated at the
top's; the hand-off run record gives every corner of both kits.

Port budgets
------------

Port delays count from the mean clock arrival at the top's registers, which the constraints resolve to the register
nearest that mean (``-reference_pin`` in the written SDC). The registers on port paths are placed near that mean.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 5 fF. Minimum delays are 0 ps. Times are in ps.
The top's own flow repairs the hold side of every input with a minimum delay of -15 ps, since the register that
stands for the mean moves with the corners loaded and the sinks counted (top routing record, run T11); the written
SDC and sign-off keep 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - clock
     - ``func`` in / out
     - ``shift`` in / out
     - remark
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``core_clk``
     - 500 / 500
     - 4,000 / 4,000
     - packet switch
   * - ``color_valid``, ``color_data``
     - ``core_clk``
     - out 500
     - out 4,000
     - packet switch
   * - ``slot_pulse``, ``grant_ready``
     - ``core_clk``
     - in 555
     - in 4,000
     - OSU mapper
   * - ``grant_valid``, ``grant_data``
     - ``core_clk``
     - out 445
     - out 4,000
     - OSU mapper
   * - ``time_value``
     - ``core_clk``
     - out 500
     - out 4,000
     -
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 4,000 / 4,000
     - 4,000 / 4,000
     - register ring
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk``
     - 555 / 500
     - 4,000 / 4,000
     -
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``ring_clk``
     - 555 / 500
     - 4,000 / 4,000
     -
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - held at 0
     - held at 1
     - static in each mode
   * - ``core_rst_n``, ``ring_rst_n``
     - own domain
     - at most 1,111 from the pin
     - at most 1,111
     - no hold check

In ``shift`` both clocks run at 100 MHz. The resets are asserted asynchronously and released through a
synchronizer in their own domain, so they are bounded to one core period without a hold check. The paths between
``core_clk`` and ``ring_clk`` are bounded to one core period in both directions.

Resets and test mode
--------------------

``core_rst_n`` and ``ring_rst_n`` are active low. Their minimum lengths and their effect are given in the
Dalton-POL interface document (Resets). Either reset can be asserted alone while the other domain runs. After
``core_rst_n`` is released each slice clears its memories, and ``desc_ready`` and the ring's acceptance of
requests follow when that ends, so the packet switch must wait for ``desc_ready``. ``time_value`` restarts from zero.

``test_mode`` is static: 0 in functional operation, 1 for scan test. With ``test_mode`` high the memory and
pipeline clock gates of the RTL are open, and both resets are taken straight from their pins, past the
synchronizers. ``scan_en`` selects shift and is 0 in functional operation; it also opens the clock gates that
synthesis infers from register enables, so that in a capture cycle (``scan_en`` low) those registers keep their
enables, as in the RTL. Every clock gate is open while the chains shift.

Scan
----

Every flop but the reset synchronizers is a scan flop. The chains are stitched by location after placement and
ordered by clock leaf after the tree.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - chains
     - clock
     - registers
   * - 0 to 23
     - ``core_clk``
     - slice j on chains 4j to 4j + 3
   * - 24 to 31
     - 
     - unused in the six-slice build: ``scan_in`` is not read and ``scan_out`` is tied low
   * - 32 to 34
     - ``core_clk``
     - the spine's registers
   * - 35
     - ``ring_clk``
     - the ring side of the ring controller

A slice's chains hold 1,133, 1,132, 1,133 and 1,132 flops (run S14). Each scan flop passes its inverted output
(``QN``) to the next, so a chain inverts once per flop. Chains are shifted
at 100 MHz with ``scan_en`` and ``test_mode`` high. The flops of each chain are listed in order from ``scan_in`` in
``LEVEL_scan_chains.txt``, and the top's file lists for each slice chain the slice instance and its chain number in
the slice's file.

Register ring
-------------

The block is one node of the register ring and is addressed by ``RING_ID``, 5 unless the parameter is overridden.
A message is six 16-bit flits on consecutive cycles of ``ring_clk``, followed by at least one idle cycle. Messages
for other blocks, and all responses, are forwarded to ``ring_out`` two ``ring_clk`` cycles after they arrive. A
request for the block is answered with one response message. The ring master must keep at most one request
outstanding on the whole ring, and must retry a request answered as not accepted, which happens while the core
domain is in reset or clearing its memories. The message format and the remaining cases of the protocol are in the
Dalton-POL interface document (Register ring).

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - layer
   * - ``dalton_pol``
     - ``VDD``, ``VSS``, straps 1.6 um wide at a pitch of 21.6 um
     - M9
   * - ``pol_slice``
     - ``VDD``, ``VSS``, straps 0.12 um wide at a pitch of 5.4 um
     - M5

The block has one supply at 0.63 V (SS) and no power domains. The top's grid lands on each slice's M5 straps from
M6, with denser M6 and M7 over the slices.

Each memory is taken to draw 4 mW (``fakeregfile_128x64``) or 3 mW (``fakeram_256x64``) at 900 MHz (Dalton-POL
specification, Floorplan). A slice has six and two of them, 30 mW, and the block 180 mW.

The static IR-drop limit of 3% per rail is shared as 2.0% for the top (from its M9 pins to each slice's M5 straps
and to its own cells) and 1.0% inside the slice.

At the sign-off workload (``+test=workload``, ``func`` mode, SS) one slice draws 40.24 mW, of which 34.57 mW is in
its memories, and its static drop is 0.32% on ``VDD`` and 0.29% on ``VSS`` against its 1.0% (runs S14 and S15). These are
estimates, because the memories' power is only what their Liberty and the assumption above give. The block draws
246.0 mW at the same workload, 241.4 mW of it in the six slices, and the top's static drop is 1.18% on ``VDD`` and
1.36% on ``VSS`` against its 2.0% (runs T10, T11 and T12).

Eight-slice build
-----------------

``NUM_SLICES`` selects six slices or eight, through the macro ``DALTON_POL_NUM_SLICES``.
The ports and the pin order are the same in both builds. An eight-slice build adds ``u_slice6`` and ``u_slice7``
and 16 memories, brings the ports of slices 6 and 7 into use (colors, grants, slot pulses and chains 24 to 31),
and reads 8 in ``BUILD``. Descriptors for slices 6 and 7 are then policed instead of colored red and counted in
``ERROR_COUNT``. It needs a new floorplan. With four columns of the slice (149.1 um wide), 10 um channels
and 8 um edge strips, the die becomes about 643 um wide at the same height, about 2.6 to 1, and the north pins move
with the centre of the edge. The eight-slice build has passed the testbench runs ``malformed``,
``latency`` and ``workload`` at commit 3739539. It is built as its own block, with a narrower and taller slice, in
section Eight-slice block.

Eight-slice block
-----------------

The eight-slice block ``dalton_pol8`` holds eight placements of the slice ``pol_slice8`` (module ``pol_slice``,
128.682 x 115.56 um), slices 0 to 3 in the north row and 4 to 7 in the south row, west to east, and is built on the
updated kit only. Its die is 560.88 x 279.72 um (156,889 um2, 2.01 to 1). Both outlines are those of the hand-off
views, runs E5 and F6, and the specification derives them (section Outline). ``make handoff8`` writes its views
under ``build/handoff8``, with the same files and manifest as the six-slice block. The slice keeps the released pin
order on its spine edge, over its narrower width. The hand-off is the build with the RTL mended after release 1.1,
and the figures below are its runs E5 (slice) and F6 (top).

The test ports stand beside the logic they serve, so the pin plan differs from the six-slice block's on the north
edge and adds pins on the south edge. In release 1.1, the previous hand-off, the ports stood as in the six-slice
block's table in Outline and pins, spread over the longer edges, with the north groups at a quarter of the width,
the centre, and 2 um east of the centre to three quarters of the width. The plan of the hand-off is:


.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - edge
     - layer
     - order
     - span
   * - west
     - M6
     - as the six-slice block, slices 0 to 7; 584 pins
     - from 4 um below the north-west corner to 4 um above the south-west corner
   * - east
     - M6
     - as the six-slice block, slices 0 to 7; 280 pins
     - as on the west edge
   * - north, west half
     - M7
     - west to east: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``time_value``, ``core_rst_n``; 69 pins
     - from a quarter of the width to 2 um west of the centre, leaving out 2 um each side of slice 1's chain ports
   * - north, centre
     - M7
     - ``core_clk``
     - the centre of the edge
   * - north, east of the centre
     - M7
     - west to east: ``scan_in[32]``, ``scan_out[32]``, ``scan_in[33]``, ``scan_out[33]``, ``scan_in[34]``,
       ``scan_out[34]``, ``scan_in[35]``, ``scan_out[35]``, ``scan_en``, ``test_mode``; 10 pins
     - from 2 um east of the centre, 0.96 um apart
   * - north, over slice k (0 to 3)
     - M7
     - west to east: ``scan_in[4k]`` to ``scan_in[4k+3]``, then ``scan_out[4k]`` to ``scan_out[4k+3]``; 8 pins
     - centred on the slice, 0.96 um apart
   * - south, under slice k (4 to 7)
     - M7
     - as over slices 0 to 3; 8 pins
     - centred on the slice, 0.96 um apart

Pins by edge, from its hand-off views (``make handoff8``, run F6): 584 on the west edge (descriptors and colors), 280
on the east edge (grants and slot pulses), 112 on the north edge and 32 on the south edge; the order and layer of
each pin are in ``dalton_pol_pins.txt`` of the hand-off. Insertion at the block's clock pin, read from its views with
the 5% late derate, is 534.9 ps at SS (360.7 to 459.9 ps rise, up to 509.5 ps fall), 426.9 ps at TT (287.7 to 369.4
ps) and 380.2 ps at FF (247.1 to 330.6 ps), against 600. Flat insertion at SS is 498.5 ps and flat skew 94.4 ps. The
block draws 354.3 mW at the sign-off workload and its static IR drop is 1.73% at worst, with the slices' own power
(limit 2.0% on each rail). The scan chain file lists 36 chains, 32 through the slices and 4 of the top's own, each
with its scan port pair. A slice ``pol_slice8`` alone draws 43.5 mW at the sign-off workload, with 0.32% of IR drop,
and its clock reaches its sinks 185.6 to 246.7 ps after its pin at SS (run E5).

Flat timing across both levels, with each slice copy's extraction, passes in both modes at SS and FF (run F6:
``func`` setup +8.4 ps at SS, on a slice's calendar path, and hold +6.5 ps at FF; ``shift`` setup +87.3 ps and hold
+8.2 ps). The port budgets count from the register at the mean clock arrival, which flat timing picks among the
slices' registers and sign-off among the top's own, so an input path reads up to 13 ps less setup flat than in the
block's sign-off. The block's input paths keep at least +22.2 ps of setup at sign-off, and their last cells are
SLVT where they had less than 55 ps in the flow. The ring inputs' hold is repaired against the earliest ring
register, about 44 ps before the mean at FF.

It differs from the six-slice block in these points:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - six-slice block
     - eight-slice block
   * - slices built
     - 0 to 5; the ports of 6 and 7 are tied or unread
     - 0 to 7, every port in use
   * - die
     - 479.1 x 245.2 um
     - 560.88 x 279.72 um
   * - slice
     - 149.1 x 98.3 um
     - 128.682 x 115.56 um
   * - kit
     - installed, or updated by ECO
     - updated, from synthesis on
   * - scan chains
     - 28 (24 in the slices, 4 at the top)
     - 36 (32 in the slices, 4 at the top)
   * - top scan outputs
     - buffer at each chain's last flop
     - each top chain ends at the unit nearest its scan output port, with the port's buffer beside its last flop
   * - slice clock pins
     - balanced by the clock tree stage
     - aimed by the clock tree stage so that the middle of the slice's sink window meets the middle of the top's
       own registers
   * - supply grid
     - the release's
     - straps stretched to a whole count over the wider outline, ending near every die edge and both ends of the
       spine
   * - input paths
     - repaired against sign-off's reference register, with 15 ps of hold to spare
     - also against flat timing's: hold buffers that leave less setup than the goal are removed where the hold
       keeps its margin, and the last short input paths take SLVT cells (input Vt stage)

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - top-level views
     - ``make handoff`` has written the views of both levels for the installed kit (runs S15 and T12), 25 views with
       their manifest; ``make handoff-updated`` those of the updated kit (runs K1d and K4).
   * - flat timing
     - closed: flat timing across both levels passes at SS and FF in both modes on runs S15 and T12 (``func`` hold
       at FF keeps 2.0 ps) and on the ECO'd runs K1d and K4 (setup +2.3 ps at SS, hold +3.3 ps at FF, no pin over its slew limit). An integrator who times the block flat has
       little hold margin at FF on paths from slice output registers into top registers.
   * - updated kit
     - closed: both ECO'd levels sign off at the updated kit, the slice (run K1d) and the top (run K4), with
       ``--release`` too. The top ECO's setup at SS keeps 2.3 ps, on ``request_wdata_out[55]`` of slice 0.
   * - top-level path through the view script
     - the step that writes the slices' trees into the top's view has run on runs T7, T8, T10, T11 and T12. The views' other
       figures (the scan chain file and pin order of the top) were written but not read against the netlist.
   * - eight-slice build
     - the hand-off, with the mended RTL: the slice ``pol_slice8`` signs off (run E5, 28 checks, ``--release`` 29) and
       the top ``dalton_pol8`` signs off (run F6, 29 checks, ``--release`` 30, setup +22.2 ps at SS). Flat timing passes (setup +8.4 ps
       at SS, hold +6.5 ps at FF), flat skew is 94.4 ps against 100, and the top's IR drop 1.73% against 2.0%.
       Release 1.1 (runs E1 and F2, ``--release`` too) carries the RTL before the mends.
