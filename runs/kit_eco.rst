Kit update by ECO
=================

The late kit release bans the XOR2 and XNOR2 families and the inverters below x2 in every Vt, and raises the
capacitance of M2 to M5 by 10%. ``make kit-update`` builds that kit under ``build/kit`` from the installed one, and
``make kit-check`` compares the two. The ECO then takes each frozen routed level onto it with ``make eco-slice`` and
``make eco-top``, and each result has its own sign-off configuration (``signoff/pol_slice_eco.toml``,
``signoff/dalton_pol_eco.toml``) with the level's locked limits, the updated corners and a ``[frozen]`` table.

Updated kit (run K0)
--------------------

Run K0 is ``make kit-update`` and ``make kit-check`` at commit fd78012. The script reads the 45 Liberty files that
the flow reads (AO, INVBUF, OA, SIMPLE and SEQ, at SS, TT and FF, for LVT, RVT and SLVT), the extraction rules and
the platform's layer RC file.

.. list-table::
   :header-rows: 1

   * - file group, each Vt and corner
     - cells before
     - cells after
     - removed
   * - INVBUF
     - 37
     - 34
     - ``INVx1``, ``INVxp33``, ``INVxp67``
   * - SIMPLE
     - 56
     - 50
     - ``XOR2xp5``, ``XOR2x1``, ``XOR2x2``, ``XNOR2xp5``, ``XNOR2x1``, ``XNOR2x2``
   * - AO, OA, SEQ
     - 42, 34, 33
     - unchanged
     - none

Every kept cell is equal, line for line, to the installed one. In the extraction rules the coupling and fringe
capacitance of every row of a wire on M2 to M5 is multiplied by 1.1 (1,240 rows: 244 on M2, 304 on M3, 340 on M4,
352 on M5), and distances, resistances and the rows of other layers are unchanged. For example, M3 over M2 at the
smallest spacing goes from 8.9604e-05 to 9.85644e-05 (coupling) and from 1.92767e-05 to 2.12044e-05 (fringe). The
layer RC file that the flow's estimates read changes as follows:

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance before
     - capacitance after
   * - M2
     - 0.184542
     - 0.202996
   * - M3
     - 0.153955
     - 0.16935
   * - M4
     - 0.189434
     - 0.208377
   * - M5
     - 0.171593
     - 0.188752

M1, M6 and M7, every resistance and the via lines are unchanged. The file's average wire values
(``set_wire_rc -signal`` and ``-clock``) are not layer entries and stay as installed, so a net that the ECO repair
estimates from placement is about 10% light. Its routed nets are timed on the updated extraction. The kit check
printed ``kit check: PASS``. On the committed bad inputs it fails as it should: with an ``INVx1`` left in the Liberty
(``tests/cases/kit_banned_left``, one fault) and with M6 raised in both the rules and the layer RC file
(``tests/cases/kit_m6_raised``, two faults). The netlist scan ``scripts/banned_cells.py`` fails on
``tests/cases/banned_one.v``, which holds one ``XOR2x2``.

Frozen slice
------------

The slice ECO starts from ``build/pol_slice/6_final.odb`` of the release run at commit 2fcc972, whose sign-off run
(``build/signoff/pol_slice``) ended FAIL on three checks: setup in ``func`` at SS (-35.3 ps, 490 endpoints, TNS
-6.779 ns, from ``u_calendar.u_search.place_valid`` to ``u_calendar.occupancy[371]``), one M4 spacing fault beside
a parameter memory, and the RTL comparison (3,044 of 4,521 registers). ``make eco-count`` found these banned cells in
its netlist (34,208 instances):

.. list-table::
   :header-rows: 1

   * - cell
     - LVT
     - RVT
     - SLVT
   * - ``INVx1``
     - 4
     - 2,349
     - 103
   * - ``XNOR2x2``
     - 0
     - 1,208
     - 52
   * - ``XOR2x2``
     - 0
     - 510
     - 11

That is 4,237 banned cells, 12% of the slice. No ``INVxp33``, ``INVxp67``, x1 or xp5 XOR2 and XNOR2 occur, because
the flow's own don't-use list already holds every ``xp`` cell. The top's netlist did not exist yet.

The two loops before the change
-------------------------------

``make eco-loops`` times the frozen slice at SS in ``func`` mode on its own extraction, once with the installed
rules and once with the updated ones. With the installed rules it gives the sign-off run's worst setup slack to the
tenth of a picosecond (-35.3 ps).

.. list-table::
   :header-rows: 1

   * - path, setup at SS
     - installed rules (ps)
     - updated rules (ps)
   * - bucket pipe, E stage into ``u_bucket_pipe.wb_word``
     - +22.7
     - +11.3
   * - bucket pipe, ``wb_word`` through the forward back into ``wb_word``
     - +63.3
     - +58.8
   * - calendar, ``u_calendar.u_search`` into the held wheel write (``held_entry``)
     - -17.1
     - -32.7
   * - calendar, ``u_calendar.u_search`` to any endpoint (``occupancy``)
     - -35.3
     - -53.7
   * - whole slice, WNS and TNS
     - -35.3 and -6,779
     - -53.7 and -21,219

The capacitance rise costs the E stage into the write-back word 11.4 ps and the search-to-write path 15.6 to
18.4 ps. The calendar search was already the slice's worst path before the kit changed.

