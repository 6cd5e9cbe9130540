Eight-slice block closed by construction
========================================

Release 1.1 signs off, but its top reaches sign-off only through five stages that edit the routed database, and each
level's route after repair stopped twice on a pin without an access point (``DRT-1231``). Release 1.2 builds the
same levels with the stage scripts of ``flow/derivative``, which move each fix to the stage where its cause lies
(specification, section Closure by construction). This record gives the causes, the fixes and the development runs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - release 1.1 stage
     - cause
     - release 1.2
   * - reroute in three attempts at both levels
     - gcell lines cut scan flops' M2 pins without an access point on one side
     - placement keeps those pins whole
   * - setup and ECO stages (repeaters, 52 nets moved up)
     - test ports up to 410 um from their slices; the test-mode reset path hidden in ``func``; repair timing new
       nets with no wire
     - test ports beside their slices, repair in the flow's mode (``test_mode`` free), long hops moved up at
       global route, repair in the router's incremental mode
   * - clock stage (slice tap delays, split leaf nets)
     - slice pins 40 ps early against the top's sinks, which spread over 104 ps; long leaf nets
     - register regions under an H-tree trunk, late branches tapped earlier, taps aimed at the middle of the
       slices' sink window, leaf clusters of 20 um and 16 sinks
   * - supply stage (M5 straps across the spine's east end)
     - straps stepped from the west edge only
     - straps from both ends of every layer
   * - flat ECO stage (403 hold buffers)
     - two reference registers for the port budgets
     - the top's registers aimed at the slices' middle; the hold stage measures both references

Pins without an access point
----------------------------

Every pin on which a route of runs E1, F1 and C1 stopped is the ``SI`` pin of an ``SDFHx1`` flop (two in the
slice's bucket pipe, one in the top's register master and one in its response FIFO). For the two slice pins,
neither their nets nor their neighbours had changed since the first route::

    [ERROR DRT-1231] Pin u_bucket_pipe.u_excess_refill.m2_length\[15\]$_DFF_P_/SI does not have access point

The router gives each of its workers a box that ends on gcell lines, 570 nm apart from the die's origin, and a
worker takes a pin whose shape crosses its box. The flop's ``SI`` pin is an M2 bar 123 nm long, and with the flop
at x = 48,438 nm the line at 49,020 nm cuts it 8 nm before its east end. The M3 tracks in the pin lie at 48,933, 48,969 and 49,005
nm, all west of the line, so the worker east of the line holds the pin but none of its access points, and stops as
soon as it rips up the net. The log shows the stop in the second search and repair pass, where a worker near a
violation rips up the nets that cross it, which is why the first route passed and the route after repair, with its
new violations, did not. All four pins have this shape: an end of the bar past a line with no M3 track between line and
end.

Every legalisation before routing is now followed by ``keep_pins_whole`` (``flow/derivative/common.tcl``), which
finds each cell whose M2 pin a line cuts so that one side holds no M3 track a via's half width inside the pin, and
flips it about its own axis, or moves it up to 24 sites along its row with up to 24 neighbours pushed, or else to the
nearest free place within three rows, inside its row piece and region. On the slice's detailed placement it flipped
980 flops and moved 455 (177 neighbours pushed), with none left, and likewise on the top. Every route after it ended
in one attempt: the slice's route after repair in runs E2 and E4 (24 and 22 min, 7 and 15 nets) and the top's in run
F3a (34 min, 1,713 nets), none with ``DRT-1231``.

Slice clock tree
----------------

Run E1's tree left the slice's sinks 213.6 to 290.1 ps after its pin (76.5 ps of skew, from
``scripts/clock_insertion.tcl``) and its registers at 50.4 ps of clock slew at TT. At the tree stage, on placement
estimates, the latest registers were the calendar's behind clock gates that the builder had tapped a level lower than
the rest (CLK at 245 ps against 190 ps for the others, registers up to 360.5 ps against a median of 305.0 ps), and
the worst register slews were on leaf nets of up to 49 um and 20 sinks that the levelling's BUFx4 delay cells
drove. The tree stage of release 1.2 builds leaf clusters of at most 20 um and 16 sinks, moves each gate whose
registers lie 10 ps or more above the median onto an earlier tree net within 40 um, and puts the levelling's delay
cells ahead of a leaf's own driver. Trials of the stage on run E1's placement, at placement estimates:

.. list-table::
   :header-rows: 1

   * - trial
     - registers after levelling (ps)
     - sinks after repair (ps)
     - worst register clock slew at SS (ps)
   * - run E1's stage
     - 286.4 to 360.5
     - 286.4 to 360.5 (74.0)
     - 52.5
   * - 20 um and 16 sinks, gates moved, delays ahead of drivers (run E2)
     - 300.1 to 340.9
     - 300.4 to 341.1 (40.7)
     - 40.0
   * - 30 um, gates and leaf buffers moved
     - 290.5 to 330.6
     - 267.5 to 330.8 (63.3)
     - 52.3, and setup at the stage -25.1 ps against -2.1
   * - 20 um and 16 sinks, SLVT gates, leaf buffers moved without bound
     - 276.8 to 330.8
     -
     -
   * - 20 um and 16 sinks, SLVT gates, gates moved 10 ps or more late, two to a net (run E4)
     - 276.8 to 316.9
     - 277.1 to 317.0 (39.9)
     - 40.2

The slice's setup at sign-off (run E2, +15.1 ps against +23.5 ps in run E1) was set by ``desc_valid`` into the
descriptor FIFO's clock gate, whose clock pin sits a gated subtree (143 ps) ahead of the registers that the port
budget counts from. The SLVT flavour of the gate takes 33.6 ps of setup on its enable at SS against 57.2 ps, so
every gate takes it before the tree. Run E4's worst setup at SS then lies on the calendar's occupancy loop (+14.9
ps, ``u_calendar.u_search.place_valid`` to ``u_calendar.occupancy[827]``), a register-to-register path that the
repair after routing did not lift to its 20 ps margin.


Top clock tree
--------------

Release 1.1's builder took the top's registers and gates from one root and left them 356.9 to 583.6 ps after the
clock pin; levelled up to their median they spread over 100 ps, with the latest sinks, top registers at 560.7 ps,
after every slice register. The trials below ran the top's tree stage on one placement of the new floorplan with run
E1's slice views (internal latency 192.3 to 276.3 ps at SS), at placement estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trial
     - registers after the builder (ps)
     - registers and slice pins at the end (ps)
   * - one root, late gates moved up without bound
     - 360.6 to 666.3
     - registers 510.2 to 784.0
   * - 20 register regions of 70 um, each with a tap and its own tree, two trunk buffers 140 um either side of the
       spine root
     - 313.6 to 618.8
     - registers 621.0 to 651.5, slice pins about 409
   * - the same with an H-tree trunk: two side trunks, a column buffer at each slice column driving its register
       taps and its slice tap
     - 273.0 to 515.6
     - registers 517.8 to 564.9, slice pins 303.4 to 305.3
   * - the same with the slice taps on the side trunks, a level above the column buffers (run F3a)
     - 276.4 to 519.2
     - registers 477.3 to 538.1, slice pins 268.6 to 274.6
   * - the same with SLVT gates, the tree's wires estimated on M7, branches moved only behind their own gate, on
       run E2's views
     - 223.9 to 424.4
     - registers 421.3 to 464.6, slice pins 200.9 to 225.7

From one root, the builder's long branches to the west end, where the crossbar's 1,100 registers sit 250 um from
the spine root, took repeaters for their length and came out up to 300 ps after the earliest. Regions under their
own taps shorten each tree, and the H-tree trunk keeps every tap about the same distance from the root: the spine
root at 114 ps, each side trunk 140 um away, each column buffer or slice tap another 70 um. The slice taps hang a
level above the register taps, since the slice's own tree is the deeper one; at the end the register regions are
delayed to meet the middle of the slices' sink window.

The rows up to run F3a estimate the tree's wires on M5. Run F3a's extraction then put its registers at 406.6 to
484.6 ps and its slice pins at 207.4 to 232.0 ps, 60 to 80 ps earlier than the tree stage had aimed at, and not by
the same amount everywhere: its flat skew came to 94.4 ps. Estimated on M7 instead, the top's routing layer, where
the router takes the long clock nets with their double spacing, the same tree stage output reads 403.0 to 476.6 ps
and 209.8 to 235.1 ps, within 8 ps of the extraction, so the stage now estimates on the level's top routing layer.
The last row was measured that way and is not comparable with the rows above it.

Run F3a's tree stage also let leaf buffers move onto nets behind other clock gates, which changes those registers'
enables, and its sign-off run failed equivalence on 1,312 registers (``g_port[0].u_input.head_data[0]``, clocked
behind gate ``_09755_`` in the synthesized netlist, hangs on the ungated tree in F3a's). A branch now moves only onto
a net behind its own gate.

Test-mode reset
---------------

Release 1.1's global route read -102.1 ps on ``core_rst_n`` in the flow's mode, where the repair could not help:
the path's time lies in wires of 105 to 130 um on M2. In run F3a, after the repair at global route and the move of
21 nets up to M6 and M7, a session of its own read +44.8 ps on it in ``shift`` mode. Sign-off's
``slack`` in ``shift`` at SS on F3a's final database reads +88.8 ps on that path (``core_rst_n`` to ``_18294_/ENA``),
against -82.9 ps before release 1.1's ECO stage. A repair in ``shift`` mode inside the same session as the flow's was
tried first: the constraints read over the flow's could not replace the port budgets' reference registers, and
that session read -90.8 ps where sessions of their own read +21.9 ps (the flow's mode) and +44.8 ps (``shift``).
The stage now repairs in the flow's mode only, and ``make top8-modes`` reads each sign-off mode in a session of its
own.

Scripts
-------

The derivative's stages are the scripts of ``flow/derivative``: each is a sequence of tool commands with its
settings from ``flow/derivative.mk``, and the procedures that more than one stage uses stand in
``flow/derivative/common.tcl``, which also loads the updated kit. No script redefines ``source`` or a released
procedure; the released procedure files (``flow/report.tcl``, ``flow/clock_levelling.tcl``, ``flow/netlist_trace.tcl``,
``flow/scan_order.tcl``, ``flow/slice_geometry.tcl``, ``flow/view.tcl``) are read as they are. ``duplicates`` on
``flow/derivative`` lists six pairs: the opening lines of the two repair stages, the tree stages' leaf census, and
four pairs of like shape only. Against the whole tree it also lists each derivative script against the released
script it was written from, since the released levels keep their scripts unchanged. Release 1.1's loader and patch
stages (``flow/derivative_*.tcl``) are gone from main and stay at commit 77fb64a.

Development runs
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - run
     - scripts
     - result
   * - E2
     - slice, commit 14a98f0's tree stage before its gate bounds (gates moved, RVT gates)
     - SIGNOFF PASS, 29 checks: setup +15.1 ps at SS (``desc_valid`` into a clock gate), hold +6.4 ps, clock slew
       38.4 ps at TT, own skew 44.7 ps, insertion 268.9 ps, IR 0.26%, 40.6 mW; stages 69 min at 7 threads
   * - E4
     - slice, commit 85503a8 (SLVT gates, bounded moves)
     - SIGNOFF PASS, 29 checks: setup +14.9 ps at SS (calendar occupancy loop), hold +9.3 ps, clock slew 38.8 ps at
       TT, own skew 38.3 ps, insertion 239.9 ps, IR 0.26%, 40.6 mW, mutants 29 of 30 and control 20 of 20; view
       latency 182.9 to 228.5 ps at SS; stages 78 min at 7 threads on a shared machine
   * - F3a
     - top on E2's views, tree stage before the fixes above
     - routed in one attempt (detailed route 35 min, route after repair 34 min at 7 threads); SIGNOFF FAIL: equivalence
       (1,312 registers, cause above), RTL and gate-level runs, and with them power and IR drop, since the workload
       fails on the netlist; setup -0.6 ps at SS on two grant skid registers (``grant_ready[7]``), hold +13.9 ps at
       FF, ``shift`` setup +88.8 ps on the test-mode reset path; clock slew 38.1 ps at TT; DRC, LVS and routing
       passed; flat insertion 500.9 ps and skew 94.4 ps with run E2's slice, the top's own sinks 406.6 to 484.6 ps
       and the slice pins 207.4 to 232.0 ps
   * - F4
     - top on E4's views, commit 203213a
     - tree stage: slice pins 203.4 to 228.2 ps and the top's registers 405.5 to 431.2 ps at the stage's end (M7
       estimates), inside the slices' sink window of 386.3 to 456.7 ps from E4's views; global route after repair:
       +1.6 ps in the flow's mode, and in sessions of their own +15.0 ps in ``func`` (a grant skid register) and -1.2 ps
       in ``shift`` (``core_rst_n`` to ``g_port[0].u_input.head_valid``), where run F3a's global route read +44.8 ps
       and its sign-off +88.8 ps; detailed route 44 min, no violation; on its extraction before repair, setup -0.4 ps
       and hold -13.8 ps in the flow's mode, the two reference registers 1.4 ps apart at SS and 17.3 ps at FF, so
       the hold margin rose to 19.3 ps and the repair changed 2,424 cells and 4,837 nets; their route was running
       when this record was written

Open
----

- ``make signoff8`` from a clean checkout in one part, timed, had not run on the release 1.2 scripts; run C2 later
  did (run record RTL mends after release 1.1).
- The slice's setup at SS is +14.9 ps (run E4) against the goal of +20 ps, on the calendar's occupancy loop.
- The top has not been built and signed off on the current tree stage; flat timing, the views and the hand-off of
  release 1.2 are not written.
- The taps are aimed at SS. In run F4 the top's mean clock arrival lies 1.4 ps from the flat one at SS and 17.3 ps
  after it at FF, since the slices' own tree and the top's trunk scale differently between the corners, and the
  hold stage's margin of 19.3 ps then buffered many of the top's inputs.
