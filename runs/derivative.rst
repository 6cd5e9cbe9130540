Eight-slice derivative
======================

The derivative builds ``pol_slice8`` (run E1) and ``dalton_pol8`` (runs F1a, F1 and F2) from the frozen RTL on the
updated kit, with ``make slice8 top8`` (``flow/derivative.mk``) at 7 threads. Each stage runs a released stage script
through ``flow/derivative_stage.tcl``, which loads the updated kit's Liberty, don't-use list and layer values and
raises the signal wire average as its layers were raised. Every stage log opens with the RC values it used::

    rc: signal wire average 0.032315 ohm/um, 0.17332 fF/um installed; 0.19066 fF/um updated (M2 to M5 raise 1.1000)
    rc: clock wires on M5, 0.17159 fF/um installed, 0.18875 fF/um updated

Slice, run E1
-------------

Synthesis on the updated kit gave 34,076 standard cells (9.2% SLVT) and the eight memories, against 32,036 cells
(9.0% SLVT) for the released slice and the requirements' estimate of 22,000. The floorplan took the highest legal row
count below 116 um::

    floorplan: cells 3979 um2 (4530 flops, scan adds 330), memories 3090 um2
    floorplan: derivative outline, core 127.170 x 113.400 um (420 rows), die 129.330 x 115.560 um, 14945.4 um2

The memories keep the released places relative to the north edge, with the parameter column on the west edge and
the three pairs flush east, and the channels as released (14.43, 14.43 and 7.03 um, parameter channel 3.89 um).

.. list-table::
   :header-rows: 1

   * - figure, SS
     - placement
     - global route, after repair
     - final extraction
   * - worst setup (ps)
     - -7.0
     - +6.2
     - +23.5
   * - bucket read address (ps)
     -
     - +120.9
     - +131.0
   * - calendar search to held write (ps)
     -
     - +25.4
     - +47.3
   * - calendar search to occupancy (ps)
     -
     - +49.7
     - +62.4
   * - bucket E stage to write-back (ps)
     -
     - +33.3
     - +55.9
   * - bucket write-back loop (ps)
     -
     - +90.6
     - +118.4
   * - overflow
     - 0 (trial route)
     - 0
     -

The memory-facing paths (``make slice8-loops``) kept the 20 ps repair margin at global route on the updated
estimates, so detailed routing went ahead. The congestion map after global route is ``pol_slice8_congestion.png``:
85 to 100% in 2,618 gcells outside the memories, none over. The reroute after the repair stage stopped twice on a
pin without an access point (DRT-1231, two scan inputs in the bucket pipe) and routed on the third attempt.