Slice ECO (run K1)
------------------

Run K1 is ``make eco-slice`` at commit f1b62d5 on four threads. Its stages are scripts on the frozen database:

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - result
   * - ``1_replace``
     - each ``INVx1`` becomes an ``INVx2`` of its Vt, each XOR2 a ``NOR2x1`` into an ``AOI21x1``, each XNOR2 a
       ``NAND2x1`` into an ``OAI21x1``, and only these cells are legalized
     - 2,456 inverters resized, 1,781 gates replaced by 3,562 (``eco_xor*``, ``eco_xnor*``), largest move 2.2 um,
       8,286 nets to route, 6 s
   * - ``2_repair``
     - slew, then setup by sizing, then hold at a 6 ps margin, on the frozen wires extracted with the updated rules
     - setup -51.0 ps (TNS -19,923 ps) before, +0.3 ps after; 20 slew buffers on 17 nets, 112 cells resized (96 of
       them to a faster Vt), no hold endpoint under the margin, 86 s
   * - ``3_route``
     - detailed route with the flow's settings
     - the first attempt stopped after 37 minutes, in its third iteration with 902 violations, on ``DRT-1231`` at
       ``u_calendar.u_state.has_entry[403]/SI``, and the second attempt had not ended when this record was written
   * - ``4_fill``, ``6_final``
     - fillers, database, netlists, extraction with the updated rules
     - not reached

Setup is repaired by sizing alone, because the resizer rebuffers along the global routes of a routed database
and can stop (``RSZ-0074``) on a net whose cells the replace stage moved. Pin swaps and buffer removal stay off,
as in the frozen flow, because they change the nets of cells that keep their place. The repair's slack rests on the
frozen wires for every net that kept its pins, and on placement estimates for the nets of new cells, so it is an
estimate until the routed design is extracted.

Route once (run K1a)
--------------------

The stages first routed after the replace stage too, and repaired on that route's extraction. Run K1a tried this
order at commit fd78012 on a stand-in for the frozen slice, taken before the frozen slice existed. The stand-in was
the release run's detailed route (commit 2fcc972) before its repair, filled and finished in a scratch folder, with
the same 4,237 banned cells. The
replace stage ran as in run K1. The detailed route then stopped once at pin access::

    [ERROR DRT-1231] Pin u_desc_fifo.entries\[0\]\[1\]$_DFF_P_/SE does not have access point

and on the second attempt, with that net's wires removed, it assigned tracks to every net and was at half of its
first iteration after 5.5 minutes, with 3,529 violations. A detailed route of this database therefore costs about
as much as the flow's own (50 minutes on six threads), however few nets changed. Run K1a was stopped there, and the
ECO now routes once, after the repair (commit f1b62d5). On the same stand-in that repair took setup at the updated
kit from -49.2 ps to +0.5 ps with 147 cells resized.

Frozen and ECO slice compared
-----------------------------

Run K1 did not reach a routed database, so its column gives the repaired database before the route
(``build/pol_slice_eco/2_repair.odb``), compared with the frozen one by the report stage's own comparison, and the
repair stage's timing. That timing is an estimate (frozen wires at the updated rules, placement estimates for new
nets) and is no sign-off figure. The frozen column is the release run's sign-off, with insertion and skew from
``scripts/clock_insertion.tcl`` on its extraction and the SLVT share counted in its database.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (release run)
     - ECO (run K1, before its route)
   * - banned cells
     - 4,237
     - 0 in the database (the replace stage checks), netlist scan not run
   * - cells added, removed, resized, moved
     -
     - 3,582, 1,781, 2,514, 972
   * - nets whose wires differ from the frozen ones
     -
     - 10,275 (the route then routes every net)
   * - setup WNS at SS, ``func`` (ps)
     - -35.3
     - +0.3 (estimate)
   * - setup WNS at FF, ``func`` (ps)
     - +140.9
     - not measured
   * - hold WNS at SS and FF (ps)
     - +33.0 and +11.2
     - no endpoint under the 6 ps margin (estimate)
   * - worst slew, SS (ns, limit 0.32)
     - 0.256, no pin over
     - 17 nets over the repair's 20% slew margin, buffered
   * - clock insertion and skew, SS (ps)
     - 271.3 and 44.3
     - not measured; no cell on the 478 clock nets changed
   * - SLVT share
     - 5.3% (1,810 of 34,200 cells)
     - 5.4% (1,962 of 36,001 cells)
   * - bucket E stage into ``wb_word``, setup at SS (ps)
     - +22.7 (+11.3 at the updated rules)
     - not reported separately; no setup endpoint under 0
   * - calendar search into the held write, setup at SS (ps)
     - -17.1 (-32.7 at the updated rules)
     - not reported separately; no setup endpoint under 0

Not run
-------

- The sign-off run of ``signoff/pol_slice_eco.toml`` was not made, so the slice ECO has no verdict. Its ``[frozen]``
  exceptions (``build/pol_slice_eco/frozen_except.toml``) are written by the report stage.
- The top ECO (run K2) was not run, because the frozen top was not built in time. Its banned cells are not counted.
- The own checks on the ECO'd levels (flat timing, scan flush, the level targets) were not run. IR drop was not
  read for the ECO.
