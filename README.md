# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, built on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar to the slice that owns their service. Each slice colors the
descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU payload blocks to the
mapper from a 1,024-slot calendar wheel. The design has two levels: the slice partition `pol_slice`, hardened once
and placed several times, and the top level `dalton_pol` with the crossbar, time base and register-ring controller.

Two builds come from the same frozen RTL:

| build | levels | kit | slices | state |
|---|---|---|---|---|
| release 1.0 | `pol_slice` (run S15), `dalton_pol` (run T12) | installed | six (1.2 Tb/s) | SIGNOFF PASS, plain and `--release`; own checks pass |
| release 1.0, kit update | `pol_slice_eco` (run K1d), `dalton_pol_eco` (run K4), ECOs of S15 and T12 | updated | six | SIGNOFF PASS, plain and `--release`; own checks pass |
| eight-slice derivative | `pol_slice8` (run E1), `dalton_pol8` (run F2) | updated, from synthesis on | eight (1.6 Tb/s) | `pol_slice8` SIGNOFF PASS (28 checks), `--release` too; `dalton_pol8` SIGNOFF PASS (29 checks), `--release` passed (30 checks, record 19 of 19); own checks pass, flat timing among them; release 1.1, commit 77fb64a |

![pol_slice after detailed routing and fill, run S14](runs/pol_slice_routed.png)

**Release 1.0 is commit f30237c.** It is the first commit at which the design, the run records (runs/signoff.csv
holds the figures of S15, T12, K1d and K4) and an empty `signoff/pending` agree. An earlier version of this file named
commit eb15e9e, which holds the same design and scripts, but whose pending list still held two rows (one of them
saying that release 1.0 was not made) and whose run records still held the ECO figures of run K3.

