# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, built on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar to the slice that owns their service. Each slice colors the
descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU payload blocks to the
mapper from a 1,024-slot calendar wheel. The design has two levels: the slice partition `pol_slice`, hardened once
and placed six times, and the top level `dalton_pol` with the crossbar, time base and register-ring controller.

![pol_slice after detailed routing and fill, run S14](runs/pol_slice_routed.png)

Both levels pass the sign-off command at the installed kit. `make signoff`, run once from a clean checkout of
commit f54b56b (68 min 40 s), ran the slice's sign-off run on slice run S15, which ends SIGNOFF PASS (27 checks),
and the top's on top run T11, which ends SIGNOFF PASS (28 checks): setup +22.3 ps, hold +3.6 ps, crossings, levels,
rtl, DRC, LVS and IR drop among them. T11 is the top built again on slice views whose input checks are taken at a
100 ps input transition and whose data inputs carry that limit (commit e201780); the earlier views took their
checks at an ideal edge and set no limit, and run T10's top drove slice inputs with up to 1,146 ps unseen.
`signoff run --release` then passed at both levels on the same databases (commit 39589a6 tree): SIGNOFF PASS with
29 checks on S15 and 30 on T11, record and levels among them.

Closure is still open on one own check: flat timing across both levels on S15 and T11 fails at FF in `func` mode,
hold -2.2 ps on a path from a slice output register (slice 1's `u_bucket_pipe.color_data[9]`) to the top's
`u_color.color_data[31]`, and one pin over its slew limit in both modes, 345.2 ps against 320 at the top's first
buffer behind `u_slice0/scan_out[2]`. T10's setup miss and its 154 other slews are gone. The other own checks pass
on S15 and T11: flat insertion 453.7 ps and skew 71.7 ps, the level targets, the scan flush and the reset check.
The block draws 246.0 mW at the sign-off workload (run T11).

The kit update is open on one pin. The slice ECO (run K1d on S15) replaces all 4,282 banned cells, keeps the
frozen clock wires and ends SIGNOFF PASS (29 checks): setup +18.6 ps, hold +5.0 ps, clock slew 49.1 ps at TT
against 60. The top ECO (run K3 on T11, with K1d's abstract and views in every placement, and the frozen top's hold
stage) replaces its 1,358 banned cells; its sign-off run ends SIGNOFF FAIL on one check, clock slew at TT, 60.5 ps
against 60 on one pin (setup +12.7 ps, hold +5.4 ps, macros and levels now pass). The hand-off views of both kits
are written (`make handoff`, `make handoff-updated`: 476.4 and 494.7 ps at the top's clock pin at SS, derated).
`signoff run --release` passed on K1d (SIGNOFF PASS, 30 checks) and was not run on K3. Release 1.0 is not made:
flat timing and the top ECO's clock slew are open (`signoff/pending`). The die is 479.1 x 245.2 um (1.95
to 1) and a slice 149.1 x 98.3 um.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| descriptor rate per slice | at least 450 M/s | 450 M/s | bench `workload`, sign-off run S15 |
| granted bandwidth per slice | at least 200 Gb/s | 230.4 Gb/s | bench `workload`, sign-off run S15 |
| descriptor to color, uncontended | at most 11 cycles | 9 cycles | bench `latency`, sign-off run S15 |
| line and branch coverage | at least 90% | 100% and 100% at the slice, passed at the top | sign-off `coverage`, runs S15 and T11 |
| mutants caught | at least 85% | slice 29 of 30 (96.7%), top 27 of 30 (90%) | sign-off `mutants`, runs S15 and T11 |
| setup and hold at the slice, extracted | 0 | setup +22.9 ps, hold +4.3 ps, every corner and mode | runs S14 and S15 |
| setup and hold at the top, extracted, slice views | 0 | setup +22.3 ps, hold +3.6 ps, every corner and mode | run T11 |
| flat timing across both levels | WNS 0 at SS and FF, both modes, no pin over its slew limit | **missed**: func hold -2.2 ps at FF, one pin at 345.2 ps against 320 in both modes; func setup +22.3 ps at SS; shift setup +69.8 ps, hold +7.8 ps | `scripts/flat_timing.tcl`, runs S15 and T11 |
| slew and capacitance at every pin | at most 320 ps; 100 ps at a slice input | passed at both levels; slice inputs at most 76.2 ps at SS | sign-off `electrical`, runs S15 and T11 |
| SLVT share | at most 35% | 6.6% slice, 6.8% top, 6.6% of 223,024 cells | `scripts/level_targets.tcl`, runs S15 and T11 |
| partition utilization | 54% | 55.1% routed | run S15 |
| channels between slices | at most 12 um | 10.01 um | run T11 |
| clock insertion delay, flat | at most 600 ps | 453.7 ps | `scripts/clock_insertion.tcl`, runs S15 and T11 |
| clock skew, flat | at most 100 ps | 71.7 ps (slice 59.3 ps, top 65.6 ps) | `scripts/clock_insertion.tcl`, runs S15 and T11 |
| clock insertion at the block clock pin, views | at most 600 ps | 476.4 ps at SS with 5% late derate | `make handoff`, runs S15 and T11 |
| scan chains flushed | every chain | slice 4 of 4, top 28 of 28 (482 to 1,133 flops, 30,265 in all) | `scripts/scan_shift_sim`, runs S15 and T11 |
| no unknown control output after reset | none | none of 25 control bits in 2,000 cycles | `scripts/reset_xcheck`, synthesized netlists of runs S15 and T11 |
| static IR drop | 1.0% slice, 2.0% top | slice VDD 0.32%, VSS 0.29%; top VDD 1.18%, VSS 1.36% | sign-off `ir`, runs S15 and T11 |
| DRC and LVS | clean | passed at both levels | runs S15 and T11 |
| RTL against netlist | equal | rtl and equiv passed at both levels | runs S15 and T11 |
| kit update by ECO | no banned cell, all targets | slice ECO K1d: SIGNOFF PASS, no banned cell, setup +18.6 ps, hold +5.0 ps, clock slew 49.1 ps; top ECO K3: no banned cell, setup +12.7 ps, hold +5.4 ps, **clock slew 60.5 ps at TT against 60 on one pin**; flat on K1d and K3: **hold -0.2 ps at FF, two pins at 327.0 and 324.7 ps** | runs K1d and K3, run record Kit update by ECO |

The memories have only a typical Liberty view, so every slack through them is an estimate. The layout pictures, the
slice's congestion map after global route and the top's IR map are in `runs/`, each named by its run.

![dalton_pol after detailed routing and fill, run T11](runs/dalton_pol_routed.png)

![dalton_pol static VSS drop by 4 um tile, run T11](runs/dalton_pol_ir_vss.png)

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
make slice-place top-place             # both levels through detailed placement
make own-checks                        # insertion and skew, flat timing, scan flush, reset, level targets
make ci-flow                           # the slice through placement, with the constraint and floorplan checks
signoff run signoff/dalton_pol.toml --only design,bench
bash .ci/run                           # the landing checks
```

`make` keeps a checkpoint for each stage under `build/` and restarts from the stage whose inputs changed.
