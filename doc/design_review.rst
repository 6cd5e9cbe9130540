Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second reading of the plan later added the cases S1 to S6, and the rows D1 to D4
record faults that the first runs of the RTL and the flow showed in the specification itself. The rows V1 to V4
record faults found in the plan of the eight-slice derivative, and W1 to W4 those in the plan of its rebuild by
construction (release 1.2). Every finding below
was taken into the specification. The last column names the testbench run (``+test=NAME`` of the top-level bench) or
the flow run that covers it, and the run records give the results.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the transport and port registers in one cycle, an uncontended descriptor took 11 cycles, or 12 if
       descriptors issued on a fixed phase.
     - serious
     - The crossbar register drives the slice port register, the slice color register drives the west output
       register, the port register is the FIFO bypass, and a lone descriptor issues in the next cycle: 9 cycles.
     - ``latency``; placed timing of the two spine paths
   * - R2
     - Eight macros in one row with 5 um channels do not fit a 104 um slice, and the calendar pair's 352 nets need
       145% of one channel's tracks.
     - serious
     - Parameter macros in a west column, 1R1W macros in back-to-back pairs with channels sized from pin counts,
       slice about 100 x 100 um, die about 446 x 248 um.
     - global route of runs S14 (slice, equal to S15) and T11 (top, whose global route run T12 keeps) with no
       overflow, the slice's congestion map in the slice routing record, and the channel widths of the level targets
       script on runs S15 and T12 (10.01 um)
   * - R3
     - A 100 ps nominal skew budget meets about 145 ps between opposite spine branches once 5% OCV acts on the
       unshared paths.
     - serious
     - 55 ps nominal budget, 45 ps kept for OCV.
     - insertion and skew script (``scripts/clock_insertion.tcl``) on the flat routed design of runs S15 and T12
       (flat skew 71.7 ps, insertion 453.7 ps)
   * - R4
     - A 12-bit backlog wraps under three 1,500-byte packets, and token fields truncate a slow service's refill.
     - serious
     - 20-bit saturating backlog with red on overflow; token unit from the burst exponent; refill by a difference of
       floors, which keeps every fraction.
     - ``policer``
   * - R5
     - A whole-slot interval with 6 round bits reaches only 3.05 Mb/s and steps coarsely near 200 Gb/s.
     - serious
     - Service range stated as about 3.1 Mb/s to 200 Gb/s; interval with 8 fraction bits and dither.
     - ``calendar_rates``
   * - R6
     - Rescheduling from the served slot lets a collision delay every later grant, and parked entries of slow
       services waste slots.
     - serious
     - Reschedule from the nominal slot with the displacement in the entry; a slot with nothing due serves the next
       due entry of its window.
     - ``calendar_rates``
   * - R7
     - The debit's result returns after the next slot pulse, so an interval-one service is written behind the
       pointer.
     - serious
     - Reschedule in the visit, before the debit; service states stop a second entry; an empty debit sends no grant.
     - ``calendar_hazards``
   * - R8
     - A reset of one domain alone can leave the other side of a crossing FIFO reading a torn Gray pointer, and a
       ring write during the core's clear is lost.
     - serious
     - Either reset clears both sides of every crossing; requests are answered as not accepted until the core is
       ready; minimum reset lengths specified.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - R9
     - With six slices, a descriptor for slice 6 or 7 blocks its input port until reset.
     - serious
     - Absent slices are allocated like others and colored red at once, and counted.
     - ``malformed`` in both builds
   * - R10
     - Reset synchronizers cannot be scan flops on ASAP7.
     - minor
     - They are the only flops outside the chains, and ``test_mode`` takes the resets from the pins.
     - scan shift simulation; crossings in ``shift``
   * - R11
     - A clock gate that opens only on valid lets a stale valid survive reset.
     - minor
     - The synchronized reset is part of every gate enable.
     - four-state reset simulation
   * - R12
     - A register write to an idle service's backlog makes it nonzero without scheduling it.
     - minor
     - Register writes of bucket state set tokens and last update only.
     - ``registers``
   * - R13
     - Output budgets counted from an ideal clock fail at 550 ps insertion.
     - minor
     - Port delays count from the mean clock arrival, and top port registers stay near it.
     - sign-off timing of the routed top, run T12 (its output setup and hold items at every corner)
   * - S1
     - A descriptor in the cycle after an empty debit finds the scheduled flag still set, and its service then loses
       its entry with backlog left.
     - serious
     - Four service states; an empty debit leaves the entry and marks the service IDLE, a descriptor makes it ACTIVE
       again, and only a visit drops an IDLE service.
     - ``calendar_hazards``
   * - S2
     - A target counted from the nominal slot can lie behind the pointer, or a revolution early.
     - serious
     - Distances are counted from the visited slot; a late target starts at the next slot with its lateness kept as
       displacement; parked entries carry an absolute revolution.
     - ``calendar_rates``
   * - S3
     - One tick cannot refill a 3.1 Mb/s and a 100 Gb/s bucket of one service without truncation.
     - serious
     - Refill by the difference of floors at one 32-cycle tick, so no fraction is lost at any rate.
     - ``policer``
   * - S4
     - Intervals rounded down overbook the wheel: 130 and 70 Gb/s sharing 200 Gb/s get 100 each.
     - serious
     - Interval with 8 fraction bits, rounded up at each reschedule with the probability of its fraction from a
       free-running LFSR (row D1), so each average matches its rate.
     - ``calendar_rates``
   * - S5
     - A word-by-word free-slot search needs about 23,000 reads when 512 services wake together.
     - serious
     - Occupancy flags in flops and a two-cycle priority search: one write per placement and no reads.
     - ``calendar_hazards``
   * - S6
     - Six bits cannot tell displacement from rounds, nor hold a displacement above 63.
     - serious
     - A parked bit, so the six bits hold either a revolution or a displacement. The displacement is exact to 63
       and held at 63 above (see D2), so a service moved further than 63 slots loses the excess once. That part of
       the case stays open: in the case's own example the service loses 64 slots, about 13 of its grants, once.
     - ``calendar_hazards`` (prints the loss as ``drift interval 5 displaced past 63 slots``)
   * - D1
     - A dither sum shared by all services and stepped at each reschedule biases services whose reschedules
       interleave: 130 and 70 Gb/s came out 5% slow and 9% fast.
     - serious
     - The dither comes from a free-running LFSR, so each reschedule rounds up with the probability of the fraction;
       the rate holds within 2/sqrt(n) slots over n grants.
     - ``calendar_rates``
   * - D2
     - Displacement codes above 31 slots rounded up move a late service's nominal slot earlier at every reschedule,
       and a service of interval 5 ran 3,209 slots ahead of its rate.
     - serious
     - Displacement exact to 63 slots and held at 63 above.
     - ``calendar_hazards``
   * - D3
     - The slice registers ``grant_ready``, but the top's grant path counted a transfer on the ready it was sending,
       so grants were lost or sent twice when the mapper toggled ready.
     - serious
     - The top counts a transfer against the ready of the cycle before and raises ready only with both of its places
       free. Five or six grants then wait behind a held port, as the interface states.
     - ``contention``, ``calendar_hazards``
   * - D4
     - At first synthesis the slice has about 31,800 cells and the top's own logic about 9,500, against 22,000 and
       16,000. Eight slices would make about 264,000 cells and six about 200,000, against the planned 192,000, and a
       slice of 120 x 122 um makes a die of 1.36 to 1.
     - minor
     - ``NUM_SLICES`` is 6 (48 memories) and the slice outline is made wider than tall, so that the die is about
       twice as wide as tall.
     - slice and top placement records
   * - D5
     - The search's second cycle chooses the lane from the occupancy flags and builds the entry, and the wheel
       macro's write data came straight from it: -266 ps at SS at global route (run S7), the worst path of the slice.
     - serious
     - The wheel write is held one cycle in a register. The visit patches the placements of V0 - 1 and V0, whose
       writes land at or after its read.
     - ``calendar_hazards``, ``calendar_rates``, slice global route after the change
   * - V1
     - A slice asked at 116 um tall rounds up to 117.72 um, where its rows meet the M4 track grid. At 130 um wide it
       is about 15,190 um2, and the die with 12 um channels about 568 x 284 um (161,400 um2), so both area goals
       fail.
     - serious
     - The slice is set at the highest legal height below 116 um and its width follows from 54% utilization.
     - floorplan logs of runs E1 (``pol_slice8``, 129.33 x 115.56 um) and F1 (``dalton_pol8``), sign-off goals of
       both, and the own level targets (utilization, channels) on runs E1 and F2 (F1 before its flat ECO stage)
   * - V2
     - Grant registers placed by slice column repeat the miss of top run T4 (82 to 85 ps after repair, with the
       registers up to 330 um from the port), because ``grant_ready`` arrives 555 ps after the clock and enables
       them. Slice 0's grant pins are about 425 um from the east pins in the eight-slice die.
     - serious
     - The grant output registers stay in the east-edge region and the crossbar at the west end, so the long wires
       lie between a top register and a slice pin, inside the slice's 800 ps port budget.
     - spine report (grant and descriptor paths of slices 0, 3, 4 and 7 at SS) of run F1 placed and run F2 final
   * - V3
     - The kit update scales the layer RC values but not the signal wire average that placement and repair estimate
       with, so the derivative's estimates would be about 10% light on capacitance. The rise costs the bucket pipe's
       E stage 11.4 ps and the calendar search up to 18.4 ps, against 18.6 and 21.7 ps of margin after the slice ECO.
     - serious
     - Every RC estimate of the derivative's flow uses the updated values, the signal wire average raised as its
       layers were (1.100) and the clock wires on the updated M5. The memory-facing paths are judged at global route
       against the 20 ps repair margin.
     - the RC lines of every stage log of runs E1, F1 and F2, and the memory-facing path report of run E1 at global
       route and on the final extraction
   * - V4
     - The stage scripts branch on the level names ``pol_slice`` and ``dalton_pol``, synthesis takes ``DESIGN`` as
       the module, and the Makefile picks routing layers by name, so ``pol_slice8`` would fail synthesis and
       ``dalton_pol8`` would route on M2 to M5. Editing those scripts or the shared don't-use list would rerun every
       released stage and both ECOs. Two abstracts of one module name stopped the GDS of top ECO run K3.
     - serious
     - The derivative has its own make include and settings, and runs the released stage scripts through a loader
       of the updated kit. ``DESIGN`` stays the module name, each level has its own build folder, and the
       derivative's top reads exactly one slice abstract, that of ``pol_slice8``.
     - ``make -n`` on the released targets after the derivative landed (run record Eight-slice derivative), and in
       CI the lock, design and early checks of both new levels and the partition's flow through placement with its
       constraint, floorplan, scan and Vt checks
   * - W1
     - Aiming each slice tap at the top's arrival less the slice's latest sink puts the slice sinks at T - 76.5 to T
       while the top's own sinks sit at T +- 20 ps, so flat skew is 96.5 ps with equal pins and 110.6 ps with
       release 1.1's spread of 14.1 ps between the slice pins, over the 100 ps limit. With the slice's own 76.5 ps
       of skew (run E1) flat skew cannot fall below about 91 ps. Removing the tap delay buffers alone does not make
       the latest sink, a top register at 560.7 ps, any earlier.
     - serious
     - Each tap is aimed at the middle of the slice's sink window, and the top's own sinks are levelled within about
       40 ps inside that window, so that the latest sink is a slice register near 514 ps. The slice's tree is built
       again to at most 65 ps of its own skew, and the flat skew goal is 85 ps.
     - flat insertion and skew on the final databases of both levels, with the spread of the slice pins and the
       top's own sink window; the slice's own skew; insertion at the block's clock pin from its views (development
       runs E2 and F3a of release 1.2, run record Eight-slice block closed by construction; the views are not yet
       written)
   * - W2
     - In ``shift`` mode ``core_rst_n`` runs from its north-centre pin to every clock-gate enable of the top, up to
       about 400 um, under the constraints' bound of one core period on the resets: -102.1 ps at global route in the
       flow's mode and -82.9 ps in sign-off ``shift`` at SS in release 1.1, closed there only by an ECO stage. Repair
       on global-route parasitics ran in ``func``, where ``test_mode`` at 0 hides the path.
     - serious
     - Repair after global route runs in the flow's mode, which leaves ``test_mode`` free and so times this path
       as ``shift`` does, and the long hops of every path under the repair margin move up to M6 and M7 before
       detailed routing. A repair in ``shift`` mode in the same session was tried and left out: constraints read
       over the flow's could not replace the port budgets' reference registers, and the slacks went wrong. The
       path's slack at global route is recorded in each mode, in sessions of their own.
     - sign-off ``slack`` in ``shift`` at SS on the final database (run F3a: +88.8 ps), and the path's slack at
       global route in each mode (``make top8-modes``; run F3a: +44.8 ps in ``shift``)
   * - W3
     - A budget of 4 hours for the top's stages does not fit ``make signoff8`` into one session: slice stages of 98
       to 148 min, top stages of 240 min, the top's sign-off run of 50 min and its own checks of 24 min make 6 h 28
       min to 7 h 42 min.
     - serious
     - The whole target is budgeted: slice stages about 1 h 40 min, top stages 2 h 30 min, the top's sign-off run
       and own checks 1 h 15 min, with the slice's sign-off run beside the top's stages, in one session of 6 hours
       at the pinned threads.
     - ``make signoff8`` from a clean checkout, timed, in one part (run C2: 4 h 36 min)
   * - W4
     - The slice signs off at 50.4 ps of clock slew at TT (run E1), so a goal of 50 ps for both levels fails if
       only the top's leaf nets are limited.
     - minor
     - Leaf clusters at both levels are limited to 20 um and 16 sinks.
     - sign-off ``clocks`` of both levels (runs E2, E4 and F3a)
