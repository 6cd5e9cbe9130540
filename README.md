# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, built on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar to the slice that owns their service. Each slice colors the
descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU payload blocks to the
mapper from a 1,024-slot calendar wheel. The design has two levels: the slice partition `pol_slice`, hardened once
and placed six times, and the top level `dalton_pol` with the crossbar, time base and register-ring controller.

![pol_slice after detailed routing and fill, run S9](runs/pol_slice_routed.png)

The design is not signed off. Both levels are routed to GDS at full size with all 48 memories, and `signoff run` has
been run in full at both levels (runs S9 and T5). Its misses stand in `signoff/pending` with their figures, and the
kit-update ECO has not started. The die is 479.1 x 245.2 um (1.95 to 1) and a slice 147.6 x 98.3 um. The RTL is
frozen at commit f69d433: a later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| descriptor rate per slice | at least 450 M/s | 450 M/s | bench `workload`, sign-off run S9 |
| granted bandwidth per slice | at least 200 Gb/s | 230.4 Gb/s | bench `workload`, sign-off run S9 |
| descriptor to color, uncontended | at most 11 cycles | 9 cycles | bench `latency`, sign-off run S9 |
| line and branch coverage | at least 90% | passed at both levels, and in CI | sign-off `coverage`, runs S9 and T5 |
| mutants caught | at least 85% | slice 25 of 30, not met; top passed | sign-off `mutants`, runs S9 and T5 |
| setup at SS, slice, extracted | WNS 0 | -37.6 ps, 21 of 9,881 endpoints (TNS -228.5 ps) | run S9 |
| hold at SS and FF, slice, extracted | 0 | +3.2 ps | run S9 |
| setup at SS, top, extracted, slice views | WNS 0 | +24.6 ps, met at every corner | run T5 |
| hold, top, extracted, slice views | 0 | -6.8 ps at FF, one scan input path | run T6 |
| flat timing across both levels | WNS 0 at SS and FF, both modes | func: setup -38.9 ps at SS, hold -14.2 ps at SS and -23.4 ps at FF; shift: hold -1.6 ps at FF | `scripts/flat_timing.tcl`, runs S9 and T5 |
| slew at every pin | at most 320 ps | 64 slice and 98 top pins over at SS | runs S9 and T5 |
| SLVT share | at most 35% | 7.7% slice, 6.6% top, 7.6% of 237,491 cells | `scripts/level_targets.tcl`, runs S9 and T5 |
| partition utilization | 54% | 56.4% routed (54% placed) | runs S6 and S9 |
| channels between slices | at most 12 um | 10.02 um | run T5 |
| clock insertion delay, flat | at most 600 ps | 469.3 ps | run T6 |
| clock skew, flat | at most 100 ps | 82.3 ps (101.6 ps in run T5) | run T6 |
| scan chains flushed | every chain | 28 of 28 on the final netlists, slice 4 of 4 | runs S9 and T5 |
| no unknown control output after reset | none | none in 2,000 cycles | synthesized netlists of runs S8 and T5 |
| static IR drop | 1.0% slice, 2.0% top | slice passed; top VDD 6.9%, VSS 6.7% | sign-off `ir`, runs S9 and T6 |
| DRC and LVS | clean | DRC passed at both levels; slice one M4 spacing in the routing check; top LVS passed | runs S9, T5 and T6 |
| kit update by ECO | no banned cell, all targets | not started | |

The memories have only a typical Liberty view, so every slack through them is an estimate. The top was placed and
routed first on slice views written from the slice's global-route database (run T5, the full sign-off run), then
again on the routed slice's views (run T6, with the sign-off checks lvs, macros, slack, clocks, electrical and ir).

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
make signoff                           # both levels to GDS, the sign-off command and the own checks
make slice-place top-place             # both levels through detailed placement
make own-checks                        # insertion and skew, flat timing, scan flush, reset, level targets
make ci-flow                           # the slice through placement, with the constraint and floorplan checks
signoff run signoff/dalton_pol.toml --only design,bench
bash .ci/run                           # the landing checks
```

`make` keeps a checkpoint for each stage under `build/` and restarts from the stage whose inputs changed.
