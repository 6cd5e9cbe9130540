# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar on a central spine to the slice that owns their service.
Each slice colors the descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU
payload blocks to the mapper from a 1,024-slot calendar wheel. The block has two levels: the slice partition
`pol_slice`, hardened once and placed several times, and the top `dalton_pol` with the crossbar, the time base and
the register-ring controller. The eight-slice block, `pol_slice8` (128.682 x 115.56 um) placed eight times in
`dalton_pol8` (560.88 x 279.72 um), as the hand-off views give them (specification, section Outline), is built on
the updated kit from synthesis on. The six-slice levels and their kit ECOs are built from the same RTL with release
1.0's scripts; release 1.0's own databases build from its commit.

![dalton_pol8 with the mended RTL after routing and fill, run F6](runs/dalton_pol8_mended_routed.png)

## Targets and results

Limits are the specification's. The goals of release 1.2 stand beside them, for room at chip integration. Each
figure names its run; the run records in `runs/` give them. The memories have only a typical Liberty view, so every
slack through them is an estimate.

| target | limit | 1.0, installed kit (S15, T12) | 1.0, updated kit (K1d, K4) | eight-slice, 1.1 (E1, F2) | eight-slice, mended RTL (E5, F6) | six-slice, mended RTL (S16, T13) | 1.2 goal |
|---|---|---|---|---|---|---|---|
| descriptor rate, bandwidth per slice | 450 M/s, 200 Gb/s | 450, 230.4 | as 1.0 | 450, 230.4 (pulses every 6 cycles only) | 450 at pulses every 6, 7, 9 and 6 or 7 cycles; 230.4 | 450 at pulses every 6, 7, 9 and 6 or 7 cycles; 230.4 | |
| descriptor to color, uncontended | 11 cycles | 9 | as 1.0 | 9 | 9 | 9 | |
| coverage, lines and branches | 90% | 100% slice, 99.8% and 99.1% top | as 1.0 | as 1.0 | 100% slice; 100% and 99.5% top | 100% slice; 100% and 99.3% top | |
| mutants caught | 26 of 30, 14 of 20 control | slice 29, top 29 of 30; control 20 of 20 | as 1.0 | 29 of 30 both levels | slice 29 of 30, control 19 of 20; top 29 of 30, control 20 of 20 | slice 29 of 30, control 19 of 20; top 29 of 30, control 20 of 20 | |
| sign-off setup at SS, slice and top | 0 | +22.9, +22.2 ps | +18.6, +2.3 ps | +23.5, +27.1 ps | +3.8, +22.2 ps | +18.9, +21.1 ps | +20 ps |
| sign-off hold at FF, slice and top | 0 | +4.3, +11.2 ps | +5.0, +11.8 ps | +11.0, +8.6 ps | +9.9, +10.9 ps | +7.3, +9.9 ps | |
| flat setup at SS, hold at FF | 0 | +22.2, +2.0 ps | +2.3, +3.3 ps | +18.8, +7.3 ps | func +8.4, +6.5 ps; shift +87.3, +8.2 ps | func +17.8, +7.1 ps; shift +91.1, +10.4 ps | +15, +5 ps |
| clock slew at TT, slice and top | 60 ps | 38.3 ps top | 49.1, 40.3 ps | 50.4, 58.2 ps | 38.6, 43.5 ps | 49.1, 34.9 ps | 50 ps |
| slice's own skew | 100 ps | 59.3 ps | 54.9 ps | 76.5 ps | 46.8 ps (sign-off), 58.7 ps (own check) | 60.1 ps (sign-off), 63.5 ps (own check) | 65 ps |
| flat insertion and skew | 600, 100 ps | 453.7, 71.7 ps | 474.6, 70.3 ps | 560.7, 95.6 ps | 498.5, 94.4 ps | 468.9, 95.8 ps | skew 85 ps |
| insertion at the block's clock pin, views, derated | 600 ps | 476.4 ps | 499.3 ps | 591.4 ps | 534.9 ps | not measured | 570 ps |
| static IR drop, slice and top | 1.0%, 2.0% | 0.32%, 1.36% | as 1.0 | 0.26%, 1.59% | 0.32%, 1.73% | 0.31%, 1.46% | top 1.6% |
| DRC, LVS, equivalence | clean | pass | pass | pass | pass both levels | pass both levels | |
| `make signoff8` from a clean checkout | | | | 11 h 20 min in three parts (C1) | 4 h 36 min in one part (C2) | | 6 h, one part |

SLVT stays at 6.3 to 9.9% of the cells (limit 35%), slice utilization at 55.0 to 55.4% (target 54%), and the
widest channel between slices at 10.01 um in releases 1.0 and 1.1 and 10.04 um in F6 and T13 (limit 12 um). S16
and T13 are the six-slice levels that main builds (run record Releases, run M1); the insertion at the block's clock
pin comes from the hand-off views, which run M1 did not write.

## State

