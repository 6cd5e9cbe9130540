# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, built on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar to the slice that owns their service. Each slice colors the
descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU payload blocks to the
mapper from a 1,024-slot calendar wheel. The design has two levels: the slice partition `pol_slice`, hardened once
and placed six times, and the top level `dalton_pol` with the crossbar, time base and register-ring controller.

![dalton_pol after detailed placement, run T3](runs/dalton_pol_outline.png)

The design is not signed off. Both levels are placed at full size with all 48 memories, and the slice has a clock
tree. Routing, GDS, the full sign-off runs and the kit-update ECO are the next work. The die is 479.1 x 245.2 um (1.95 to 1) and a slice
147.6 x 98.3 um.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| descriptor rate per slice | at least 450 M/s | 450 M/s | bench `workload`, commit 0113fee |
| granted bandwidth per slice | at least 200 Gb/s | 230.4 Gb/s | bench `workload`, commit 0113fee |
| descriptor to color, uncontended | at most 11 cycles | 9 cycles | bench `latency`, commit 0113fee |
| line and branch coverage | at least 90% | 99.8% and 99.1% | sign-off `coverage`, commit 6d34ce3 |
| mutants caught, all draw | at least 26 of 30 | 28 (top), 29 (slice) | sign-off `mutants`, commit 0113fee |
| setup at SS, slice, placed | WNS 0 (within 56 ps at this stage) | -5.3 ps (estimate) | run S6 |
| setup at SS, slice, clock tree | WNS 0 | +0.1 ps, hold +14.7 ps (estimate, placement parasitics) | run S5 |
| setup at SS, slice, global route | WNS 0 | -103.2 ps after repair, earlier RTL | run S4 |
| setup at SS, top, placed | WNS 0 | +12.1 ps (estimate, slice views from its clock tree) | run T3 |
| SLVT share | at most 35% | 4.1% slice, 2.2% top | runs S6, T2 |
| partition utilization | 54% | 54% placed | run S6 |
| channels between slices | at most 12 um | 10.0 um | run T3 |
| clock insertion delay, slice | part of 600 ps (300 ps planned) | 240 to 353 ps, skew 92.6 to 103 ps, not met | run S5 |
| clock insertion delay and skew, flat | 600 ps and 100 ps | not built: the top's tree failed in hold repair | run T3 |
| scan chains flushed | every chain | 28 of 28 on the placed top | own checks record |
| no unknown control output after reset | none | none in 2,000 cycles | own checks record |
| static IR drop | 1.0% slice, 2.0% top | not run yet | |
| hold at SS and FF, routed | 0 | not routed yet | |
| kit update by ECO | no banned cell, all targets | not started | |

The memories have only a typical Liberty view, so every slack through them is an estimate. Figures of the top rest
on the abstract of the placed slice until the slice is routed.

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
make slice-place top-place             # both levels through detailed placement
make own-checks                        # insertion and skew, flat timing, scan flush, reset, level targets
make ci-flow                           # the slice through placement, with the constraint and floorplan checks
signoff run signoff/dalton_pol.toml --only design,bench
bash .ci/run                           # the landing checks
```

`make` keeps a checkpoint for each stage under `build/` and restarts from the stage whose inputs changed.