- Run K1's route, fill, final extraction, GDS, slice views (LEF, Liberty at SS, TT and FF) and report had not ended,
  so setup and hold at the updated extraction, slew, insertion, skew and the loops after the ECO are not measured.

Slice ECO on run S14 (run K1b)
------------------------------

Run K1b is ``make eco-slice eco-loops`` on four threads, from the signed-off slice of run S14 (commit 3135a60),
with the setup repair given the frozen flow's 20 ps margin (commit 65585ee). The banned cells counted by
``scripts/banned_cells.py`` in the frozen netlists:

.. list-table::
   :header-rows: 1

   * - level
     - INVx1
     - XNOR2x2
     - XOR2x2
     - in all
   * - ``pol_slice``, run S14
     - 2,545
     - 1,301
     - 436
     - 4,282 of 34,413 instances
   * - ``dalton_pol``, run T8
     - 1,303
     - 12
     - 27
     - 1,342 of 15,387 instances

The two loops on S14 before any change, from the frozen wires extracted with each kit's rules (``eco-loops``):

.. list-table::
   :header-rows: 1

   * - path, setup at SS (ps)
     - installed kit
     - updated kit
   * - bucket E stage into ``wb_word``
     - +35.6
     - +23.6
   * - ``wb_word`` to itself
     - +48.8
     - +33.7
   * - calendar search into the held write
     - +42.3
     - +26.3
   * - calendar search to any endpoint
     - +39.6
     - +18.9
   * - worst setup of the slice
     - +22.9
     - +2.8

So the frozen slice of run S14 still meets setup at the updated rules by 2.8 ps before any cell is replaced.

The stages ran to the end. The repair met setup at +20.0 ps in its own view, on the frozen wires extracted with the
updated rules. The route stopped after 39 minutes on a pin without access point (``DRT-1231``), and the second
attempt routed in 62 minutes with no marker. The scan of the final netlist finds no banned cell (36,177 instances),
and the report against the frozen slice gives 3,501 cells added, 1,737 removed, 2,592 resized and 1,018 moved, with
10,386 nets routed again.

The final extraction does not meet timing: setup is -488.9 ps at SS (TNS -8,807 ps, endpoint
``u_calendar.visit_offset[2]``) and -0.9 ps at FF, hold is +7.1 ps, and 199 pins break the slew limit, the worst at
949 ps. Most of the worst slews are on nets that feed the two new cells of a decomposed XOR or XNOR (``eco_xor*_in``
and ``eco_xor*_out``). The SLVT share after the ECO is 6.7%.

The cause was read on the databases after this record was first written (run K1c below): the pin count of those
nets rose only a little (``net7886``: 33 pins frozen, 35 after the ECO), but their routed length rose fivefold
(``net7886``: 65.5 um frozen, 352.8 um in K1b; ``net7817``: 118.1 um and 349.1 um), and their extracted capacitance
with it (12.3 fF and 60.4 fF). The replace stage had cleared the wires of 10,386 nets and routed them again
incrementally beside the frozen wires of the others, and that incremental route took long detours. The repair had
timed the same nets on placement estimates and read -2.7 ps before it, so it never saw the detours.

Not run on K1b: its sign-off run (started and stopped to free the cores for CI, since the timing above already
fails), the own checks, IR drop and the top ECO (run K2) on T8.

Slice ECO with a fresh route (run K1c)
--------------------------------------

