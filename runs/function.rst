Testbench, coverage and mutants
===============================

The top-level bench has twelve runs, which take about 14 s together on the six-slice build. Its figures come from
``signoff run signoff/pol_slice.toml --only bench,coverage,mutants`` and
``signoff run signoff/dalton_pol.toml --only bench,coverage,mutants`` at commit 3739539, on the RTL of commit
2cca967. The order check of section Round-robin order of new entries came later (out folders ``build/exp/pick_check``
and ``build/exp/pick_check_slice``). The eight-slice build passes the ``malformed``, ``latency`` and ``workload`` runs in
``signoff run signoff/dalton_pol.toml -D design_file=designs/dalton_pol_eight.json --only bench`` at the same commit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pol_slice``
     - ``dalton_pol``
   * - ``bench_desc_rate_mps``
     - 450
     - 450
   * - ``bench_grant_gbps``
     - 230.4
     - 230.4
   * - ``bench_color_latency_cycles``
     - 9
     - 9
   * - twelve runs, sum of wall times
     - 14.6 s
     - 13.4 s
   * - lines and branches covered
     - 100% and 100%
     - 99.8% and 99.1%
   * - mutants caught, all draw
     - 29 of 30 (1 set aside)
     - 27 of 30 (2 proved equivalent); 29 of 30 with the order check
   * - mutants caught, control draw
     - 19 of 20 (2 proved equivalent)
     - 19 of 20 (1 proved equivalent, 1 set aside); 20 of 20 with the order check

The first mutant runs left survivors that only one slice copy showed, because each mutant lands in one random copy
and the directed tests ran on one slice. The calendar, grant and state checks now run on every slice, with a parked
entry that crosses word 255, an interval-one service over a whole revolution, held grants on all slices, IDLE drops
in every group of sixteen services, register answers under full descriptor load, the refresh bound read from
``BUCKET`` words, and a descriptor against a debit at each of 24 offsets with the backlog near its limit.

Slice survivors answered at commit 3739539
------------------------------------------

At commit 2cca967 the slice caught 25 of 30. Each of the four survivors below now fails the run named in the table,
and every run passes with no mutant on.

Mutant 30 inverts the service compare of the drop check, so an event in the write-back register counts for every
service but the visited one. Only a descriptor for an IDLE service whose E falls in V1 of that service's visit
depends on it, and no run placed one there. The ``contention`` run now sweeps the descriptor from 1 cycle after to 6
cycles before the slot pulse on every slice. Each grant is held to the visit that the drop rule gives, read from the
color and pulse cycles at the pins. The mutant grants one visit late at a lead of 3 cycles::

    idle boundary: slice 0 service 0f0, descriptor 3 cycles ahead of the pulse left E in cycle 19277,
    V1 of the visit in cycle 19277: granted at visit 969, expected 968 (the entry stays)

Mutant 29 is the empty-debit decoder of group 10 with group bit 3 stuck at 1. An empty debit of a group 2 service
then also clears the backlog flag of the group 10 service with the same low bits, which is dropped at its next visit
with its bytes still held. No run emptied a group 2 service while its group 10 partner held backlog. The
``registers`` run now configures one service in each of the 32 groups of every slice. The groups
of even parity empty while every neighbour one group bit away still holds backlog, then the other way round, so any
stuck or inverted group bit in any decoder strands a neighbour::

    slice 0 service 0a5: 1008 accepted bytes never granted (added 1300, granted 292)

Mutant 26 was listed as the revolution count's reset value, which was wrong. It inverts bit 0 of the next count in
every cycle out of reset. A parked entry placed and found an even number of cycles apart sees no change, and an odd
distance went unnoticed because the window rule served the entry early from a visit at an even distance. The
``latency`` run now places a parked entry of 1,031 slots under slot pulses 7 cycles apart, with an interval-one
service due in every slot so that nothing is served early. The entry must come back exactly 1,031 slots later, and
the mutant grants it one revolution early::

    revolution parity: slice 0 service 096 granted 7 slots apart, expected 1031