``signoff run signoff/pol_slice8.toml --record`` ended SIGNOFF PASS with 28 checks: setup +23.5 ps and hold +11.0 ps,
clock slew 50.4 ps at TT, IR drop 0.26% on each rail, 40.3 mW, DRC and LVS clean, 241,723 um of wire. Stage times
at 7 threads, with the machine shared with the release rebuild (4 and 8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 28
   * - floorplan to detailed placement (nine stages)
     - 168
   * - clock tree
     - 167
   * - global route with repair
     - 345
   * - detailed route
     - 2,509
   * - repair on extraction
     - 63
   * - reroute (three attempts)
     - 3,201
   * - fill and final
     - 23

Top, runs F1a, F1b and F1
-------------------------

Synthesis of ``dalton_pol`` with ``NUM_SLICES`` = 8 gave 12,486 cells of the top's own logic (4.6% SLVT), against
11,276 in the six-slice build and the estimate of 16,000. The floorplan put the eight slices of ``pol_slice8`` in two
rows of four around the spine::

    floorplan: 8 slices of 129.33 x 115.56 um, core 561.60 x 277.56 um

The die is 563.76 x 279.72 um (157,695 um2, 2.02 to 1), with 10 um channels and a spine of 36 um plus the slices'
halos. The eight-slice design file builds slices 6 and 7 in a generate block (``g_slice67.u_slice6``), whose names
sort ahead of ``u_slice0``, and the released macro script placed the slices by name, so the first placement (run F1a)
put slices 6 and 7 at the north-west. It was stopped at its clock tree, and ``flow/derivative_top_macros.tcl`` now
gives each place of the released sequence to the slice of that number.

At placement, with ideal clocks, the grant and descriptor paths of the corner slices keep between +165 and +787 ps
(``make top8-spine``, placed)::

    spine: u_slice0 grants out            396.2 ps  u_slice0/grant_data[0] -> u_grant.g_slice[0].output_data[0]$_DFF_P_/D
    spine: u_slice0 descriptors in        706.0 ps  u_crossbar.g_slice[0].g_built.output_data[29]$_DFF_P_/QN -> u_slice0/desc_data[29]
    spine: u_slice3 descriptor ready out   165.1 ps  u_slice3/desc_ready -> _18295_/ENA
    spine: g_slice67.u_slice7 grants out   787.0 ps  g_slice67.u_slice7/grant_valid -> u_grant.g_slice[7].ready_out$_SDFF_PN0_/D

Run F1a's global route had no overflow but left setup at -652.9 ps before repair and -656.6 ps after, on the top's
scan output ``scan_out[34]``. Its chain ended at ``u_color.color_data[158]`` at the west end of the spine, about
400 um from the port, and the scan stitch had put the chain's output buffer at that flop, so the buffer drove the
whole distance (115.7 fF, 3.3 ns of slew at the port), a port net that repair did not buffer. Run F1b put the
buffers at their ports after the stitch (``flow/derivative_scan_stitch.tcl``), which met at placement, but the clock
tree stage walks each chain again in clock leaf order and leaves the buffer at the chain's new last flop, 420 um from
its port, and global route read -654.5 ps again. Run F1 keeps the buffers at their ports through that stage too
(``flow/derivative_top_cts.tcl``), so the long net is an inner one, which the stage's repair buffers.

.. list-table::
   :header-rows: 1

   * - figure, ``core_clk`` at SS
     - F1a, global route
     - F1, global route
     - F1, first extraction
     - F1, after the reroute
   * - worst setup (ps)
     - -656.6 (``scan_out[34]``)
     - -51.1 (``scan_out[32]``)
     - -38.4 (``u_slice4/scan_in[3]``)
     - -23.5 (``u_slice4/scan_in[3]``)
   * - worst hold (ps)
     - 
     - +4.1 (FF)
     - -21.2 (FF, ``u_color.color_data``)
     - +4.1
   * - overflow
     - 0
     - 0
     - 
     - 

The remaining setup misses at global route were all scan paths that cross the die in ``func`` mode: the scan
inputs of slices 0 and 4 (-39.1 to -19.4 ps), whose ports stand on the north edge east of the centre, and
``scan_out[32]``. The flow's own mode also read -102.1 ps on clock-gate enables, against the one-period bound of
the reset port. That path was first taken for one that only the flow's mode has, since the flow leaves
``scan_en`` free; sign-off's slack check later showed it in ``shift`` mode too: there the test-mode reset path
carries ``core_rst_n`` to the gates' enables (below). Detailed routing ended with no violation in 47 min. The
repair stage on the first extraction changed 329 cells. The reroute of the repaired nets stopped on a pin without
an access point (DRT-1231) after each of its first two attempts, about 35 min each, on scan inputs of
``u_reg_master`` and ``u_response_fifo``, and routed on the third (106 min in all). On its extraction setup in the
flow's mode is -23.5 ps on ``u_slice4/scan_in[3]`` and hold +4.1 ps. The hold stage buffered the 89 slice outputs
whose view slew exceeds 140 ps, gave seven clock nets the tree's double spacing (sinks up to 151.8 um from their
driver) and changed 213 cells.

Closing the top, stages 5_6 to 5_12
-----------------------------------

