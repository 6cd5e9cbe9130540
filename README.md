# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, built on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar to the slice that owns their service. Each slice colors the
descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU payload blocks to the
mapper from a 1,024-slot calendar wheel. The design has two levels: the slice partition `pol_slice`, hardened once
and placed six times, and the top level `dalton_pol` with the crossbar, time base and register-ring controller.

![dalton_pol after detailed placement, run T2](runs/dalton_pol_placed.png)

The design is not signed off. Both levels are placed at full size; the clock tree, routing, GDS, the full sign-off
runs and the kit-update ECO are the next work, and the open items stand in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| descriptor rate per slice | at least 450 M/s | 450 M/s | bench `workload`, commit 6d34ce3 |
| granted bandwidth per slice | at least 200 Gb/s | 230.4 Gb/s | bench `workload`, commit 6d34ce3 |
| descriptor to color, uncontended | at most 11 cycles | 9 cycles | bench `latency`, commit 6d34ce3 |
| line and branch coverage | at least 90% | 99.8% and 99.1% | sign-off `coverage`, commit 6d34ce3 |
| mutants caught, all and control | 85% and 70% | 73% (22 of 30), control passed | sign-off `mutants`, commit 6d34ce3 |
| setup at SS, slice, placed | WNS 0 (within 56 ps at this stage) | -7.7 ps (estimate) | run S3 |
| setup at SS, top, placed | WNS 0 | +79.3 ps (estimate, placed-slice abstract) | run T2 |
| SLVT share | at most 35% | 5.0% slice, 2.2% top | runs S3, T2 |
| partition utilization | 54% | 53.4% | run S3 |
| clock insertion delay and skew | 600 ps and 100 ps | not built yet | |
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
make ci-flow                           # the slice through placement, with the constraint and floorplan checks
signoff run signoff/dalton_pol.toml --only design,bench
bash .ci/run                           # the landing checks
```

`make` keeps a checkpoint for each stage under `build/` and restarts from the stage whose inputs changed.