Mutant 4 drops bit 27 of the scaled length from the committed bucket's too-large test, and it was listed as
unreachable. At burst exponent 0 a length of 4,096 to 4,127 bytes has only bit 12 above the token field, and the
same holds for 8,192 bytes at exponent 1, so the mutant takes a length that can fit. The ``policer`` run now
sends these lengths to services of burst exponents 0 and 1, where they must be red::

    color port 0: service 018 pre-color 0 length 4096 at tick 735 colored green, model allows red

.. list-table::
   :header-rows: 1

   * - slice mutant
     - at 2cca967
     - at 3739539
     - failing run
   * - 4, length bit of the committed refill
     - survived
     - caught
     - ``policer``
   * - 26, revolution bit 0
     - survived
     - caught
     - ``latency``
   * - 29, empty-debit decoder of group 10
     - survived
     - caught
     - ``registers``
   * - 30, visit compare
     - survived
     - caught
     - ``contention``
   * - all draw
     - 25 of 30
     - 29 of 30
     -
   * - control draw
     - 19 of 20
     - 19 of 20
     -

The four runs grew from 148,286 to 202,954 cycles together (``latency`` 30,455 to 39,633, ``policer`` 22,094 to
24,697, ``registers`` 78,498 to 118,448, ``contention`` 17,239 to 20,176). The ``registers`` watchdog was raised to
180,000 cycles. The top's draw holds none of these four mutants, so its tally is unchanged. The slice's mutant check
ended FAIL in this run only because the pending list still holds its row ``pol_slice:mutants:all``, which nothing
fails under any more. Gate-level simulation was not run again with the longer runs.

RTL changes of commit 3135a60
-----------------------------

The changes for the rtl check (specification, Changes after freeze) move the draw. On that RTL the slice caught
28 of 30 (20 of 20 in the control draw), with survivors 15 and 24 (out folder ``build/exp/slice_rtlchecks``).
Mutant 24 sticks the reset term of the occupancy clear at 0, so a core reset leaves the calendar's flags set. The
``reset_core`` run now resets the core over a full wheel (32 services parked one in each group of 32 slots on slice
1), then feeds service 0 at an interval of 64 slots and checks its grants against the nominal slots (none late, at
most 7 early), and reads back seven services' parameter and bucket words against the cleared model. With mutant 24
it reports 22 grants at a deviation of -260 to 0 slots and fails; without, 18 grants at -4 to 0. Sign-off run S14
(commit f7274fb) catches 29 of 30, with survivor 15. The top's draw is unchanged at 27 of 30 (19 of 20), with the
survivors listed below, and its twelve runs took 30.1 s together on a loaded machine.

Round-robin order of new entries
--------------------------------

Mutants 4, 11 and 109 (control draw) of the top sit in ``pol_pending_pick``, the round-robin pick of services that
wait for a wheel entry. Several services wait together only while reschedules hold the search, and no run checked the
order in which they were placed. The ``calendar_hazards`` run now ends with a core reset, which empties the wheel, and
then wakes 71 services on every slice at line rate under slot pulses 6 cycles apart: service 8 of groups 26 to 31,
services 2 and 3 of every group other than 15, and services 242, 243 and 249 last, behind the round robin. Each
service has an interval of 2,048 slots, so its reschedule lands on the slot just served and every new entry takes the
first free slot after the last one visited. The order of the first grants is then the order of placement, and the
bench checks two rules against the descriptors' E cycles as the model records them:

- The first grants fall in consecutive visits, because only new entries lie ahead of the pointer.
- No service is passed over. A pick comes at least two cycles after the one before and never before the picked
  service woke, which gives a lower bound on each pick's cycle. A service that woke before that bound and lies
  between the previous pick and this one in round-robin order was waiting and had to be placed first. This is also
  the fairness that round robin gives, since no waiting service waits more than one turn.

