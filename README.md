# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, built on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar to the slice that owns their service. Each slice colors the
descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU payload blocks to the
mapper from a 1,024-slot calendar wheel. The design has two levels: the slice partition `pol_slice`, hardened once
and placed six times, and the top level `dalton_pol` with the crossbar, time base and register-ring controller.

![pol_slice after detailed routing and fill, run S14](runs/pol_slice_routed.png)

Both levels pass the sign-off command at the installed kit. The slice's sign-off run on slice run S15 ends SIGNOFF
PASS (28 checks, commit 87253f2); S15 is S14 built again with the corrected chain walk and has the same DEF, netlist,
views and extraction, and `signoff run --release` passed on S14 (29 checks, commit d1727d2). The top's sign-off run
on top run T10, routed on S15's views, ends SIGNOFF PASS (29 checks, tree of commit 214334c with the crossings row
taken out of `signoff/pending`, committed in 20e9e5d): setup +30.0 ps, hold +2.6 ps, crossings, levels, rtl, DRC,
LVS and IR drop among them. T10 adds a last hold repair on the rerouted extraction to the top's flow, which fixed the
-7.9 ps ring hold miss of run T9.

Closure is still open on one own check: flat timing across both levels fails in `func` mode on T10, setup -1.7 ps
from `scan_in[9]` into slice 2 (the slice's view is about 100 ps more generous at that scan input than its
netlist, cause not found) and hold -3.0 ps at FF at a top input register (`desc_data[84]`). Shift mode passes. The
other own checks pass on S15 and T10: flat insertion 455.6 ps and skew 78.3 ps, scan flush of all 28 chains, the
four-state reset check and the level targets. The block draws 245.9 mW at the sign-off workload (run T10).

The kit update is open. The slice ECO (run K1c) replaces all 4,282 banned cells, routes every net afresh and meets
setup (+14.4 ps) and hold (+5.2 ps) at the updated kit; its sign-off run fails only clock slew at TT, 72.7 ps on
five registers of one leaf net against 60 ps, which is in `signoff/pending`. The top ECO (run K2) was made on run
T9, the frozen top before its hold stage: it meets setup (+23.6 ps) and hold (+5.6 ps), and its sign-off run fails
macros, since its database keeps the frozen slice's abstract, and levels, since the slice ECO fails. The own checks
pass on both ECO'd levels, flat timing included.
Release 1.0 is not made, and `make signoff` has not been run from a clean checkout on this commit. The die is
479.1 x 245.2 um (1.95 to 1) and a slice 149.1 x 98.3 um.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| descriptor rate per slice | at least 450 M/s | 450 M/s | bench `workload`, sign-off run S15 |
| granted bandwidth per slice | at least 200 Gb/s | 230.4 Gb/s | bench `workload`, sign-off run S15 |
| descriptor to color, uncontended | at most 11 cycles | 9 cycles | bench `latency`, sign-off run S15 |
| line and branch coverage | at least 90% | 100% and 100% at the slice, passed at the top | sign-off `coverage`, runs S15 and T10 |
| mutants caught | at least 85% | slice 29 of 30 (96.7%), top 27 of 30 (90%) | sign-off `mutants`, runs S15 and T10 |
| setup and hold at the slice, extracted | 0 | setup +22.9 ps, hold +4.3 ps, every corner and mode | runs S14 and S15 |
| setup and hold at the top, extracted, slice views | 0 | setup +30.0 ps, hold +2.6 ps, every corner and mode | run T10 |
| flat timing across both levels | WNS 0 at SS and FF, both modes | **missed** in func: setup -1.7 ps at SS, hold -3.0 ps at FF; shift: setup +114.0 ps, hold +6.3 ps | `scripts/flat_timing.tcl`, runs S15 and T10 |
| slew and capacitance at every pin | at most 320 ps | passed at both levels | sign-off `electrical`, runs S15 and T10 |
| SLVT share | at most 35% | 6.6% slice, 7.2% top, 6.6% of 221,844 cells | `scripts/level_targets.tcl`, runs S15 and T10 |
| partition utilization | 54% | 55.1% routed | run S15 |
| channels between slices | at most 12 um | 10.01 um | run T10 |
| clock insertion delay, flat | at most 600 ps | 455.6 ps | `scripts/clock_insertion.tcl`, runs S15 and T10 |
| clock skew, flat | at most 100 ps | 78.3 ps (slice 59.3 ps, top 60.9 ps) | `scripts/clock_insertion.tcl`, runs S15 and T10 |
| clock insertion at the block clock pin, views | at most 600 ps | 477.7 ps at SS with 5% late derate | `make handoff`, runs S15 and T10 |
| scan chains flushed | every chain | slice 4 of 4, top 28 of 28 (482 to 1,133 flops, 30,265 in all) | `scripts/scan_shift_sim`, runs S15 and T10 |
| no unknown control output after reset | none | none of 25 control bits in 2,000 cycles | `scripts/reset_xcheck`, synthesized netlists of runs S15 and T10 |
| static IR drop | 1.0% slice, 2.0% top | slice VDD 0.32%, VSS 0.29%; top VDD 1.18%, VSS 1.36% | sign-off `ir`, runs S15 and T10 |
| DRC and LVS | clean | passed at both levels | runs S15 and T10 |
| RTL against netlist | equal | rtl and equiv passed at both levels | runs S15 and T10 |
| kit update by ECO | no banned cell, all targets | slice ECO: no banned cell, setup +14.4 ps, hold +5.2 ps, **clock slew 72.7 ps at TT against 60**; top ECO on T9: no banned cell, setup +23.6 ps, hold +5.6 ps, **macros and levels fail** | runs K1c and K2, run record Kit update by ECO |

The memories have only a typical Liberty view, so every slack through them is an estimate. The layout pictures, the
slice's congestion map after global route and the top's IR map are in `runs/`, each named by its run.

![dalton_pol after detailed routing and fill, run T10](runs/dalton_pol_routed.png)

![dalton_pol static VSS drop by 4 um tile, run T10](runs/dalton_pol_ir_vss.png)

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
make kit-update kit-check eco-slice eco-top eco-own-checks   # the updated kit, both ECOs onto it and their own checks
make slice-place top-place             # both levels through detailed placement
make own-checks                        # insertion and skew, flat timing, scan flush, reset, level targets
make ci-flow                           # the slice through placement, with the constraint and floorplan checks
signoff run signoff/dalton_pol.toml --only design,bench
bash .ci/run                           # the landing checks
```

`make` keeps a checkpoint for each stage under `build/` and restarts from the stage whose inputs changed.