Run K1c is ``make eco-slice`` on four threads at commit f8d75ce, from the frozen slice of run S14. Run S15, built
at the chain-walk fix (commit 73d75c9), wrote the same DEF, netlist, views and extraction (its DEF and netlist are
byte-equal to S14's, its extraction equal but for the date line), so K1c is the ECO of S15 as well. The stages are
now the replace stage, then the frozen flow's route stages on the updated kit:

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - result
   * - ``1_replace``
     - as in run K1; no wire is mended here
     - 2,545 ``INVx1`` resized (RVT 2,423, SLVT 118, LVT 4), 1,301 ``XNOR2x2`` (RVT 1,233, SLVT 68) and 436
       ``XOR2x2`` (RVT 420, SLVT 16) replaced, 6,019 cells placed or resized, 3 s
   * - ``5_1_global_route`` (``flow/eco_global_route.tcl``)
     - clears the wires of every signal and clock net, then the frozen flow's global route (an overflow stops it)
       and repair at its parasitics with the updated layer RC: slew, setup with a 20 ps margin (sizing, buffering
       and pin swaps; no frozen cell removed or cloned), hold with a 6 ps margin; only changed cells are legalised
     - 35,063 nets cleared; setup -111.4 ps (TNS -5,124 ps) at SS before repair, +9.8 ps after; 68 slew buffers on
       35 nets, 101 setup buffers, 514 cells resized (487 of them to another Vt), 8 hold buffers; 683 cells new,
       resized or moved; 322 s
   * - ``5_2_detail_route``
     - detailed route with the flow's settings
     - first attempt, no marker, 64 min
   * - ``5_3_repair`` (the frozen flow's ``flow/repair.tcl`` through ``flow/eco_frozen_stage.tcl``)
     - extraction with the updated rules, then the frozen repair stage
     - setup +3.1 ps at SS and hold +5.4 ps at FF before repair; 12 slew buffers on 15 nets, 2 setup buffers, 29
       cells resized, no hold endpoint under the margin; 16 cells changed, 35 nets to route; 64 s
   * - ``5_4_reroute``, ``5_5_fill``, ``6_final``
     - route of the repaired nets, fill, database, netlists, extraction with the updated rules
     - first attempt, no marker, 38 min; 25 s
   * - report (``flow/eco_report.tcl``), views
     - timing at SS and FF in each mode on the final extraction; LEF and Liberty at SS, TT and FF
     - ``func``: setup +14.4 ps at SS, hold +5.2 ps; ``shift``: hold +11.7 ps; no slew, capacitance or fanout
       violation at the kit's limits

The first sign-off run of ``signoff/pol_slice_eco.toml`` on K1c (commit f8d75ce, 29 min) ended FAIL on four
checks. Three of them could not read the frozen synthesized netlist, which is the reference of ``size``, ``equiv``
and ``gatesim``: it still holds ``INVx1``, ``XOR2x2`` and ``XNOR2x2``, and the updated kit has no model of them.
``make kit-banned`` now writes the installed models of the banned cells, each marked ``dont_use``, and the ECO
configurations give them as ``extra_lib`` (``scripts/kit_banned_models.py``; it stops if a banned cell has no model).
The ECO'd netlist still holds no banned cell. The fourth is a real miss: clock slew at TT is 72.7 ps on five
registers (``u_calendar.served_slot[5]``, ``served_slot[2]``, ``debit_service[2]``, ``[3]`` and ``[6]``), against
60 ps. The frozen slice's worst is 47.6 ps. All five hang on one leaf net, ``clock_leaf_delay_21_net_08466`` (a
``BUFx4`` and six registers), which the fresh route took from 72.0 um (M4 48.5 um, M3 7.1 um) to 105.1 um (M4
43.2 um, M3 33.7 um, M2 18.2 um): the new cells around the calendar's registers crowd the pins, and the route
reaches them on M2 and M3. No cell of the tree changed. An own run of OpenSTA at TT on the final extraction gives the
same 72.714 ps. Every other check passed, among them frozen (7 of 7, with 2,770 excepted start cells), slack at every
corner and mode, routing, DRC, LVS, IR drop and power.

After K1c ended, a picture target for the ECO'd slice, run with the default frozen path, started the slice ECO
again, and an ``eco-top`` started meanwhile did the same with K1c's frozen path. Both rewrote ``1_replace`` and
``5_1_global_route`` and were stopped in their detailed routes. Their logs give K1c's figures exactly (6,019 cells;
-111.4 ps before repair, +9.8 ps after, 683 cells changed), the later stage files were stamped again by hand in
order, and the logs of K1c's first detailed route are lost (its time, 64 min, was read before). K1c's final
database, views and reports are the ones that the sign-off runs read.

The comparison against the frozen slice counts 3,665 cells added, 1,737 removed, 2,792 resized and 1,033 moved,
and 28,315 nets whose wires differ, since every net was routed again.

The second sign-off run (commit 214334c tree, with the banned cells' models as ``extra_lib``, 46 min on two jobs)
ends SIGNOFF FAIL with 28 checks passed and only ``clocks`` failed, on the same five registers: ``size``, ``equiv``
and ``gatesim`` now pass. The miss is in ``signoff/pending``. The ECO'd slice draws 40.41 mW (40.24 mW frozen), and
its static drop is 0.32% on VDD and 0.29% on VSS, as before.

Top ECO on run T9 (run K2)
--------------------------

Run K2 is ``make eco-top`` on eight threads at commit f8d75ce, from top run T9 and on K1c's slice views. T9 is the
frozen top before the hold stage that made run T10; T10 differs from it by three hold buffers and six rerouted nets.
The ECO's report and its sign-off run compare K2 with a copy of T9 (``-D frozen=`` a snapshot of T9), since the
top's build folder holds T10.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``1_replace``
     - 1,303 ``INVx1`` resized (RVT 1,295, SLVT 5, LVT 3), 27 ``XOR2x2`` and 12 ``XNOR2x2`` replaced, 1,381 cells
       placed or resized, 5 s
   * - ``5_1_global_route``
     - 16,610 nets cleared; setup -23.2 ps and hold -21.1 ps before repair, +5.1 ps and +6.7 ps after; 41 slew
       buffers on 44 nets, 1 setup buffer, 52 cells resized, 2 hold buffers; 102 cells changed; 86 s
   * - ``5_2_detail_route``
     - first attempt, no marker, 36 min
   * - ``5_3_repair``
     - setup +29.5 ps and hold +2.6 ps before repair; 25 slew buffers on 67 nets, 1 hold buffer; 46 cells changed,
       92 nets to route; 41 s
   * - ``5_4_reroute``, fill, final
     - first attempt, no marker, 29 min; 24 s
   * - report
     - ``func``: setup +29.5 ps, hold +4.1 ps; ``shift``: setup +108.5 ps, hold +6.0 ps; no slew, capacitance or
       fanout violation; 148 cells added, 39 removed, 1,378 resized, 502 moved, 12,630 nets with other wires

The sign-off run of ``signoff/dalton_pol_eco.toml`` on K2 (29 min 35 s on eight jobs) ends SIGNOFF FAIL with 28
checks passed: setup +23.6 ps and hold +5.6 ps at every corner and mode, frozen, crossings, equiv, rtl, DRC, LVS,
routing, clocks, IR drop (1.19% on VDD, 1.37% on VSS) and power (247.0 mW) among them. Two checks fail:

- ``macros``: the top's database still holds the frozen slice's abstract, which the replace stage read with the
  frozen top, while the configuration names the ECO'd slice's LEF. They differ in 11 places: the obstruction on
  each of LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M5 ends at y = 98.213 um in the frozen abstract and at
  98.069 um in the ECO'd one (the macro's log in the sign-off run lists the boxes). The frozen obstruction covers the
  ECO'd one, so the top was routed against the larger of the two. The ECO stages do not yet put the ECO'd slice's
  abstract into the top.