The run ``signoff run signoff/dalton_pol.toml --only bench,coverage,mutants --out build/exp/pick_check -j 3``, on
the RTL of commit 3135a60, passes the bench (16 of 16 items) and coverage (99.8% of lines, 99.1% of branches) and
catches 29 of 30 mutants (2 proved equivalent) and 20 of 20 in the control draw (1 set aside). The three pick mutants
now fail ``calendar_hazards``::

    mutant 4:   pick order: slice 2 placed 4b2 next after 4a2 and passed over 4a3, waiting since its E in cycle 140362
    mutant 11:  pick order: slice 2 granted new entries 5f3 and 4f2 at visits 74 and 76, and none at the visits between
    mutant 109: pick order: slice 1 placed 3f8 next after 3d8 and passed over 3e8, waiting since its E in cycle 140315

Mutant 4 drops bit 3 of group 10 from the search after the last service, so 4a3 (service 163 of slice 2) is skipped
once 4a2 is placed. Mutant 11 keeps a wrap from finding a first waiting group that is odd and at least 15, so the wrap to
group 15 places a stray entry for service 0, whose visit is a drop. Mutant 109 loads the upper group mask on cycles
without a pick, so the pick moves ahead while a reschedule holds the search. The survivors list gave the control
mutant as 110; in this draw 110 is ``u_response_fifo.full`` stuck at 1, which the ``ring`` run catches.

.. list-table::
   :header-rows: 1

   * - top mutant
     - bench of b22b492
     - with the order check
     - failing run
   * - 4, bit 3 of the last group's waiting services
     - survived
     - caught
     - ``calendar_hazards``
   * - 11, first waiting group on a wrap
     - survived
     - caught
     - ``calendar_hazards``
   * - 109, upper group mask loaded without a pick
     - survived
     - caught
     - ``calendar_hazards``
   * - all draw
     - 27 of 30
     - 29 of 30
     -
   * - control draw
     - 19 of 20
     - 20 of 20
     -

The ``calendar_hazards`` run grew from 63,512 to 141,440 cycles, most of it the 426 register writes that configure
the services again after the reset, and from 1.7 s to 4.0 s. Its watchdog was raised from 140,000 to 220,000 cycles.
The twelve runs took 18.6 s together in this run. The slice is tested by the same runs, and
``signoff run signoff/pol_slice.toml --only bench,coverage,mutants --out build/exp/pick_check_slice -j 3`` passes
the bench, keeps 100% of lines and branches, and catches 29 of 30 (1 set aside) and 20 of 20 (2 proved
equivalent), as before. The one pick mutant of its draw (mutant 10) was already caught by ``workload``.

Some of the order stays unchecked. The bench does not know the cycle of each pick, so a service that woke at or
after the bound is not judged at that pick, even when it was already waiting, and a service passed over in favour of
one that woke before it is not seen. The start of the round robin after a core reset is not given by the
specification and is not checked. Each service is placed once, so a service that wakes again while others wait is
not covered. Only service 3 of each group follows a lower service of its own group, and only the wraps to groups 0
and 15 (and to group 26 after the reset) are reached, so a stuck bit at other places of the same logic may still
survive. Gate-level simulation was not run again with the longer run.

Grant path skid register (commit 62beb85)
-----------------------------------------