**The eight-slice block with the mended RTL is the hand-off**: slice run E5 and top run F6 (on E5's views) are both
SIGNOFF PASS, plain and `--release`, with the own checks passing on the same databases, and `make handoff8` has
written their views. Three RTL faults were mended after release 1.1 (run record RTL mends after release 1.1): a
slice lost descriptor slots to grant debits at odd slot-pulse spacings (385.8 M/s at pulses every 7 cycles, now
450), a response held behind forwarded ring traffic left as accepted after a core reset, and a reset of one domain
reached the other domain's logic asynchronously. The block was laid out again by its flow (`flow/derivative`,
specification, section Closure by construction). F6 repeats F5 from the repair stage on with two changes to the
top's last stages (input hold buffers and reference registers, an input Vt stage), which took flat timing from a
setup miss of 8.6 ps to +8.4 ps. `make signoff8` from a clean clone of commit 1009703 (run C2) rebuilt both levels
in one part in 4 h 36 min at the pinned threads: final DEF, netlists, extractions (after their header) and slice
views equal E5's and F6's, both sign-off runs passed with the same items, and the own checks printed the same
figures.

Release 1.1 (commit 77fb64a) is the previous hand-off of the eight-slice block, with the RTL before the mends, and
`make signoff8` from a clean clone of that commit reproduced it (run C1). Release 1.0 (commit f30237c) is the
six-slice block at both kits. The run record Releases gives their clean-checkout runs, their stage times and how
to build them from their commits.

Main builds the six-slice levels and their kit ECOs from the mended RTL, and `runs/signoff.csv` holds the figures
that each level's own sign-off run wrote, except `dalton_pol_eco`'s (run record Releases, run M1):

| level | last finished layout and sign-off run | commit built | verdict | row in `runs/signoff.csv` |
|---|---|---|---|---|
| `pol_slice` | S16 (run M1) | e964bd9 | SIGNOFF PASS, record and lock among 29 checks | written by S16 |
| `dalton_pol` | T13 (run M1) | e964bd9 | SIGNOFF PASS, 29 checks | written by T13 |
| `pol_slice_eco` | K5 (run M1, ECO of S16) | e964bd9 | SIGNOFF PASS, 29 checks | written by K5 |
| `dalton_pol_eco` | K4 (release 1.0 at the updated kit) | f30237c | SIGNOFF PASS at release 1.0 | release 1.0's, from the RTL before the mends |
| `pol_slice8` | run C4 | c2e4232 | SIGNOFF PASS, 29 checks | written by E5 |
| `dalton_pol8` | run C2 | 1009703 | SIGNOFF PASS, 28 checks | written by F6 |

**Miss:** `make -j2 signoff` from a clean checkout, which builds and signs off all six levels, has not ended at any
commit, so no exit status or wall time of it is recorded. The top's ECO has not been laid out from the mended RTL,
so its sign-off run from main is expected to fail the record check until a finished run writes its row, and the
ECO's own-check set has not run on the mended levels. K5 passed with a clock slew of 51.5 ps at TT, within the 60 ps
limit and over the 50 ps goal of release 1.2.

Still open from earlier releases, as the run records give: flat hold at FF keeps 2.0 ps on T12 and the top ECO's
setup at SS 2.3 ps. Release 1.2's own goals are not all met (goal column). Survivors of
sign-off's mutant draw are argued and proved under stated bounds (`make formal`; run records Proofs for the surviving
mutants 15 and 17, and RTL mends after release 1.1 for slice mutant 110).

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, SBY with Z3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Use

```
make -j2 signoff                       # every level that runs/signoff.csv records: sign-off runs, exit statuses, own checks
make -j2 signoff10                     # release 1.0 at the installed kit: both levels, sign-off and own checks
make -j2 signoff-eco                   # release 1.0 taken to the updated kit by ECO, with its sign-off runs and own checks
make -j2 signoff8                      # the eight-slice block (the hand-off): both levels, sign-off and own checks
make signoff8 SIGNOFF_FLAGS=--release  # the same with the release bars
make signoff SIGNOFF_FLAGS=--record    # as make signoff, writing the figures to runs/signoff.csv
make handoff8                          # hand-off views of both eight-slice levels with their manifest
make formal formal-bad                 # the mutant proofs, and the wrong variants that each must refute
bash .ci/run                           # the landing checks
```

`make signoff` builds the six levels whose figures `runs/signoff.csv` records, each from synthesis to GDS: release
1.0's `pol_slice` and `dalton_pol` at the installed kit, their ECOs `pol_slice_eco` and `dalton_pol_eco` onto the
updated kit (which it makes first, as `make kit-update` does), and the eight-slice `pol_slice8` and `dalton_pol8`.
It then runs the sign-off command on each level, into `build/signoff/NAME/`, and the three sets of own checks. A
sign-off run compares its figures with `runs/signoff.csv`, unless `SIGNOFF_FLAGS=--record` has it write them
there. A failed run or own-check set does not stop the others: each exit status is kept in
`build/signoff/NAME.exit` or `build/checks/SET.exit`, the target prints them all at its end, and it fails if any is
not 0. Only a sign-off run's last line, SIGNOFF PASS, signs a level off.

Under `make -j2` the stages of two levels run side by side, but the jobs that take much of a machine's memory (each
router, that is the detailed route, reroute and the routes of the hold, setup and ECO stages, each sign-off run and
each own-check set) take one lock, `build/memory.lock`, so that only one of them runs at a time; a job that waits for
it keeps its job slot. The lock needs `flock`, from util-linux.

`make` keeps a checkpoint for each stage under `build/` and starts again from the stage whose scripts, constraints,
settings or input checkpoint changed. `doc/` holds the specification, the interface, the integration notes and the
design review.