- ``levels``: the slice ECO's own sign-off run ends FAIL (the clock slew above).

Slice ECO that keeps the frozen clock wires (run K1d)
-----------------------------------------------------

Run K1d is ``make eco-slice`` on four threads at commit e201780, from the frozen slice of run S15 (the default
frozen path, ``build/pol_slice``). It differs from K1c in one place: ``5_1_global_route`` clears the wires of the
signal nets only, and the 443 clock nets keep the frozen slice's wires, since no cell of the tree changes. The slice
views are written by ``flow/view.tcl``, which the frozen slice's views use too (see the top routing record, run
T11): each data input carries a ``max_transition`` of 100 ps, and its setup checks are taken at that transition.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``1_replace``
     - as in K1c: 2,545 ``INVx1`` resized, 1,301 ``XNOR2x2`` and 436 ``XOR2x2`` replaced, 6,019 cells placed or
       resized, 3 s
   * - ``5_1_global_route``
     - 34,620 signal nets cleared, 443 clock nets kept; setup -107.7 ps (TNS -3,832 ps) at SS before repair,
       +0.8 ps after; 60 slew buffers on 28 nets, 479 cells resized (463 of them to another Vt); 600 cells new,
       resized or moved; 284 s
   * - ``5_2_detail_route``
     - first attempt, 0 markers after 75 min
   * - ``5_3_repair``
     - setup -1.2 ps at SS and hold +4.9 ps at FF before repair; 9 slew buffers on 11 nets, 1 buffer to split
       loads, 62 cells resized, no hold endpoint under the margin; 12 cells changed, 27 nets to route; 78 s
   * - ``5_4_reroute``, ``5_5_fill``, ``6_final``
     - first attempt, 0 markers after 32 min; 23 s
   * - report
     - ``func``: setup +18.6 ps at SS, hold +5.0 ps; ``shift``: hold +12.6 ps; no slew, capacitance or fanout
       violation; SLVT share 7.9%; 3,604 cells added, 1,737 removed, 2,804 resized and 1,025 moved, 31,486 nets
       with other wires