The eight-slice top's draw (run F2's sign-off) left mutant 22 alive: ``u_grant.grant_ready[0]`` stuck at 1 in the
load condition of slice 0's grant skid register, so that the skid never takes a grant. The skid loads only when a
slice sends a grant in the cycle after another while the grant port is stalled, and the held-grant rounds of the
``latency`` run released their ports fully ready. They now release each port at 50% ready for 120 cycles, then
fully ready for 20, before counting the grants that waited. A local Verilator build of the bench with the mutation
on slice 0, and with it on slice 4, fails ``latency`` (stale skid data on that grant port); the twelve runs pass on
the unmutated RTL with eight and with six slices. ``signoff run signoff/dalton_pol8.toml --only
bench,coverage,mutants --out build/signoff/exp_bench8 -j 6`` then caught 29 of 30 (survivor 17) and 20 of 20 in the
control draw, with 100% of lines and 99.8% of branches (the skid's output branch now covered). On the same commit
``--only gatesim`` passed on ``dalton_pol8`` (24 of 24, out folder ``build/signoff/exp_gatesim8``), and ``--only
bench,coverage,mutants,gatesim`` on ``pol_slice8`` (``build/signoff/exp_slice8``) passed every check, mutants 29 of
30 with survivor 15 as listed below. The released levels' and run F2's full sign-off records were made with the
bench before this change. A full ``signoff run signoff/dalton_pol8.toml --record`` on commit fb84b06 (out folder
``build/signoff/dalton_pol8_head``) ended SIGNOFF PASS with 29 checks on run F2's database, mutants 29 of 30, and
wrote the same figures to runs/signoff.csv. The released levels' full runs read the bench again on commit 07e6750
(with the reset sweep of the next section): ``signoff run --record`` on ``signoff/pol_slice.toml`` (SIGNOFF PASS, 28
checks), ``signoff/dalton_pol.toml`` (29), ``signoff/pol_slice_eco.toml`` (29) and ``signoff/dalton_pol_eco.toml``
(30), on the databases of runs S15, T12, K1d and K4, each with mutants 29 of 30 and control 20 of 20 (survivor 15 at
the slices, 17 at the tops); runs/signoff.csv kept every figure (no line changed). Out folders are the configurations'
own, ``build/signoff/NAME``.

Ring reset, then core reset, into a slice read (commit 904f4e4)
---------------------------------------------------------------

The reg master's discard flag is set when a ring reset comes while a slice register read is in progress, so that the
slice's answer is dropped, and it is cleared by the answer or by a core reset. No run checked that a core reset
clears it. ``reset_both`` now ends its sweeps with one more: a slice register read, a ring reset asserted in one core
cycle from the read's last flit to its response (every cycle of the span, 72 cycles, measured on a read without
reset), and a core reset one to three cycles after the ring reset; after both resets the first access is a top
register read, which must be answered with ``BUILD``. A local Verilator build of the bench with the flag's reset
removed fails ``reset_both``: with the ring reset 24 cycles after the read's last flit, the slice read has started
and not been answered when the core reset comes, and the top read that follows gets no response (seeds 1 to 3 with
eight slices, 1 and 2 with six). Unmutated, ``reset_both`` passes on the same seeds: 80,644 cycles with eight slices
and 77,980 with six (38,673 before), about 6 s and 3 s. In the unmutated runs the read's request is taken 25 cycles
after its last flit and the slice answers 8 or 9 cycles later, under the sweep's traffic.

That mutation is not one of the draw. ``signoff run signoff/dalton_pol.toml --only bench,coverage,mutants,gatesim
--out build/signoff/exp_m17_6 -j 4`` and the same on ``signoff/dalton_pol8.toml`` (``build/signoff/exp_m17_8``) on
this commit passed all four checks: mutants 29 of 30 and control 20 of 20 at both levels (survivor 17), lines 100%,
branches 99.5% (six slices) and 99.8% (eight slices), gate-level simulation 24 of 24. The bench's runs took 27.8 s
of simulation with six slices and 52.7 s with eight, with a clean rebuild running beside them (the check's note asks
for 40 s; the eight-slice runs took about 60 s in the runs before this change too). The slice levels read the same
bench: ``--only bench,coverage,mutants,gatesim`` on ``signoff/pol_slice.toml`` (``build/signoff/exp_m17_s6``) and
``signoff/pol_slice8.toml`` (``build/signoff/exp_m17_s8``) passed all four checks, lines and branches 100%, mutants
29 of 30 (1 set aside; survivor 15) and control 20 of 20 (2 proved equivalent), gate-level simulation 24 of 24.
Commit 091b014 moved the ring reset's hold and release into one task that both reset tasks call (same calls in the
same order; ``reset_both``, ``reset_ring`` and ``reset_core`` print the same lines on seed 1). On it, ``--only
bench,coverage,mutants,gatesim`` passed again on ``dalton_pol`` (``build/signoff/exp_m17b_6``) and ``dalton_pol8``
(``build/signoff/exp_m17b_8``) with the same counts: mutants 29 of 30 (survivor 17), control 20 of 20, gate-level
simulation 24 of 24.