The released flow's repair stage times each net that it changes with no wire at all (EST-0027), which at the top's
distances is far from the routed result. On the hold stage's database the path from ``scan_in[19]`` to
``u_slice4/scan_in[3]`` (410 um) read -22.5 ps on the extraction, 106 ps of it in two hops of 186 and 139 um between
repeaters (``wire13348``, ``wire13347``), the second 119 um on M2 (46 ohm/um, against 11.9 on M6). Four tries
followed, each judged by sign-off's ``slack`` check (``signoff run --only slack,corners``, 3 min) on the final
database or by the stage's own report:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - try
     - change
     - result
   * - repair on global-route parasitics (not kept)
     - ``repair_timing`` in ``func`` mode with every net on its global route
     - 40 cells resized, no buffer, -43.0 ps on ``scan_out[32]`` (global-route estimate)
   * - stage 5_6 (``flow/derivative_setup.tcl``)
     - a repeater (BUFx12f) at the middle of each hop over 120 um on a failing path (8), then sizing; the route 5_7
       of its nets and the hold stage's (0 violations, first attempt, 37 min)
     - sign-off, ``func`` SS: -27.6 ps, ``scan_in[16]`` to ``u_slice4/scan_in[0]``, which had read +9.2 ps before;
       ``shift`` SS: -82.9 ps, ``core_rst_n`` to ``_18288_/ENA``; hold FF: -2.4 ps (11 endpoints, slice colors into
       ``u_color``)
   * - stage 5_8, first form (stopped)
     - a rule of double width on M2 to M7 for the 52 nets of hops over 40 um on paths within 20 ps of failing
     - the router left 5,936 and then 2,635 violations after two passes, most of them rect-only shapes where a wide
       wire meets a via; stopped
   * - stage 5_8 (``flow/derivative_eco.tcl``)
     - the same 52 nets keep their global route's plan, one gcell wide, but each of its runs over 10 um moves from
       M2 or M4 to M6 and from M3 or M5 to M7 (67 runs), with a stack of guides at each end; sizing (38 cells) and
       hold buffers at FF with 8 ps (36); the route 5_9 of its nets (0 violations, first attempt)
     - sign-off: setup +4.3 ps (``scan_in[19]`` to ``u_slice4``), the ``shift`` reset path +70.1 ps, hold +7.4 ps

The full sign-off run on the database of stage 5_9 (46 min at 8 threads, most of it in ``drc``) passed 25 checks,
DRC and LVS among them, and failed four:

- ``crossings``: synthesis had merged the request FIFO's write pointer's top Gray bit with its binary count, so the
  crossing list names ``u_request_fifo.write_count[2]`` as the netlist has it, as it already named the read
  pointer's (``signoff/dalton_pol8.toml``).
- ``clocks``: 86.4 ps of clock slew at TT (limit 60) on 15 ``u_color`` registers, on the two leaf nets of the clock
  gate ``_09712_`` that run up the west edge from the south (BUFx16f, 10 and 12 sinks; 84.5 ps at SS, so the slew is
  in the wire).
- ``ir``: 2.38% on VSS and 2.22% on VDD (limit 2.0%) at ``clock_leaf_delay_110_4`` (558.1, 125.8 um). The grid,
  carried to the wider outline, puts the core's M5 straps every 10.8 um from the west; in the spine the last ones
  stand at 553.3 (VSS) and 553.5 um (VDD), and the straps at 559.9 and 560.1 um stop at the spine's edges, so the
  rails of the spine's east end reach the grid 9 um away, under a column of 14 clock leaf buffers (BUFx8 at
  x = 555.8 um) and the grant registers. One more M9 strap a rail over the spot, on a copy of the database, read
  2.36% and 2.21%: the drop is below M6.
- ``mutants``: 23 of 30 caught (76.7%, limit 85%). The eight-slice design description lists three tests, those of
  CI's eight-slice step; the six-slice top's twelve pass on the eight-slice build too (bench 16 of 16 items, a probe
  run), and sign-off now reads the build's description with those twelve (``scripts/signoff_design.py``). The
  build's own file keeps its three, since its content is part of the synthesis record.

The own check of the clock (``scripts/clock_insertion.tcl``, SS, late arrivals) read flat insertion 560.7 ps
(limit 600) and flat skew 139.2 ps (limit 100): the top's own sinks 457.1 to 560.7 ps, the slice clock pins 207.9
(slices 3 and 7) to 224.3 ps (slice 1) and their sinks 421.5 to 514.3 ps. At that point hold into a slice kept
+79.5 ps at FF and setup from a slice +50.3 ps at SS, room to move the slices' clocks later.

