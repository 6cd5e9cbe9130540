# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, built on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar to the slice that owns their service. Each slice colors the
descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU payload blocks to the
mapper from a 1,024-slot calendar wheel. The design has two levels: the slice partition `pol_slice`, hardened once
and placed six times, and the top level `dalton_pol` with the crossbar, time base and register-ring controller.

![pol_slice after detailed routing and fill, run S14](runs/pol_slice_routed.png)

The slice is signed off: its sign-off run on slice run S14 ends SIGNOFF PASS (28 checks, commit f7274fb, with the
RTL and flow of commit 3135a60), and `signoff run --release` on the same build passes as well (29 checks, commit
d1727d2, 9 min 56 s on ten cores). The top's release run was not made, since its sign-off run is open. The top is not yet: its sign-off run on top run T8, routed on S14's views, ends
SIGNOFF OPEN (commit 43821b5). It passes every other check, levels, rtl, timing, IR drop, DRC and LVS among them,
and fails one item of crossings, which is in `signoff/pending`. Scan chain 35 ends on the first stage of the ring's
ready synchronizer, which then also drives `scan_out[35]`, because the chain walk after the clock tree did not keep
synchronizer stages together. The walk is corrected in commit 73d75c9, and both levels are to be built again with it
(a change to the shared flow scripts reruns every stage). The project's own checks pass on S14 and T8: flat timing
at SS and FF in both modes, flat insertion 454.8 ps and skew 77.8 ps, scan flush of all 28 chains, the four-state
reset check and the level targets. The block draws 245.9 mW at the sign-off workload (run T8).

The RTL changes of commit 3135a60, made after freeze, hold each register once as synthesis keeps it, so that the rtl
check pairs every register (specification, Changes after freeze, and the run record RTL against netlist). The kit
update is open: the slice ECO (run K1b) replaces every banned cell and routes, but misses setup by 488.9 ps at the updated extraction, and the top ECO is not
run. Release 1.0 is not made, and `make signoff` has not been run from a clean checkout on this commit, because the
corrected chain walk rebuilds both levels (about four hours). The die is 479.1 x 245.2 um (1.95 to 1) and a slice
149.1 x 98.3 um.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| descriptor rate per slice | at least 450 M/s | 450 M/s | bench `workload`, sign-off run S14 |
| granted bandwidth per slice | at least 200 Gb/s | 230.4 Gb/s | bench `workload`, sign-off run S14 |
| descriptor to color, uncontended | at most 11 cycles | 9 cycles | bench `latency`, sign-off run S14 |
| line and branch coverage | at least 90% | 100% and 100% at the slice, passed at the top | sign-off `coverage`, runs S14 and T8 |
| mutants caught | at least 85% | slice 29 of 30 (96.7%), top 27 of 30 (90%) | sign-off `mutants`, runs S14 and T8 |
| setup and hold at the slice, extracted | 0 | setup +22.9 ps, hold +4.3 ps, every corner and mode | run S14 |
| setup and hold at the top, extracted, slice views | 0 | setup +29.8 ps, hold +3.8 ps, every corner and mode | run T8 |
| flat timing across both levels | WNS 0 at SS and FF, both modes | func: setup +22.0 ps at SS, hold +2.0 ps at FF; shift: setup +101.1 ps, hold +7.4 ps | `scripts/flat_timing.tcl`, runs S14 and T8 |
| slew and capacitance at every pin | at most 320 ps | passed at both levels | sign-off `electrical`, runs S14 and T8 |
| SLVT share | at most 35% | 6.6% slice, 7.3% top, 6.6% of 221,811 cells | `scripts/level_targets.tcl`, runs S14 and T8 |
| partition utilization | 54% | 55.1% routed | run S14 |
| channels between slices | at most 12 um | 10.01 um | run T8 |
| clock insertion delay, flat | at most 600 ps | 454.8 ps | `scripts/clock_insertion.tcl`, runs S14 and T8 |
| clock skew, flat | at most 100 ps | 77.8 ps (slice 59.3 ps, top 58.4 ps) | `scripts/clock_insertion.tcl`, runs S14 and T8 |
| clock insertion at the block clock pin, views | at most 600 ps | 477.9 ps at SS with 5% late derate | `make handoff`, runs S14 and T8 |
| scan chains flushed | every chain | slice 4 of 4, top 28 of 28 (482 to 1,133 flops, 30,265 in all) | `scripts/scan_shift_sim`, runs S14 and T8 |
| no unknown control output after reset | none | none of 25 control bits in 2,000 cycles | `scripts/reset_xcheck`, synthesized netlists of runs S14 and T8 |
| static IR drop | 1.0% slice, 2.0% top | slice VDD 0.32%, VSS 0.29%; top VDD 1.18%, VSS 1.36% | sign-off `ir`, runs S14 and T8 |
| DRC and LVS | clean | passed at both levels | runs S14 and T8 |
| RTL against netlist | equal | rtl and equiv passed at both levels | runs S14 and T8 |
| kit update by ECO | no banned cell, all targets | slice ECO: no banned cell, setup -488.9 ps and 199 slew pins at SS; top ECO not run | run K1b, run record Kit update by ECO |

The memories have only a typical Liberty view, so every slack through them is an estimate. The layout pictures, the
slice's congestion map after global route and the top's IR map are in `runs/`, each named by its run.

![dalton_pol after detailed routing and fill, run T8](runs/dalton_pol_routed.png)

![dalton_pol static VSS drop by 4 um tile, run T8](runs/dalton_pol_ir_vss.png)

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
make handoff                           # hand-off views of both levels with their manifest
make kit-update kit-check eco-slice    # the updated kit and the slice's ECO onto it
make slice-place top-place             # both levels through detailed placement
make own-checks                        # insertion and skew, flat timing, scan flush, reset, level targets
make ci-flow                           # the slice through placement, with the constraint and floorplan checks
signoff run signoff/dalton_pol.toml --only design,bench
bash .ci/run                           # the landing checks
```

`make` keeps a checkpoint for each stage under `build/` and restarts from the stage whose inputs changed.