The sign-off run of ``signoff/pol_slice_eco.toml`` on K1d (two jobs, with the two rows of the slice ECO's clock
slew and the top ECO's frozen abstract taken out of ``signoff/pending``, since nothing failed under the first one)
ends SIGNOFF PASS with 29 checks passed: setup +18.6 ps and hold +5.0 ps at every corner and mode, clocks (worst
clock slew 49.1 ps against 60 at TT), frozen (7 of 7, 2,762 changes excepted), electrical, DRC (0 markers judged),
LVS, routing, IR drop 0.32% and power 40.40 mW. A first sign-off run on K1d was stopped when it reported that
nothing failed under the clock slew row any more.

After K1d ended, a fix to the replace stage (``flow/eco_replace.tcl`` deletes the temporary copy of the slice
abstract at the top, see run K3) made ``make eco-top`` start the slice ECO again, since the script is the slice's
replace stage too; a later ``make eco-top`` started it once more for a cause that was not found. Each time the
slice's ``1_replace`` and ``5_1_global_route`` were written again and the run was stopped in the detailed route.
Their logs give K1d's figures exactly (6,019 cells; -107.7 ps before repair, +0.8 ps after, 600 cells changed),
the later stage files were stamped again by hand in order, and the final database, views and reports are K1d's,
which the sign-off run read. The logs of K1d's own first two stages are lost; the figures above were read from
them before.

Top ECO on run T11 (run K3)
---------------------------

Run K3 is ``make eco-top`` on eight threads at commit e201780, from top run T11 and on K1d's views. Two changes
against K2 answer its sign-off misses: the replace stage reads the ECO'd slice abstract as a library of its own and
swaps every slice placement to it, so the database no longer holds the frozen abstract, and the signal nets are
routed afresh while the clock nets keep the frozen wires, as in K1d.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``1_replace``
     - 6 slice placements on the ECO'd abstract; 1,319 ``INVx1`` resized (RVT 1,311, SLVT 5, LVT 3), 27
       ``XOR2x2`` and 12 ``XNOR2x2`` replaced, 1,397 cells placed or resized, 5 s
   * - ``5_1_global_route``
     - 16,953 signal nets cleared, 840 clock nets kept; at global-route parasitics in the flow's own mode setup
       -66.0 ps before repair and -45.7 ps after, on ``scan_out[14]`` from slice 3's ``scan_out[2]``, whose ECO'd
       view is 24 ps slower than the frozen one, against a reference register that the two loaded corners put
       early; 40 slew buffers on 30 nets, 48 cells resized, 4 hold buffers; 74 cells changed; 85 s
   * - ``5_2_detail_route``
     - first attempt, 0 markers after 44 min
   * - ``5_3_repair``
     - extracted: setup +4.0 ps at SS and hold -2.6 ps at FF (``u_slot.slot_stage[0]``) before repair; 40 slew
       buffers on 37 nets, 8 cells resized, 4 hold buffers; 45 cells changed, 87 nets to route; 47 s
   * - ``5_4_reroute``
     - first attempt, 0 markers after about 27 min
   * - report before the hold stage
     - ``func``: setup +13.1 ps, hold **-16.3 ps** at FF on ``u_ring.data[8]`` (and -5.8 ps on
       ``u_ring.address[8]``), the ring's free-branch launch into a gated capture that the reroute moved, as in
       run T9; ``shift``: setup +49.2 ps, hold +8.5 ps
   * - ``5_5_hold``, ``5_6_hold_route``, ``5_7_fill`` (commit 39589a6)
     - the frozen top's hold stage on the rerouted extraction with the updated rules: 2 endpoints under its
       margin, 1 hold buffer, 5 nets routed on the first attempt in 35 min; fill
   * - report
     - ``func``: setup +13.1 ps at SS, hold +5.4 ps; ``shift``: setup +49.8 ps, hold +8.4 ps; no slew, capacitance
       or fanout violation; SLVT share 7.0%; 168 cells added, 39 removed, 1,356 resized and 533 moved, 14,768
       nets with other wires

The GDS of the first K3 stopped: KLayout reads every LEF beside the DEF, and found the slice twice, in the slice
ECO's abstract and in the copy that the replace stage had left in the top ECO's folder. The replace stage now
deletes its copy once read (commit 39589a6). Its database does not change with that, so the top ECO's stage files
were stamped again by hand and the new stages, the GDS and the report were run from the commands that ``make -n
eco-top`` printed, since each ``make eco-top`` after the script change started the slice ECO again (see run
K1d).

The sign-off run of ``signoff/dalton_pol_eco.toml`` on K3 (six jobs, tree of commit 39589a6, 45 min) ends SIGNOFF
FAIL with 29 checks passed and one failed, ``clocks``: clock slew at TT is 60.529 ps against 60 ps on one pin,
``u_crossbar.g_slice[5].g_built.output_data[10]$_DFF_P_/CLK``, in both modes; the frozen top's worst, on the same
pin, is 47.9 ps (run T11). The clock nets kept the frozen wires, and the cause of the rise was not traced. The
other checks pass: ``macros`` (the ECO'd slice abstract is now the one in the database), ``levels`` (the slice ECO
signs off), frozen (7 of 7, 572 changes excepted), slack (setup +12.7 ps, hold +5.4 ps, every corner and mode),
electrical (slice inputs at most 79.7 ps at SS against 100), crossings, equiv, rtl, DRC, LVS, routing, IR drop
(1.19% on VDD, 1.36% on VSS) and power (247.0 mW). The miss is now a row of ``signoff/pending``; no sign-off run
was made with it there, and ``--release`` was not run on K3.

Top ECO on run T12 (run K4)
---------------------------

Run K4 is ``make eco-top`` on eight threads at commit 5d5b2d0, from top run T12 and on K1d's views. Its stages are
K3's, and its hold stage is T12's (``flow/hold.tcl``): slice outputs whose view slew exceeds 140 ps are buffered at
their pins, clock nets with a register or clock gate over 40 um from their driver take the tree's double spacing,
and hold is repaired with 12 ps to spare. The cause of K3's clock slew miss was read first: the sink
``u_crossbar.g_slice[5].g_built.output_data[10]`` lies 54.5 um from its leaf driver, the ECO kept the wires of its
clock net unchanged through every stage, and the signal nets routed again beside it raised the net's coupling from
6.08 to 9.12 fF (top routing record, run T12). T12 gives that net and six others the double spacing before the ECO.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``1_replace``
     - 6 slice placements on the ECO'd abstract; 1,311 ``INVx1`` RVT, 5 SLVT and 3 LVT resized, 27 ``XOR2x2`` and
       12 ``XNOR2x2`` replaced, 1,397 cells placed or resized
   * - ``5_1_global_route``
     - 17,243 signal nets cleared, 840 clock nets kept; setup -65.1 ps before repair and -44.8 ps after at global
       route, on ``scan_out[14]``, as in K3; 37 slew buffers on 29 nets, 58 cells resized, 3 hold buffers; 81 s
   * - ``5_2_detail_route``
     - first attempt, 0 markers after 48 min
   * - ``5_3_repair``
     - extracted: setup -15.4 ps in the flow's own mode before repair; 38 cells changed, 71 nets to route; 43 s
   * - ``5_4_reroute``
     - first attempt, 0 markers after 26 min
   * - ``5_5_hold``
     - extracted: setup **-32.7 ps** at SS on ``u_reg_master.g_slice[0].g_built.request_wdata_out[55]`` (and
       -20.8 ps on slice 3's), hold +5.8 ps; 52 slice outputs buffered at their pins (the ECO'd slice's outputs,
       others than T12's 49), no clock net left to space, 54 endpoints under the 12 ps hold margin, 49 hold
       buffers; 101 cells changed, 202 nets to route; 29 s
   * - ``5_6_hold_route``
     - first attempt, 0 markers after 26 min
   * - ``5_7_setup`` (commit eb15e9e)
     - the frozen flow's repair stage once more, on the hold route's extraction with the updated rules: 4 slew
       buffers on 4 nets, one of them the 32.6 fF net of the repair buffer ``wire11993`` that ends both failing
       paths, and one cell swapped to a faster Vt; the resizer's setup estimate went from -32.7 to +2.5 ps after
       the slew buffers and +25.1 ps after the swap; 4 cells changed, 8 nets to route; 39 s
   * - ``5_8_setup_route``, ``5_9_fill``
     - first attempt, 0 markers after 25 min; fill 12 s
   * - report
     - ``func``: setup +2.3 ps at SS (``request_wdata_out[55]`` of slice 0 again), hold +11.8 ps; ``shift``: setup
       +34.7 ps, hold +7.9 ps; no slew, capacitance or fanout violation; SLVT share 6.9%; 257 cells added, 39
       removed, 1,365 resized and 536 moved, 15,119 nets with other wires

The first K4 ended at the hold route and fill, and its report read setup -32.7 ps at SS on the two paths above; a
sign-off run on it was stopped once it had failed ``slack`` on those two endpoints and ``clocks`` only on the
pending row of K3's clock slew, under which nothing failed any more (the far sink now reads under 60 ps at TT). The
repair stage that the top ECO repeats after its hold route (``5_7_setup``, ``5_8_setup_route``, ``5_9_fill``) was
added for the two paths (commit eb15e9e). Its stages were run from the commands that ``make -n`` printed,
since ``make eco-top`` started the slice ECO's replace stage again once more: ``make --trace`` gives ``unknown
reasons`` for it, with every prerequisite older than the target and its content stamp unchanged. The slice's
``1_replace`` was rewritten (06:36) and its detailed route stopped before it wrote anything; the later slice files
are K1d's, and ``1_replace.odb`` was dated back to its place in the chain.

The sign-off run of ``signoff/dalton_pol_eco.toml`` on K4 (seven jobs, commit eb15e9e, 37 min, ``--record``) ends
SIGNOFF PASS with 30 checks passed: clocks (worst clock slew 40.3 ps at TT against 60; K3 60.5 ps), slack (setup
+2.3 ps at SS on ``u_request_fifo.read_count[1]`` to ``u_reg_master.g_slice[0].g_built.request_wdata_out[55]``,
hold +11.8 ps at FF, every corner and mode), frozen (7 of 7, 575 changes excepted), electrical (slice inputs at
most 79.0 ps at SS against 100), macros, levels, crossings, equiv, rtl, DRC, LVS, routing, IR drop (1.19% on VDD,
1.36% on VSS) and power (247.0 mW). The K3 clock slew row left ``signoff/pending`` before this run, since nothing
failed under it on the first K4. ``signoff run --release`` on K4, started beside it (six jobs, 42 min), ends SIGNOFF PASS with 31 checks, record
(19 of 19 figures within their bounds of the recorded ones) and levels among them. Setup at SS keeps
only 2.3 ps on the path that the added repair stage mended; the route moved it from the resizer's estimate of
+25.1 ps.

Frozen and ECO'd levels compared
--------------------------------

The frozen slice is S15 at the installed kit and its ECO is K1d at the updated kit; the frozen top is T12 and its
ECO is K4 (T11 and K3 are in the records above). Timing, slew, IR drop and the verdicts are from the sign-off runs, insertion, skew and flat timing from the
own checks (``scripts/clock_insertion.tcl``, ``scripts/flat_timing.tcl``), the SLVT share from
``scripts/level_targets.tcl``, and the loops from ``make eco-loops`` (frozen, installed and updated rules) and the
ECO report (K1d).

.. list-table::
   :header-rows: 1

   * - figure
     - slice, frozen (S15)
     - slice, ECO (K1d)
     - top, frozen (T12)
     - top, ECO (K4)
   * - banned cells
     - 4,282
     - 0
     - 1,358
     - 0
   * - cells added, removed, resized, moved
     -
     - 3,604, 1,737, 2,804, 1,025
     -
     - 257, 39, 1,365, 536
   * - nets rerouted (ECO report)
     -
     - 31,486
     -
     - 15,119
   * - setup WNS, SS and FF (ps)
     - +22.9, +151.6
     - +18.6, +150.3
     - +22.2, +221.5
     - +2.3, +203.2
   * - hold WNS, SS and FF (ps)
     - +29.7, +4.3
     - +29.9, +5.0
     - +35.5, +11.2
     - +38.3, +11.8
   * - worst signal slew at SS (ps, limit 320; 100 at a slice input)
     - 254.8
     - 281.5
     - passed; slice inputs 76.2
     - passed; slice inputs 79.0
   * - worst clock slew at TT (ps, limit 60)
     - 47.6
     - 49.1
     - 38.3
     - 40.3
   * - static IR drop, VDD and VSS
     - 0.32%, 0.29%
     - 0.32%, 0.29%
     - 1.18%, 1.36%
     - 1.19%, 1.36%
   * - power at the sign-off workload (mW)
     - 40.2
     - 40.4
     - 246.0
     - 247.0
   * - clock insertion and skew, own script (ps)
     - 268.7, 59.3
     - 272.1, 54.9
     - flat 453.7, 71.7
     - flat 474.6, 70.3
   * - SLVT share
     - 6.6%
     - 7.9%
     - 6.7% (6.6% with six slices)
     - 6.9% (7.8% with six slices)
   * - flat timing, ``func`` setup at SS and hold at FF (ps); pins over their slew limit
     -
     -
     - +22.2, +2.0; 0
     - +2.3, +3.3; 0
   * - bucket E stage into ``wb_word``, setup at SS (ps)
     - +35.6 (+23.6 at the updated rules)
     - +21.7
     -
     -
   * - calendar search into the held write, setup at SS (ps)
     - +42.3 (+26.3 at the updated rules)
     - +32.5
     -
     -
   * - sign-off verdict
     - PASS, 27 checks (``make signoff``); ``--release`` PASS, 29 checks
     - PASS, 29 checks; ``--release`` PASS, 30 checks
     - PASS, 28 checks (``make signoff``); ``--release`` PASS, 30 checks
     - PASS, 30 checks; ``--release`` PASS, 31 checks

The slice's figures are those of its sign-off and release runs on S15 and K1d; both ``--release`` runs were made
again at commit eb15e9e on the same databases and passed (29 and 30 checks). The frozen top's hold at SS is read from
the sign-off run's figures (``hold_slack_func_SS_ns``).

Rebuild by make from a clean checkout (run R1)
----------------------------------------------

The ECO chain had been finished by hand in run K4: ``make eco-top`` started the slice ECO's replace stage again, for
a reason that ``make --trace`` gave as unknown, so a slice database was dated back and the top's last stages ran from
the commands that ``make -n`` printed. The stages then depended on their scripts by date, behind stamps with an
always-run recipe. Under ``-n`` or ``--trace`` make takes such a target as remade, so every later stage looked out
of date, and a checkout that gives every file a new date makes every stage out of date. The restart itself was not
reproduced: on a copy of the build folder in a new checkout (commit f30237c, the files dated back as that session
did), ``make --trace eco-top`` with a stand-in for OpenROAD reported nothing to do, before and after the K4 stages
were removed. Commit 89fc125 replaced every stamp by a content record that make compares while it reads its files
(``flow/stamps.mk``), and no file has been re-dated since.

Run R1 is ``make kit-update kit-check eco-slice eco-top eco-own-checks`` in a clean clone of commit 2ce95b7, with
an empty build folder beside the frozen levels S15 and T12 of the release's build folder, on four threads for the
slice and eight for the top (the pinned counts), with the eight-slice derivative running beside it. No step was run
by hand. The first attempt (commit db9bd5f) stopped after 12 s on a wrong record line in the kit's rule, which
commit 2ce95b7 fixed; the run was then started again from an empty folder.

``make`` ended with exit status 0 after 4 h 51 min (14:30 to 19:22 by the machine's clock). Every database that
the chain wrote is equal, byte for byte, to the one of runs K1d and K4 in the release's build folder: the slice's
``5_2_detail_route.odb`` to ``6_final.odb``, its netlist, DEF, LEF and the three Liberty views, and the top's
``1_replace.odb`` to ``6_final.odb``, its netlist and DEF. The extractions are equal after their date line, and the
GDS files have the same length and differ only in their time stamps. The slice's ``5_1_global_route.odb`` is the
one file that differs, while the slice's next stage, which reads it, wrote an equal database. The ECO reports and
the own checks repeat K1d's and K4's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - K1d and K4
     - R1
   * - slice against frozen: cells added, removed, resized, moved
     - 3,604, 1,737, 2,804, 1,025
     - equal
   * - top against frozen
     - 257, 39, 1,365, 536
     - equal
   * - banned cells in both netlists
     - 0
     - 0
   * - SLVT share, slice, top, whole block
     - 7.9%, 6.9%, 7.8%
     - equal
   * - flat insertion and skew
     - 474.6 ps, 70.3 ps
     - equal
   * - flat timing, ``func``: setup at SS, hold at FF
     - +2.3 ps, +3.3 ps
     - equal
   * - flat timing, ``shift``: setup at SS, hold at FF
     - +47.4 ps, +7.4 ps
     - equal
   * - scan flush
     - 4 of 4, 28 of 28
     - equal

Since the sign-off command reads these databases and GDS files, its verdicts on R1 are those of K1d (SIGNOFF PASS,
29 checks) and K4 (SIGNOFF PASS, 30 checks). The slice's sign-off run was made again on R1, in its own checkout
(``signoff run signoff/pol_slice_eco.toml -j 2``, 43 min): SIGNOFF PASS with 29 checks, its record check matching
all 18 recorded figures of K1d. The top's was not repeated, since its inputs equal K4's.

Stage times of R1, on a machine shared with the derivative's runs (7 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - slice ECO, 4 threads (s)
     - top ECO, 8 threads (s)
   * - replace
     - 3
     - 8
   * - global route with repair
     - 305
     - 110
   * - detailed route
     - 5,096
     - 3,323
   * - repair on extraction
     - 80
     - 50
   * - reroute
     - 2,038
     - 1,698
   * - hold and its route
     -
     - 32 and 1,632
   * - setup repair and its route
     -
     - 43 and 1,490
   * - fill and final
     - 28
     - 24