Stage 5_10 (``flow/derivative_clock_eco.tcl``) put two delay buffers on the input of each slice tap (one tap a
column feeds the slice pair of that column), taking the slice pins to 251.7 to 264.6 ps, one on the leaf net of the
earliest top register (457.1 ps; in the stage's first form the clock gate ``_18290_`` on the same net took the
delay too, and the registers behind it became the latest, 578.8 ps, flat skew 113.7 ps, so the buffer now drives
the net's registers alone: 481.5 ps), and a copy of the driver at the centre of the far half of each of
the two slow leaf nets; hold buffers (3) followed, and the stage's report read setup +6.5 ps and hold +8.6 ps with
the new nets estimated. Stage 5_11 (``flow/derivative_supply.tcl``) carries the two easternmost M5 straps across the
spine with the rails' V2 to V4 stacks copied from the spine's last strap (177 and 174 vias) and takes the wires off
the 640 signal nets whose guides come within 1 um of them; on a copy of that database the ``ir`` check passed with
1.59% and 1.35%. Stage 5_12 routes the nets of both stages. In run F1, stage 5_13 then filled that route; since
run F2 the flat ECO stages follow it.

Database of run F1, stage 5_12 filled
-------------------------------------

After stage 5_12 (0 violations, first attempt, 45 min) and fill, run F1's final database gave:

- Sign-off: ``signoff run signoff/dalton_pol8.toml --record`` ended SIGNOFF PASS with 29 checks (64 min at 6 jobs, beside the release run): setup +6.7 ps at SS, hold +8.8 ps at FF, clock slew 56.6 ps at TT, IR drop 1.59% at worst (``dalton_pol8_ir_vss.png``), 328.6 mW, mutants passed with the twelve tests, DRC and LVS clean, 501,360 um of wire; recorded in runs/signoff.csv. ``--release`` passed (30 checks, record 19 of 19).
- Own checks (``make derivative-own-checks``, then the scan and reset steps by their commands, since make stops at
  the first failing step): no banned cell in either final netlist; SLVT 10.1% of the slice's cells, 7.3% of the
  top's and 9.9% of the whole block's 317,351 cells (limit 35%); slice utilization 55.4% (target 54 +- 3%); widest
  channel 10.01 um (limit 12); flat insertion 560.6 ps (limit 600) and flat skew 95.6 ps (limit 100), the top's own
  sinks 80.1 ps apart and the slices' pins 251.5 to 265.5 ps; the slice's four chains flushed; at the top the scan script found six of the eight slice instances (its pattern misses ``g_slice67.u_slice6`` and ``u_slice7``) and flushed 28 of the 36 chains, so chains 24 to 31 were not simulated and the check passed wrongly, a listed miss; the reset check passed (0 unknown samples of 25 control bits over 2,000 cycles).
- Flat timing (``scripts/flat_timing.tcl``, both netlists with each slice copy's extraction) fails by small
  margins, a listed miss:

  - ``func`` SS setup -0.3 ps, ``u_slice3/u_desc_fifo.desc_ready`` to the clock gate ``_18295_``: the clock stage
    moved slice 3's clock 43.6 ps later, and that path had kept +50.3 ps on the views before it (the views still
    give it +6.7 ps, ``make top8-spine``);
  - ``func`` FF hold -7.2 ps (TNS -185.3 ps), ``slot_pulse[6]`` to ``u_slot.slot_stage[6]``, an input port timed
    against its reference register, which the flat run picks among the slices' registers too; sign-off's modes read
    hold +8.8 ps on the same database.

  Sign-off times the top on the slices' views and passes. Run F2 below closes both paths with a stage on the flat
  figures; of the two ways named here the shared reference register was not tried.

Flat ECO, stages 5_13 to 5_15 (run F2)
--------------------------------------

Run F2 is run F1's chain up to its route 5_12, followed by three stages (commit e9dc295):

- The flat figures (``make build/dalton_pol8/reports/5_12_route_flat.txt``): the route's netlist
  (``flow/derivative_netlist.tcl``) and extraction, read flat with the slices' final netlists and extraction by
  ``scripts/flat_timing.tcl`` in one session a mode, which with ``FLAT_FIGURES`` writes each endpoint under 20 ps at
  the slow corner's setup and the fast corner's hold, with its worst path's start (21,057 endpoints in ``func``,
  7,119 in ``shift``, most of them inside the slices). The verdicts were those of run F1's final database: ``func``
  setup -0.3 ps at SS, hold -7.2 ps at FF (TNS -185.3 ps).