**Release 1.1 is commit 77fb64a**, the eight-slice derivative on the updated kit: `pol_slice8` (run E1) and
`dalton_pol8` (run F2) end SIGNOFF PASS and pass `signoff run --release`, runs/signoff.csv holds their figures,
`signoff/pending` is empty, and the own checks pass on the same databases. The derivative's sign-off target (`make
signoff8`), run once from a clean clone of 77fb64a with the locked limits beside it (run C1, 7 threads a stage, 6 jobs
a sign-off run), ended with exit status 0 after about 11 h 20 min of wall time in three parts, since a working
session's stop ends a run and `make` starts again from the last finished stage. Both levels ended SIGNOFF PASS (28
and 29 checks, the lock among them) and left runs/signoff.csv unchanged, every item of both sign-off reports equals
that of runs E1 and F2, and the own checks printed the recorded results. The top's final database, DEF and netlist are
equal byte for byte to run F2's, and its GDS differs only in date stamps. Run record Eight-slice derivative, section
Sign-off target from a clean checkout.

Release 1.0 at the installed kit: `make signoff`, run once from a clean checkout of commit 5d5b2d0 (75 min 7 s),
ended SIGNOFF PASS on slice run S15 (27 checks) and top run T12 (28 checks): setup +22.2 ps, hold +11.2 ps, clock
slew 38.3 ps at TT, crossings, levels, rtl, DRC, LVS and IR drop among them, and the own checks passed, flat timing
across both levels among them (2.0 ps of hold to spare at FF in `func` mode, no pin over its slew limit). `signoff
run --release` passed on T12 (30 checks) and S15 (29 checks). The block draws 246.0 mW at the sign-off workload
(run T12). The die is 479.1 x 245.2 um (1.95 to 1) and a slice 149.1 x 98.3 um.

Release 1.0 at the updated kit: the slice ECO (run K1d on S15) replaces all 4,282 banned cells and ends SIGNOFF
PASS (29 checks; setup +18.6 ps, hold +5.0 ps, clock slew 49.1 ps at TT). The top ECO (run K4 on T12, with K1d's
views) replaces its 1,358 banned cells and ends SIGNOFF PASS (30 checks; setup +2.3 ps at SS, hold +11.8 ps at FF,
clock slew 40.3 ps at TT, IR drop 1.19% and 1.36%, 247.0 mW). `--release` passed on K1d (30 checks) and K4 (31
checks). The own checks pass on K1d and K4.

The updated-kit release was rebuilt by make alone (run R1): `make kit-update kit-check eco-slice eco-top
eco-own-checks` in a clean clone of commit 2ce95b7, beside the frozen levels, ended with exit status 0 after 4 h 51
min on a machine shared with the derivative. Every database it wrote equals K1d's and K4's byte for byte (netlists,
DEF, LEF, Liberty, final databases; the extractions after their date line, the GDS files but for their time stamps),
and its ECO reports and own checks repeat their figures, so its sign-off verdicts are K1d's and K4's (run record Kit
update by ECO, section Rebuild by make from a clean checkout).

Every stage now reruns when the content of its scripts, constraints or settings changes, and only then
(`flow/stamps.mk`): the records are compared while make reads its files, so `make -n` tells what a real make does,
and a new checkout of the same commit leaves a returned build folder as it is. On the release's build folder, at
commit c105a55, and again at commit cd6dca1 once the released own checks had run again with the corrected scan check
(same output; `make -n slice8 top8 handoff8 derivative-own-checks` reports nothing to do too):

```
$ make -n slice top eco-slice eco-top handoff handoff-updated own-checks eco-own-checks
make: Nothing to be done for 'slice'.
make: Nothing to be done for 'top'.
make: Nothing to be done for 'eco-slice'.
make: Nothing to be done for 'eco-top'.
make: Nothing to be done for 'handoff'.
make: Nothing to be done for 'handoff-updated'.
make: Nothing to be done for 'own-checks'.
make: Nothing to be done for 'eco-own-checks'.
```

The eight-slice derivative builds the planned block of eight slices from the frozen RTL directly on the updated
kit, with its own make include (`flow/derivative.mk`) and the released stage scripts, whose content is unchanged.
The slice `pol_slice8` (run E1) is 129.33 x 115.56 um (14,945 um2) and ends SIGNOFF PASS with 28 checks: setup +23.5
ps, hold +11.0 ps, clock slew 50.4 ps at TT, IR drop 0.26%, 40.3 mW. Its memory-facing paths kept the 20 ps repair
margin at global route (+25.4 ps at the least). Its own checks so far: no banned cell, insertion 290.1 ps and skew
76.5 ps in the slice, scan flush of its four chains. The top `dalton_pol8` (run F1) is 563.76 x 279.72 um (157,695
um2, 2.02 to 1), with slices 0 to 3 in the north row and 4 to 7 in the south row. After its hold stage it took five
scripted stages on the routed database, each followed by a route of the nets it changed: a setup stage with repeaters
on long hops (`flow/derivative_setup.tcl`), an ECO stage that moves the long runs of 52 nets on failing paths from
M2 to M5 up to M6 and M7, sizes and adds hold buffers (`flow/derivative_eco.tcl`), a clock stage that delays the
slices' clock pins by about 40 ps and splits two slow leaf nets (`flow/derivative_clock_eco.tcl`), and a supply stage
that carries the spine's two easternmost M5 straps across it (`flow/derivative_supply.tcl`). That database (run F1)
signed off, but flat timing across both levels missed by 0.3 ps of setup at SS and 7.2 ps of hold at FF, on input
ports timed against a reference register that flat timing picks among the slices' registers. Run F2 adds a flat ECO
stage (`flow/derivative_flat_eco.tcl`) from flat timing of F1's route: 403 delay buffers at the 354 top endpoints
under 8 ps of flat hold, and the SLVT flavour on two cells of the one setup path, then a route of its 757 nets. On
F2's final database: SIGNOFF PASS with 29 checks, DRC and LVS among them: setup +27.1 ps at SS, hold +8.6 ps at FF,
clock slew 58.2 ps at TT (limit 60), IR drop 1.59% at worst, 328.6 mW, mutants 28 of 30 caught with the twelve
tests, 502,405 um of wire; `--release` passed (30 checks, record 19 of 19). Own checks (`make derivative-own-checks`): no banned cell,
SLVT 9.9% of 317,754 cells, utilization 55.4%, channels 10.01 um, flat insertion 560.7 ps and flat skew 95.6 ps,
insertion at the block's clock pin 591.4 ps at SS from its views (limit 600), scan flush of all 36 chains, reset
check passed, and flat timing passes in both modes at SS and FF (`func` setup +18.8 ps, hold +7.3 ps; `shift` setup
+88.4 ps, hold +9.1 ps). Run records: Eight-slice derivative.

Still open, as the run records give: flat hold at FF keeps 2.0 ps on T12 and the top ECO's setup at SS 2.3 ps; the
memories have only a typical Liberty view, so every slack through them is an estimate; top mutant 17 survives at both
top levels (the discard flag of the register master never set; argued unreachable within the specification's
minimum ring reset, not proved; the order check of commit 6a73cb0 now catches mutants 4, 11 and control mutant 109,
and commit 904f4e4 adds a ring-then-core reset sweep that catches a lost reset of the same flag, run record
Testbench, coverage and mutants); slice mutant 15 survives at both slice levels (the memory clear's address bit 1
inverted, which writes each group of four words in another order; argued equivalent, not proved); stage scripts still
repeat their legalising block. In the derivative: flat hold at FF keeps 7.3 ps and the
top's clock slew at TT 58.2 ps against 60; the eight-slice draw's mutant 22 (slice 0's grant skid never loading)
survived run F2's sign-off; the latency test now stalls the released grant ports (commit 62beb85) and a sign-off
run of bench, coverage and mutants on that commit caught it (29 of 30); a full `signoff run --record` of `dalton_pol8`
on commit fb84b06 (new bench, run F2's database) ended SIGNOFF PASS with 29 checks, mutants 29 of 30, and wrote
the same figures to runs/signoff.csv; the released levels' full runs passed with the bench of commit
07e6750 and kept their figures, and bench, coverage, mutants and gate-level simulation passed at all four levels
with the bench of commit 780ad12 (a late color after a core reset now matched only against that reset's lost
descriptors) with the same counts; the flat ECO, clock stage's slice delay and supply stage's straps are ECOs
on the routed database that the floorplan and tree stages do not yet give by themselves; the derivative's earlier
ECO scripts repeat the released repair stage's legalising and wire clean-up blocks (the flat ECO stage uses the
shared `flow/derivative_eco_common.tcl`).

## Stage times

Stage times vary with the machine's load. Each level pins its thread count, so that a rerun repeats exactly.

| level | threads | stage times | run |
|---|---|---|---|
| `pol_slice` | 8 | detailed route 30 min, reroute 18 min | S15 |
| `dalton_pol` | 8 | detailed route 31 min, reroute 10 and 27 min (two attempts), hold route 28 min; `make signoff` from the hold stage on, with both sign-off runs and the own checks, 75 min | T12 |
| `pol_slice_eco` | 4 | global route 5 min, detailed route 85 min, reroute 34 min | rebuild R1, shared with the derivative |
| `dalton_pol_eco` | 8 | detailed route 55 min, reroute 28 min, hold route 27 min, setup route 25 min | rebuild R1, shared with the derivative |
| `pol_slice8` | 7 | synthesis to placement 3 min, tree 3 min, global route 6 min, detailed route 42 min, reroute 53 min (three attempts) | E1, shared with the rebuild |
| `dalton_pol8` | 7 | synthesis to placement 5 min, tree 7 min, global route 3 min, detailed route 47 min, reroute 106 min (three attempts), routes of the hold and setup stages 38 min, of the ECO stage 36 min, of the clock and supply stages 45 min, flat figures 6 min, route of the flat ECO stage 45 min; the top's sign-off run 65 min at 6 jobs | F1 and F2, shared with other runs |
| `pol_slice8` | 7 | synthesis to placement 4 min, tree 4 min, global route 8 min, detailed route 55 min, reroute 75 min (three attempts); 148 min of stages; sign-off run 19 to 20 min at 6 jobs | C1 (`make signoff8` from a clean checkout), shared with other runs |
| `dalton_pol8` | 7 | synthesis to placement 4 min, tree 8 min, global route 3 min, detailed route 56 min, reroute 147 min (three attempts), routes of the hold and setup stages 55 min, of the ECO stage 50 min, of the clock and supply stages 44 min, route of the flat ECO stage 40 min; 413 min of stages; sign-off run 50 min at 6 jobs, own checks 24 min | C1, shared with other runs |

A sign-off run of a slice takes about 25 min at six jobs and one of a top about 45 min, most of it DRC. On another
machine, with eight threads each, the slice's detailed route took 81 min and the top's 88 min, and each reroute
repeated most of that. Run C1, the derivative's whole sign-off target from a clean checkout,
took about 11 h 20 min of wall time in three parts.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| descriptor rate per slice | at least 450 M/s | 450 M/s | bench `workload`, sign-off run S15 |
| granted bandwidth per slice | at least 200 Gb/s | 230.4 Gb/s | bench `workload`, sign-off run S15 |
| descriptor to color, uncontended | at most 11 cycles | 9 cycles | bench `latency`, sign-off run S15 |
| line and branch coverage | at least 90% | 100% and 100% at the slice, 99.8% and 99.1% at the top | sign-off `coverage`, runs S15 and T12 |
| mutants caught | at least 85% | slice 29 of 30 (96.7%), top 27 of 30 (90%); top 29 of 30 and 20 of 20 in the control draw with the order check of commit 6a73cb0, and on commit 091b014 at both top levels | sign-off `mutants`, runs S15 and T12; out folders `build/exp/pick_check`, `build/signoff/exp_m17b_6` and `exp_m17b_8` |
| setup and hold at the slice, extracted | 0 | setup +22.9 ps, hold +4.3 ps, every corner and mode | runs S14 and S15 |
| setup and hold at the top, extracted, slice views | 0 | setup +22.2 ps, hold +11.2 ps, every corner and mode | run T12 |
| flat timing across both levels | WNS 0 at SS and FF, both modes, no pin over its slew limit | func setup +22.2 ps at SS, hold +2.0 ps at FF; shift setup +67.5 ps at SS, hold +7.7 ps at FF; no pin over its slew limit | `scripts/flat_timing.tcl`, runs S15 and T12 |
| slew and capacitance at every pin | at most 320 ps; 100 ps at a slice input | passed at both levels; slice inputs at most 76.2 ps at SS | sign-off `electrical`, runs S15 and T12 |
| SLVT share | at most 35% | 6.6% slice, 6.7% top, 6.6% of 223,314 cells | `scripts/level_targets.tcl`, runs S15 and T12 |
| partition utilization | 54% | 55.1% routed | run S15 |
| channels between slices | at most 12 um | 10.01 um | run T12 |
| clock insertion delay, flat | at most 600 ps | 453.7 ps | `scripts/clock_insertion.tcl`, runs S15 and T12 |
| clock skew, flat | at most 100 ps | 71.7 ps (slice 59.3 ps, top 65.3 ps) | `scripts/clock_insertion.tcl`, runs S15 and T12 |
| clock insertion at the block clock pin, views | at most 600 ps | 476.4 ps at SS with 5% late derate | `make handoff`, runs S15 and T12 |
| scan chains flushed | every chain | slice 4 of 4, top 28 of 28 (482 to 1,133 flops, 30,265 in all) | `scripts/scan_shift_sim`, runs S15 and T11 |
| no unknown control output after reset | none | none of 25 control bits in 2,000 cycles | `scripts/reset_xcheck`, synthesized netlists of runs S15 and T12 |
| static IR drop | 1.0% slice, 2.0% top | slice VDD 0.32%, VSS 0.29%; top VDD 1.18%, VSS 1.36% | sign-off `ir`, runs S15 and T12 |
| DRC and LVS | clean | passed at both levels | runs S15 and T12 |
| RTL against netlist | equal | rtl and equiv passed at both levels | runs S15 and T12 |
| kit update by ECO | no banned cell, all targets | slice ECO K1d: SIGNOFF PASS, no banned cell, setup +18.6 ps, hold +5.0 ps, clock slew 49.1 ps; top ECO K4: SIGNOFF PASS, no banned cell, setup +2.3 ps, hold +11.8 ps, clock slew 40.3 ps; flat on K1d and K4: setup +2.3 ps at SS, hold +3.3 ps at FF, no pin over its slew limit | runs K1d and K4, run record Kit update by ECO |
| eight-slice partition, die area | at most 15,100 um2 | 14,945 um2 (129.33 x 115.56 um) | run E1 |
| eight-slice partition, timing and checks | SIGNOFF PASS | PASS, 28 checks; setup +23.5 ps, hold +11.0 ps, clock slew 50.4 ps at TT, IR 0.26%, 40.3 mW, 0 banned cells | run E1 |
| eight-slice top, die area | at most 160,000 um2 | 157,695 um2 (563.76 x 279.72 um) | runs F1 and F2, floorplan |
| eight-slice top, timing and checks | SIGNOFF PASS | PASS, 29 checks; setup +27.1 ps, hold +8.6 ps, clock slew 58.2 ps at TT, IR 1.59%, 328.6 mW, mutants 28 of 30, 0 banned cells; `--release` passed (30 checks, record 19 of 19) | run F2 |
| eight-slice block, flat clock and timing | insertion 600 ps, skew 100 ps; flat WNS 0 | insertion 560.7 ps, skew 95.6 ps; func setup +18.8 ps at SS, hold +7.3 ps at FF; shift setup +88.4 ps, hold +9.1 ps; no pin over its slew limit | `make derivative-own-checks`, runs E1 and F2 |
| eight-slice block, scan chains flushed | every chain | slice 4 of 4, top 36 of 36 (482 to 1,133 flops, 39,648 in all) | `scripts/scan_shift_sim`, runs E1 and F2 |

The memories have only a typical Liberty view, so every slack through them is an estimate. The layout pictures, the
slice's congestion map after global route and the top's IR map are in `runs/`, each named by its run.

![dalton_pol after detailed routing and fill, run T12](runs/dalton_pol_routed.png)

![dalton_pol static VSS drop by 4 um tile, run T12](runs/dalton_pol_ir_vss.png)

![pol_slice8 after detailed routing and fill, run E1](runs/pol_slice8_routed.png)

![pol_slice8 congestion after global route and its repair, run E1](runs/pol_slice8_congestion.png)

![dalton_pol8 after detailed routing, its ECO stages and fill, run F2 (at this scale the same picture as run F1's)](runs/dalton_pol8_routed.png)

![dalton_pol8 static VSS drop by 4 um tile, run F2](runs/dalton_pol8_ir_vss.png)

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioral models of the two memory macros, with the kit's pin names |
| `tb/` | the top-level testbench and its reference model |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

```
make -j2 signoff                       # both levels to GDS, the sign-off command and the own checks
make signoff SIGNOFF_FLAGS=--release   # the same with the release bars (after a run that wrote runs/signoff.csv)
make handoff                           # hand-off views of both levels with their manifest
make kit-update kit-check eco-slice eco-top eco-own-checks   # the updated kit, both ECOs onto it and their own checks
make slice8 top8                       # the eight-slice derivative on the updated kit, both levels to GDS
make signoff8                          # both derivative levels, their sign-off runs and their own checks
make handoff8                          # hand-off views of both derivative levels
make slice-place top-place             # both levels through detailed placement
make own-checks                        # insertion and skew, flat timing, scan flush, reset, level targets
make ci-flow                           # the slice through placement, with the constraint and floorplan checks
signoff run signoff/dalton_pol.toml --only design,bench
bash .ci/run                           # the landing checks
```

`make` keeps a checkpoint for each stage under `build/` and restarts from the stage whose scripts, constraints, settings or
input checkpoint changed.
