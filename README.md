# Dalton-POL

Dalton-POL is the OSU ingress policer and service shaper of a 1.6 Tb/s OTN edge chip, built on ASAP7 at 900 MHz.
Descriptors from the packet switch cross an 8x8 crossbar to the slice that owns their service. Each slice colors the
descriptor with a color-aware two-rate three-color policer, returns the color, and grants OSU payload blocks to the
mapper from a 1,024-slot calendar wheel. The design has two levels: the slice partition `pol_slice`, hardened once
and placed six times, and the top level `dalton_pol` with the crossbar, time base and register-ring controller.

![pol_slice after detailed routing and fill, run S11](runs/pol_slice_routed.png)

The design is not signed off. The release run built both levels from a clean checkout at commit 2fcc972 with
`make -j2 signoff` (slice run S11, top run T7) and ran the sign-off command on each. The slice ends SIGNOFF FAIL on
three checks (setup at SS, one M4 spacing marker and the rtl check). The top ends SIGNOFF FAIL on rtl, on levels,
which needs a passing slice run, and on crossings, whose list named a register that this synthesis kept apart (the
list is corrected, and the crossings check alone then passed). Everything else that the two runs judge passes, the
top's timing, IR drop, DRC and LVS included. The block draws 245.6 mW at the sign-off workload (run T7). The open
items stand in `signoff/pending` with their causes. The kit-update ECO has its stages and its updated kit, and the
slice ECO (run K1) was repaired but not yet routed. The die is 479.1 x 245.2 um (1.95 to 1) and a slice
149.1 x 98.3 um. The RTL is frozen at commit f69d433, with the two changes that the specification records.

The release run was first started at commit e17a49b. Its slice tree stage crashed (signal 11) in `repair_design`
after the scan chain walk, and the run was started again at commit 2fcc972 on the same build folder, so that only
synthesis was kept. The make from that restart ran for 2 h 20 min on eight threads (the slice's flow and sign-off
run, and the top up to detailed route beside them) and stopped at the slice's failing run. A second make finished
the top in 56 min, and the top's sign-off run followed by hand (36 min on eight threads).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| descriptor rate per slice | at least 450 M/s | 450 M/s | bench `workload`, sign-off run S11 |
| granted bandwidth per slice | at least 200 Gb/s | 230.4 Gb/s | bench `workload`, sign-off run S11 |
| descriptor to color, uncontended | at most 11 cycles | 9 cycles | bench `latency`, sign-off run S11 |
| line and branch coverage | at least 90% | 100% and 100% at the slice, passed at the top | sign-off `coverage`, runs S11 and T7 |
| mutants caught | at least 85% | slice 29 of 30 (96.7%) | sign-off `mutants`, run S11 |
| setup at SS, slice, extracted | WNS 0 | -35.3 ps, 490 of 9,881 endpoints (TNS -6,779 ps) | run S11 |
| hold, slice, extracted | 0 | +11.2 ps at FF | run S11 |
| setup and hold, top, extracted, slice views | 0 | setup +10.3 ps, hold +5.3 ps at FF, met in both modes at every corner | run T7 |
| flat timing across both levels | WNS 0 at SS and FF, both modes | func: setup -35.3 ps at SS (the slice's miss), hold +3.5 ps at FF; shift: setup -11.9 ps at SS on the reset input | `scripts/flat_timing.tcl`, runs S11 and T7 |
| slew and capacitance at every pin | at most 320 ps | passed at both levels | sign-off `electrical`, runs S11 and T7 |
| SLVT share | at most 35% | 5.3% slice, 7.4% top, 5.4% of 220,844 cells | `scripts/level_targets.tcl`, runs S11 and T7 |
| partition utilization | 54% | 55.0% routed | runs S11 |
| channels between slices | at most 12 um | 10.02 um | run T7 |
| clock insertion delay, flat | at most 600 ps | 466.0 ps | `scripts/clock_insertion.tcl`, runs S11 and T7 |
| clock skew, flat | at most 100 ps | 73.6 ps (slice 44.3 ps, top 68.9 ps) | `scripts/clock_insertion.tcl`, runs S11 and T7 |
| scan chains flushed | every chain | slice 4 of 4, top 28 of 28 (482 to 1,134 flops, 30,289 in all) | `scripts/scan_shift_sim`, runs S11 and T7 |
| no unknown control output after reset | none | none of 25 control bits in 2,000 cycles | `scripts/reset_xcheck`, synthesized netlists of runs S11 and T7 |
| static IR drop | 1.0% slice, 2.0% top | slice 0.31%; top VDD 1.18%, VSS 1.36% | sign-off `ir`, runs S11 and T7 |
| DRC and LVS | clean | slice DRC and LVS passed, one M4 spacing in the routing check; top DRC, routing and LVS passed | runs S11 and T7 |
| kit update by ECO | no banned cell, all targets | slice ECO repaired (setup -51.0 to +0.3 ps estimated), not routed; top ECO not run | run K1, `runs/kit_eco.rst` |

The memories have only a typical Liberty view, so every slack through them is an estimate. The layout pictures, the
slice's congestion map after global route and the top's IR map are in `runs/`, each named by its run.

![dalton_pol static VSS drop by 4 um tile, run T7](runs/dalton_pol_ir_vss.png)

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