- Stage 5_13 (``flow/derivative_flat_eco.tcl``) on that route's extraction. 354 top endpoints read under 8 ps of
  flat hold at FF, every one a register behind an input port (284 behind ``desc_data``, 51 ``grant_ready``, 11
  ``desc_valid``, 4 ``slot_pulse``, 2 ``scan_in``, 2 ring inputs), and none inside a slice. The port budgets'
  reference register (``at_mean_arrival`` in the constraints) is a register at the mean clock arrival: the flat run
  counts the slices' registers and picks one of theirs, whose clock arrives earlier at FF than the top register
  that sign-off picks, and the flow had repaired the inputs' hold with 15 ps to spare against its own pick. Each
  endpoint took delay buffers (BUFx2, LVT) at its pin, one at a time, until the session's hold slack there had risen
  by its shortfall: 403 buffers, 305 endpoints with one and 49 with two, about 10 ps each at FF; none was left short,
  and the session's setup slack at those pins stayed at 49.3 ps or more (a buffer that left less than 40 ps would
  have come out). The one setup endpoint under 10 ps, ``_18295_/ENA``, had the cells of its worst path moved to
  their SLVT flavour one at a time where the endpoint gained and the session's worst hold stayed: the slice output
  buffer and ``place11943`` (BUFx4, BUFx3), +6.7 to +27.0 ps in the session, same footprints, so no new wire. 757
  nets lost their wires. 50 s.
- Stage 5_14 routes those nets (``flow/hold_route.tcl``: 0 violations, first attempt, 45 min at 7 threads), stage
  5_15 fills, then the final database and GDS.

The legalising steps that the stage shares with later derivative stages are in ``flow/derivative_eco_common.tcl``;
the earlier derivative stages keep their copies, since a change to their text would start the top's chain again
from stage 5_6 (``duplicates --change`` lists the pairs).

Final database of run F2
------------------------

After stage 5_14 and fill, run F2's final database gives:

- Sign-off: ``signoff run signoff/dalton_pol8.toml --record`` ended SIGNOFF PASS with 29 checks (65 min at 6 jobs,
  beside the release run): setup +27.1 ps at SS (``g_port[1]`` head data into the crossbar's slice 6 output), hold
  +8.6 ps at FF (``u_slot.slot_stage[5]`` into the scan input of ``u_color.color_valid[6]``), the ``shift`` reset
  path +69.9 ps, clock slew 58.2 ps at TT (limit 60, on ``u_color.color_data[173]``; 56.6 ps on run F1; stage 5_13
  touched no clock net, and the cause in the route of stage 5_14 was not traced), IR drop 1.59% on VSS and 1.35% on VDD
  (``dalton_pol8_ir_vss.png``), 328.6 mW, mutants 28 of 30 caught with the twelve tests (survivors 17 and 22, below),
  DRC and LVS clean, 502,405 um of wire; recorded in runs/signoff.csv. ``signoff run --release``: SIGNOFF PASS, 30 checks, record 19 of 19 (79 min at 5 jobs).
- Flat timing (``scripts/flat_timing.tcl`` in ``make derivative-own-checks``): passes in both modes at both corners,
  ``func`` setup +18.8 ps at SS and hold +7.3 ps at FF, ``shift`` setup +88.4 ps at SS and hold +9.1 ps at FF, no
  pin over its slew limit. The views give the spine path from slice 3's ``desc_ready`` into ``_18295_`` +30.7 ps
  (``make top8-spine``, +6.7 ps on run F1).
- Own checks (``make derivative-own-checks``, every step in one run): no banned cell (37,082 instances in the slice,
  21,170 in the top); SLVT 10.1% of the slice's cells, 7.1% of the top's and 9.9% of the whole block's 317,754
  cells (limit 35%); slice utilization 55.4%; widest channel 10.01 um; flat insertion 560.7 ps and flat skew 95.6
  ps, the top's own sinks 79.7 ps apart and the slices' pins 251.4 to 265.5 ps; the slice's four chains and the
  top's 36 flushed (8 slice instances found, 36 chains on the 36 scan inputs that the netlist reads, 482 to 1,133
  flops, 39,648 in all); reset check passed (0 unknown samples of 25 control bits over 2,000 cycles).
