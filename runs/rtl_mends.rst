RTL mends after release 1.1
===========================

Three faults were found in the frozen RTL after release 1.1, and all three were mended in one set of changes
(specification, section Changes after freeze), so that the eight-slice block is laid out once with them. Release
1.0's databases and figures of the six-slice levels come from the RTL before these mends and build from its commit;
main lays the six-slice levels out from the mended RTL, and the run record Releases gives the sign-off runs that
wrote their rows in ``runs/signoff.csv``.

Descriptor rate at odd slot-pulse spacings
------------------------------------------

A descriptor issued only if none issued in the cycle before, and the grant debit has the first priority. A debit that
took a descriptor's cycle moved that descriptor and every later one to the other parity. At an odd pulse spacing the
next debit landed on that parity again, so every debit cost a descriptor slot. The op arbiter now sets ``desc_owed``
when a debit takes the cycle of a waiting descriptor, and the descriptor behind the delayed one may then follow it at
once. A color port can therefore carry two decisions in consecutive cycles. The model allows such a pair only when
its second decision is in the 13th cycle after a slot pulse of that slice, and never three in a row. That check
failed at once on an arbiter that lets any descriptor follow a descriptor.

The workload run now also feeds every slice from its own port at full load, with 62 to 78 byte descriptors, at pulse
spacings of 6, 7 and 9 cycles and a random mix of 6 and 7, for 10,000 cycles each. It fails when a slice takes fewer
than 4,998 descriptors in a window (two are allowed for the input buffer's entries at the window's ends), and
``bench_desc_rate_mps`` is the lowest rate of all windows, to the whole M/s. Lowest rate of the six slices, from
``+test=workload`` of the six-slice bench:

.. list-table::
   :header-rows: 1

   * - slot pulses every
     - before (commit 5b94436's arbiter)
     - after
   * - 6 cycles
     - 449.91 M/s
     - 449.9 to 450.1 M/s
   * - 7 cycles
     - 385.83 M/s
     - 449.9 to 450.1 M/s
   * - 9 cycles
     - 399.96 M/s
     - 449.9 to 450.1 M/s
   * - 6 or 7 cycles at random
     - 414.45 M/s
     - 449.9 to 450.1 M/s

The arbiter's wait bounds were proved on the arbiter alone (``make formal``, ``op_arbiter_proof``): with debits at
least six cycles apart and register accesses at least eight, debits and descriptors take at most three cycles in a
row, a register access waits at most three cycles and a refresh at most five. ``make formal-bad`` finds a trace
against each bound one cycle lower. The slice's register latency proof (``register_latency_proof``) passes on the
mended arbiter.

A held response after a core reset
----------------------------------

The ring controller set its accepted flag when it read the response from the response FIFO and cleared it only on a
ring reset or the next request. A response held behind a forwarded message across a core reset therefore left as
accepted. The flag is now cleared while the synchronized core-ready flag is low and the response has not started. The
``reset_core`` run now holds 24 responses behind messages of 30 to 80 flits, with ``core_rst_n`` asserted in ring cycles
12 to 21 after the core answered. On the RTL before the mend 20 of 20 trials left as kind 2 before the run stopped at
40 errors; on the mended RTL 24 of 24 leave as kind 3 with zero data and ``BLOCK_BYTES`` reads 192 after the clear.

The same run sweeps the reset towards the response's start. The response leaves as accepted with the reset up to
2.84 ring cycles before its first flit, and as not accepted from 3.12 (seed 1; 2.85 and 3.13 at seed 2). With
core-ready falling one core cycle late and its synchronizer resolving one edge late it stays accepted up to 4.22
ring cycles, so the interface states 5 ring cycles, and the bench allows an accepted response only when the reset
came less than 5 ring cycles before it.

Reset of one domain into the other's logic
------------------------------------------

The other domain's reset came straight from a ``reset_sync``, which asserts asynchronously, and reached the request
FIFO's read side, the register master and the ring controller's response read through logic of uneven depth. It now
passes one flop of the receiving clock first. Zero-delay simulation cannot show the fault, so the check is a formal
model (``formal/crossing_reset.sby``): at the first edge after the other domain's reset falls, every flop that the
other synchronizer reaches through logic loads, bit by bit, either its input from before the fall or its input now,
with both clocks free.

.. list-table::
   :header-rows: 1

   * - model
     - before the mend
     - after
   * - request side, ring reset in the pop cycle
     - a slice receives a write that arrives as a read (step 31)
     - no failure to depth 36
   * - response side, core reset in the response read cycle
     - accepted response with torn data, 0x0500000005000100 for 0x0100000000000100 (step 34)
     - no failure to depth 40

The checks are bounded, start from resets of 4 core cycles and 3 ring edges (shorter than the interface's minimum),
model the far side of each crossing abstractly, and do not model the pointer synchronizers' metastability. The
register master proofs (``reg_master_proof8``, ``reg_master_proof6``) pass unchanged.

Function checks on the mended RTL
---------------------------------

``signoff run signoff/dalton_pol.toml --only lock,design,bench,coverage,mutants``: lines 100%, branches 99.31%, mutants
29 of 30 and control 20 of 20, the one survivor being the known discard-flag mutant (numbered 18 in this draw). On the
slice (``signoff/pol_slice.toml``, same checks) the control draw changed with the arbiter's new register, and two new
control survivors appeared, 90 and 110.

Mutant 90 holds ``e_hit`` at 0 in the choice of ``e_accept``, so a descriptor one cycle behind another operation on its
service decides its acceptance from the state without the write-back forward. The ``policer`` run now gives an idle
service of zero rate the tokens of exactly one descriptor by a ``BUCKET`` write, against a full FIFO of 8-byte
descriptors for it on every slice. The write takes the free cycle between two descriptors, and the bench checks that
the one green descriptor came two cycles after a red one, so that the write was one cycle ahead. On the mutant that
descriptor never sets the backlog flag, and the drain check reports 8 bytes never granted on every slice (seeds 1 to
4); the sign-off draw now lists it as caught by ``test=policer``.

Mutant 110 resets the descriptor FIFO's ``desc_ready`` to 1. It differs from the released register only during the
slice's own reset and in the cycle after it, where ``desc_ready`` is read only together with ``desc_valid``. The slice's
reset follows the core reset by three cycles, ``core_ready`` rises only after every slice's ``reg_ready``, and a
descriptor then needs three more cycles to reach a slice. ``make formal`` settles both parts: the released and the
mutated FIFO are equal outside that window when no descriptor arrives in it (k-induction, smtbmc z3), and the top
sends none in it after a reset of any length, for 8 and 6 slices (abc pdr on ``pol_reset``, the input stages, the
crossbar, the register master and one slice). ``make formal-bad`` refutes a descriptor in the cycle after reset (step
2) and a window one cycle longer (step 7). The step between the two proofs, that the crossbar reads the slice's ready
only as ``!output_valid || slice_ready``, is argued from the RTL, and ``test_mode`` is held low. The mutant stays
listed as equivalent at the top's pins. Slice function checks after both: mutants 29 of 30 and control 19 of 20.

The bench runs take 44 to 47 s together, over the 40 s that sign-off's note asks for, because the workload now runs
58,162 cycles and ``policer`` 27,216.

Layout of the mended RTL
------------------------

The eight-slice flow ran again on the mended RTL at commit c470e1b: slice run E5 and top run F5 on E5's views. Both
signed off, with setup at SS short of the 20 ps goal, and the own checks stopped at flat timing on F5. Top run F6
started again from F5's repair stage, on F5's detailed route, with the two changes below.

On E5's extraction a parameter macro into the calendar's search base missed setup by 31.1 ps, the macro being
clocked 43 ps behind its register while its inputs kept 118 ps. The slice's repair stage now takes the levelling
delay cells off a memory whose outputs miss setup when its inputs have room, and gives one delay cell ahead of the
clock pin to a register that still misses while the paths it launches keep 20 ps more. E5 then signed off at +3.8 ps.

On F5, flat timing missed setup at SS on ``grant_ready[3]`` into the grant skid registers by 8.6 ps, through six hold
buffers, while those registers kept 50 to 84 ps of hold at FF. The port budgets count from the register that
``at_mean_arrival`` picks, and the pick differs between sessions: the repair stage, with both corners loaded,
launched the inputs at 416.8 ps at SS, sign-off at 439.0 ps and flat timing, which counts the slices' registers, at
451.9 ps. So the repair stage saw about 22 ps more setup on input paths than sign-off did and 35 ps more than flat
timing. The ring inputs' reference moved the same way: flat timing in shift mode took a ring register 44 ps
earlier than sign-off's, and ``scan_in[35]`` missed hold at FF by 4.9 ps. F6's repair stage removes hold buffers
on input paths under 60 ps of setup whose output keeps the hold margin and 20 ps more (two removed), and repairs
the ring inputs against the earliest ring register at FF (43.9 ps before the mean). A new stage, 5_6_input_vt,
times the filled top at SS alone, as sign-off does, and moves each cell on an input path under 55 ps to its SLVT
twin, which keeps the routing (76 cells).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F5
     - F6
   * - sign-off setup at SS, hold at FF
     - +4.3, +10.9 ps
     - +22.2, +10.9 ps
   * - flat ``func`` setup at SS, hold at FF
     - -8.6 ps (``grant_ready[3]``), +6.5 ps
     - +8.4 ps (a slice's calendar search base), +6.5 ps
   * - flat ``shift`` setup at SS, hold at FF
     - +87.3 ps, -4.9 ps (``scan_in[35]``)
     - +87.3, +8.2 ps
   * - clock slew at TT, IR drop
     - 43.0 ps, 1.73%
     - 43.5 ps, 1.73%
   * - hold buffers added by the repair stage
     - 452
     - 386, two removed
   * - stages from the repair stage, 7 threads
     - repair 2 min, route 60 min
     - repair 1 min, route 59 min, input Vt stage 0.5 min

``make derivative-own-checks`` on E5 and F6 passes: no banned cell, SLVT 7.4% of the slice's cells and 7.3% of the
block's (limit 35%), slice utilization 55.4%, widest channel 10.04 um, slice insertion 259.1 ps and own skew 58.7 ps,
flat insertion 498.5 ps and flat skew 94.4 ps (goal 85 ps missed, limit 100 ps), flat timing as in the table with no
pin over its slew limit, the scan flush of 4 of 4 slice chains and 36 of 36 block chains (39,658 flops), and the
reset check (0 unknown control bits over 2,000 cycles). The scan flush had first stopped on E5, since the SLVT
clock gates had no simulation model. Insertion at the block's clock pin from the hand-off views (``make handoff8``)
is 534.9 ps at SS with the late derate, against the goal of 570 ps.

Sign-off: E5 SIGNOFF PASS, 28 checks, and with ``--release``, 29 checks. F6 SIGNOFF PASS, 29 checks, and with ``--release``, 30 checks with the record 19 of 19 (lines 100%,
branches 99.5%, mutants 29 of 30 and control 20 of 20, DRC and LVS clean, 354.3 mW). The flat setup goal of 15 ps is
missed by the slice's own paths, which keep +3.8 ps at sign-off, and the top's IR drop of 1.73% misses the 1.6% goal.

Sign-off target from a clean checkout (run C2)
----------------------------------------------

Run C2 is ``make kit-update`` and then ``make -j2 signoff8`` in a clean clone of commit 1009703, outside the
repository, with the locked limits beside it, an empty build folder and the pinned thread counts (7 threads a
stage, 6 jobs a sign-off run). No other layout or sign-off run shared the machine. It started at 21:04:14 UTC on
2026-12-28 and ended with exit status 0 at 01:40:10, in one part: 4 h 35 min 56 s, of which the kit update took 7 s.
Stage times are those of the stage logs (``logs/*.seconds``), the rest from the files' times.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - slice stages, synthesis to final database, GDS and views
     - 1 h 18 min 33 s (stages 77 min 23 s: synthesis 27 s, floorplan to placement 2 min 53 s, tree 3 min 4 s,
       global route 4 min 39 s, detailed route 42 min 22 s, repair 1 min 13 s, route 22 min 16 s in one attempt,
       fill and final database 28 s)
   * - slice sign-off run, beside the top's stages
     - about 22 min, SIGNOFF PASS, 28 checks
   * - top stages, synthesis to final database and GDS
     - 2 h 2 min 53 s (stages 122 min 34 s: floorplan to placement 4 min 5 s, tree 4 min 59 s, global route 3 min
       27 s, detailed route 56 min 13 s, repair 1 min 13 s, route 51 min 35 s in one attempt, fill, input Vt stage
       and final database 54 s)
   * - top sign-off run
     - 52 min 11 s, SIGNOFF PASS, 29 checks
   * - ``make derivative-own-checks``
     - 22 min 10 s, pass

Compared with runs E5 and F6 in the working build folder:

- Both levels: the synthesis netlists, every database up to the clock tree, the final DEF and the final netlists
  are equal byte for byte. The later databases differ in content at the same length (the slice's global route 12
  bytes longer), and the logs of every stage from global route on give the same lines once times, memory figures
  and folder names are taken out. The final extractions are equal after their header, and the GDS files differ only
  in the time stamps of their library and structure records.
- The slice's LEF and its Liberty views at SS, TT and FF, which the top reads, are equal byte for byte.
- No route stopped on a pin without an access point (DRT-1231), at either level.
- Both sign-off reports hold the same items with the same texts as those of E5 and F6 but for the folder names in
  them, and ``--record`` left ``runs/signoff.csv`` unchanged.
- The own checks printed the recorded figures: SLVT 7.4, 6.4 and 7.3%, utilization 55.4%, widest channel 10.04
  um, slice insertion 259.1 ps and own skew 58.7 ps, flat insertion 498.5 ps and skew 94.4 ps, flat ``func`` setup
  +8.4 ps at SS and hold +6.5 ps at FF, ``shift`` setup +87.3 ps and hold +8.2 ps, 4 of 4 and 36 of 36 chains
  flushed, the reset check clean.

``--release`` and ``make handoff8`` were not run on C2's folder; the hand-off views are those written from E5 and F6,
whose source files C2 repeats. The commits after 1009703 that this record comes with change documents and run
records only.