Late colors after a core reset (commit 780ad12)
-----------------------------------------------

The model keeps the descriptors that a core reset leaves uncolored, so that a color for one of them within three
cycles of the reset is accepted. The list was never emptied, so a color carrying the tag of a descriptor lost at an
earlier reset also passed in the three cycles after a later one. Each core reset now empties the list before it adds
its own descriptors. No bad design was built to show the stricter match failing; a stale color now takes the model's
usual path for a tag that matches no descriptor. The same commit makes the ``malformed`` run at eight slices, where
no slice is absent, print that no descriptor went to an absent slice in place of its unset latency bounds.

Local Verilator builds of the bench before and after, at eight and six slices, printed the same lines in all twelve
runs on seeds 1 and 7, but for that ``malformed`` line and the source path in Verilator's ``$finish`` line. ``signoff
run --only bench,coverage,mutants,gatesim -j 2`` on this commit passed all four checks at every level, with the same
counts as before:

=============  ==============================  ==================  ===============  ==========  ========
level          out folder                      lines, branches     mutants          control     gatesim
=============  ==============================  ==================  ===============  ==========  ========
pol_slice      ``build/signoff/exp_lost_s6``   100%, 100%          29 of 30 (15)    20 of 20    24 of 24
pol_slice8     ``build/signoff/exp_lost_s8``   100%, 100%          29 of 30 (15)    20 of 20    24 of 24
dalton_pol     ``build/signoff/exp_lost_6``    100%, 99.5%         29 of 30 (17)    20 of 20    24 of 24
dalton_pol8    ``build/signoff/exp_lost_8``    100%, 99.8%         29 of 30 (17)    20 of 20    24 of 24
=============  ==============================  ==================  ===============  ==========  ========

The survivor is in brackets. The eight-slice bench check gave no note on its runs' time this time. On the local
builds the twelve runs took 29.6 s at eight slices, one after another with the machine lightly loaded, against 47 to
60 s in the runs above, which had other work beside them. A profile of the eight-slice runs (perf and cachegrind
instruction counts) put 88 to 89% of the instructions in the slices' own evaluated RTL, once per core edge and
slice, about 7% in Verilator's scheduler, and 0.1 to 8% in the reference model, so the runs' time follows their
cycle count and the machine's load, and no change to the bench itself would save much. The model's pulse and visit
lists grow without bound over a run, which costs memory only.

Survivors that remain, and why
------------------------------

``pol_slice``:

- Mutant 15, ``pol_mem_clear`` address bit 1 inverted. The clear writes each group of four words in another order
  (2, 1, 0, 3), with words 127 and 255 still last. Every word is written once and the clear ends in the same cycle.
  It is most likely equivalent but was not proved.

Mutant 111 of the slice's control draw, the reset value of ``desc_ready``, was listed as a survivor at commit
3739539. On the RTL of commit 3135a60 the number 111 is the excess refill's ``advance`` stuck at 0, which the
``malformed`` run catches, and the control draw has no survivor.

``dalton_pol``:

- Mutant 17, the ``pol_reg_master`` discard flag's next value stuck at 0 outside reset, so that the flag is never
  set and no slice answer is dropped. (Earlier versions of this list called it the flag's reset value; the mutated
  netlist of the draw, ``mutants/mutated.v`` of the out folders above, forces the flag's input to 0.) The flag
  matters only when a slice answers after the response FIFO's write side leaves the ring reset. That side is held
  from the ring reset's assertion until two core edges after its release, at least 20 ns (18 core cycles) at the
  specification's minimum of three ``ring_clk`` edges. A slice answers a ``PARAM`` or ``BUCKET`` access at the edge
  after E, and its register operation gives way only to a debit (one per slot pulse, and slot pulses are at least
  six cycles apart) and to a descriptor, which issues at most every second cycle; in the runs above it answered 8 or
  9 cycles after the master took the request. So no stimulus within the specification reaches it. This is argued from the RTL and the
  specification, not proved.