- Hand-off (``make handoff8``): 25 views with their manifest; insertion at the block's clock pin from the views with
  the 5% late derate 591.4 ps at SS, 466.6 ps at TT and 403.8 ps at FF (limit 600).

Mutant 22 of this draw is not in the six-slice top's list (whether run F1's draw had it was not read, since this run
wrote over F1's report): ``u_grant.grant_ready[0]`` stuck at 1 in the load condition of slice 0's grant skid
register (``rtl/pol_grant_path.sv``), so that the skid never loads. The skid takes a grant only when the slice sends
one in the cycle after another while the port is stalled; the latency test's held-grant rounds released the port
fully ready, so no test reached it. Since commit 62beb85 those rounds release the port at 50% ready for 120 cycles.
A local Verilator build of the bench with the mutation (on slice 0, and on slice 4) fails the latency test with
stale grants on that port, and the twelve tests pass on the unmutated RTL with eight and with six slices.
``signoff run signoff/dalton_pol8.toml --only bench,coverage,mutants --out build/signoff/exp_bench8 -j 6`` on that
commit: bench passed (16 of 16; note: the runs took 55 s in all, against 40 s, with a clean build running beside
it), lines 100% and branches 99.8% (the skid's branch now covered), mutants 29 of 30 (survivor 17) and control 20 of
20. Run F2's sign-off record and release 1.1 were made with the bench before that commit. Mutant 17 is the survivor
of the six-slice top's list (run record Testbench, coverage and mutants).

Stage times of the top at 7 threads (the machine shared with other runs at times): synthesis to placement 5 min,
clock tree 7 min, global route 3 min, detailed route 47 min, repair 1 min, reroute 106 min (three attempts), hold and
setup stages 1 min each, the route of their nets 38 min, the ECO stage 1 min and its route 36 min, the clock and
supply stages 1 min and their route 45 min, the flat figures 6 min (two sessions side by side), the flat ECO stage
1 min and its route 45 min, fill, final database and GDS 2 min.

Sign-off target from a clean checkout (run C1)
----------------------------------------------

Run C1 is ``make signoff8`` in a clean clone of commit 77fb64a (release 1.1), outside the repository, with the locked
limits beside it and the pinned thread counts (7 threads a stage, 6 jobs a sign-off run). Its top takes longer than
one working session, so it runs in parts: a working session's stop ends the run, and ``make signoff8`` in the same
folder starts again from the last stage whose database and content record were both written. Stage times are those
of the stage logs (``logs/*.seconds``); the machine ran other work beside it.

- Part 1 (started 05:31 UTC on 2026-12-27, ``make signoff8``, serial): the slice from synthesis to its final database
  and views in 2 h 28 min of stages (synthesis 43 s, floorplan to placement 3 min 45 s, tree 3 min 54 s, global route
  8 min 7 s, detailed route 55 min 10 s, repair 1 min 21 s, reroute 74 min 52 s in three attempts, fill and final
  database 30 s), beside a CI run; then the top from synthesis to global route in 15 min. The session's stop ended
  the top's detailed route.
- Part 2 (08:42 UTC, ``make -j2 signoff8``, so that the slice's sign-off run goes beside the top's stages; a first
  start a minute earlier found no locked files beside the clone, reported ``lock`` as not applicable, and was stopped
  and started again with them): the slice's sign-off run (20 min 11 s), then the top's detailed route (56 min 15 s),
  repair (1 min 4 s), reroute (146 min 52 s in three attempts, the first two stopped on one pin without an access
  point, as in run F2), hold and setup stages (47 s each), and the routes that follow.

- Part 3 (14:18 UTC, ``make -j2 signoff8`` in the same folder, 2 h 43 min 42 s, exit status 0): the slice's sign-off
  run again, since the target always runs it (SIGNOFF PASS, 28 checks, 18 min 58 s, beside the top's route), the
  route 5_12 (43 min 38 s), the flat figures (4 min), the flat ECO stage 5_13 (37 s), its route 5_14 (40 min 8 s),
  fill, final database and GDS (1 min), the top's sign-off run (50 min 1 s, DRC the last to end) and ``make
  derivative-own-checks`` (24 min).

The top's stages took 413 min in all at 7 threads, the slice's 148 min. With both sign-off runs and the own checks,
run C1 took about 11 h 20 min of wall time over the three parts.

Compared with the databases of runs E1 and F2:

- Slice: every database up to the clock tree is equal byte for byte. The global route database is 44 bytes longer
  and logs the same figures, and the later databases differ in content at equal length, but the final DEF, both
  final netlists, the LEF abstract and the Liberty views at SS, TT and FF are equal byte for byte, and the final SPEF
  differs only in its date line. ``signoff run signoff/pol_slice8.toml --record`` ended SIGNOFF PASS with 28 checks
  (lock among them), and the figures it wrote to the clone's runs/signoff.csv are those of the commit (no line
  changed): setup +23.5 ps, hold +11.0 ps, 40.34 mW, 241,723 um of wire.
- Top: the synthesis, floorplan, placement and clock tree databases are equal byte for byte to run F2's. The global
  route database is 60 bytes longer and the detailed route database differs at equal length (what differs was not
  traced), but both stage logs are equal to F2's but for times and memory, and the detailed route's extraction is
  equal but for its date line. From the reroute on, the databases are equal byte for byte again: reroute, hold and
  setup stages, the route of their nets (55 min 9 s), the ECO stage 5_8, its route 5_9 (49 min 55 s), and the clock
  and supply stages 5_10 and 5_11.
- Top, stages 5_12 to 6_final: the databases of the route 5_12, the flat ECO stage, its route 5_14, fill and the
  final database, and the final DEF and netlist, are equal byte for byte to run F2's. The final GDS differs in 189
  records, all of them the date stamps of the library and its structures (BGNLIB, BGNSTR), and in nothing else.
- Verdicts: ``signoff run signoff/dalton_pol8.toml --record`` ended SIGNOFF PASS with 29 checks, and left the clone's
  runs/signoff.csv unchanged (setup +27.1 ps at SS, hold +8.6 ps at FF, 328.62 mW). Every item of every check in
  both levels' sign-off reports (251 items in the slice's, 264 in the top's) has the status and text of the reports
  of runs E1 and F2, out folder paths aside: clock slew 58.2 ps at TT, IR drop 1.59% on VSS and 1.35% on VDD, DRC
  passed on its 258 rules, LVS passed, mutants 28 of 30 (survivors 17 and 22, with the bench of that commit) and
  control 20 of 20, lines 100% and branches 99.5%.
- Own checks: the result lines that ``make derivative-own-checks`` printed equal those recorded for runs E1 and F2
  (run record Own checks, section on runs E1 and F2): no banned cell in 37,082 and 21,170 instances, SLVT 10.1, 7.1
  and 9.9%, utilization 55.4%, widest channel 10.01 um, slice insertion 290.1 ps and skew 76.5 ps, flat insertion
  560.7 ps and skew 95.6 ps, flat timing ``func`` +18.8/+7.3 ps and ``shift`` +88.4/+9.1 ps (setup at SS, hold at FF), 36 of
  36 chains flushed, and no unknown sample after both resets.

So the derivative's sign-off target, run from a clean checkout of release 1.1, gives the released verdicts and
figures. What was not compared: the global and detailed route databases of the top (5_1 and 5_2) and the slice's
intermediate route databases, which differ while their logs and every later database agree, and the hand-off views,
which ``make signoff8`` does not write.
