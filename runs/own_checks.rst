Own checks, first runs
======================

The project's own scripts cover the targets that the sign-off command does not measure. They were run on copies of
the placed databases of runs S3 and T2 and on the first synthesized netlists, since no routed level exists yet.
Each was also run once on a spoiled copy of its input, to show that it fails.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - script
     - result on the design
     - result on a spoiled input
   * - ``scripts/level_targets.tcl``
     - ``level targets: pass, slvt 6.4/2.2/6.1%, utilization 54.3%, widest channel 10.01 um`` (210,416 cells in
       the whole design)
     - top with ``u_slice2`` moved 10 um east: ``FAIL slice channels widest 20.01 um of 4, limit 12 um``
   * - ``scripts/clock_insertion.tcl``
     - fails before the clock tree, as it must (slice 7,713.8 ps, skew 2,144.7 ps, ideal-clock database); on a trial
       tree on a copy of the slice: ``pass, pol_slice insertion 538.9 ps, skew 91.0 ps`` (4,484 sinks with 14
       memory clock pins)
     - one flop's clock pin moved onto the root net: ``FAIL pol_slice skew 497.3 ps, limit 100``
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1117 to 1118 flops, 4470 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1118 flops, 29905 in all)``
     - one scan input taken from another flop: ``FAIL chain 1, 1117 flops, 202 bits out, 87 wrong``
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``
     - ``color_valid`` flop fed from its own output: ``FAIL, 1998 unknown samples``
   * - ``scripts/flat_timing.tcl``
     - fails, as it must, with ``no netlist for pol_slice (build/pol_slice/6_final.v)``
     - not shown: the script has never passed, because no routed netlist or extracted parasitics exist

The four-state simulation runs on the synthesized netlists. When these runs were made, Icarus did not compile the
RTL, because of subroutine ports with unpacked dimensions and continuous assignments to procedurally driven
variables. The RTL now compiles in Icarus, but the netlists stay the check's input, because a register without a
reset shows there as unknown, where the RTL's if statements would hide it.

A trial of the flat timing script on parasitics estimated
from placement left 180,296 drivers without parasitics and was stopped at 18.8 GB, so the script now fails when any
driver lacks parasitics. It still has to be run on the routed views.

Own checks on the routed levels
-------------------------------

The same scripts were run on the final databases, netlists and extracted parasitics of runs S9 and T5. The reset
check ran on the synthesized netlists of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - script
     - result
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 288.7 ps, skew 72.5 ps`` (216.2 ps earliest, from its pin); top
       ``FAIL, flat insertion 501.8 ps, skew 101.6 ps``, its own registers 436.5 to 487.0 ps
   * - ``scripts/flat_timing.tcl``
     - ``FAIL SS func setup WNS -38.9 TNS -1184.3 hold WNS -14.2 TNS -14.2 ps, 6 slices`` and
       ``FAIL FF func setup WNS 140.7 TNS 0.0 hold WNS -23.4 TNS -581.6 ps, 6 slices``, then in shift mode
       ``pass SS shift setup WNS 51.0 TNS 0.0 hold WNS 15.0 TNS 0.0 ps`` and
       ``FAIL FF shift setup WNS 435.8 TNS 0.0 hold WNS -1.6 TNS -1.6 ps``
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 7.7/6.6/7.6%, utilization 56.4%, widest channel 10.02 um`` (237,491 cells with six slices)
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1133 to 1134 flops, 4534 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1134 flops, 30289 in all)``
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``

The flat timing script first failed on these inputs with ``203815 drivers without parasitics``: read once for each
corner with ``-path``, the slice's parasitics were left off most slice drivers. It now reads each file once for both
corners, since one extraction serves both, and then failed with ``12 drivers without parasitics``, the twelve input
ports of the two slices that are not built. Those are now left out by name only when nothing reads them. The scan
flush first stopped because its cell models lacked the x4 clock gate that the slice's tree step uses.

Own checks on the release run (runs S11 and T7)
-----------------------------------------------

``make own-checks`` was run on the final databases, netlists and extracted parasitics of the release run (slice
S11, top T7, commit 2fcc972). It stopped at the flat timing script, so the scan and reset checks were then run with
``make scan-sim reset-xcheck``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 5.3/7.4/5.4%, utilization 55.0%, widest channel 10.02 um`` (220,844 cells with six slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 271.3 ps, skew 44.3 ps``; top ``pass, flat insertion 466.0 ps, skew
       73.6 ps`` (the top's own 2,607 sinks 392.4 to 461.2 ps, the slice pins 185.9 to 194.7 ps)
   * - ``scripts/flat_timing.tcl``
     - ``FAIL SS func setup WNS -35.3 TNS -40884.9 hold WNS 26.2``, ``pass FF func setup WNS 212.5 hold WNS 3.5``,
       ``FAIL SS shift setup WNS -11.9 TNS -22.4 hold WNS 22.9``, ``pass FF shift setup WNS 405.2 hold WNS 7.7``
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1133 to 1134 flops, 4534 in all)``; top ``pass, 28 of 28 chains flushed (482 to 1134 flops, 30289 in all)``
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``, on the
       synthesized netlists (the data outputs stay unknown in all 2,000 cycles, which the script does not judge)

The flat setup miss in ``func`` is the slice's own (run S11, six copies). Flat hold now passes at FF in both modes,
where runs S9 and T5 had -23.4 ps, because the slice's tree no longer runs late on its gated branches and the top's
tree was built on the routed slice's views. The ``shift`` miss at SS is the reset input ``core_rst_n`` into
``u_grant.g_slice[2].skid_valid``, timed against the 1,111 ps maximum delay that the constraints give the reset in
every mode, through a chain of slew buffers (arrival 1,093.1 ps against 1,081.2 ps). The flat script refers the
input's delay to the propagated clock (452.2 ps). The top's own sign-off run T7 passed every slack item, so the two
set this input's delay differently, and which of them the integration needs has not yet been worked out. The path
is open.

Own checks on runs S14 and T8
-----------------------------

``make own-checks`` was run on the final databases, netlists and extracted parasitics of slice run S14 and top run
T8 (RTL and flow of commit 3135a60). Every script passed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 6.6/7.3/6.6%, utilization 55.1%, widest channel 10.01 um`` (221,811 cells with six slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 268.7 ps, skew 59.3 ps``; top ``pass, flat insertion 454.8 ps, skew
       77.8 ps`` (the top's own 2,607 sinks 384.7 to 443.1 ps, the slice pins 167.5 to 186.1 ps)
   * - ``scripts/flat_timing.tcl``
     - ``pass SS func setup WNS 22.0 hold WNS 29.3``, ``pass FF func setup WNS 203.7 hold WNS 2.0``, ``pass SS
       shift setup WNS 101.1 hold WNS 19.5``, ``pass FF shift setup WNS 458.9 hold WNS 7.4``
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1133 flops, 30265 in all)``
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``

The shift-mode reset path of run T7 now has 101.1 ps, because both levels repair setup with 20 ps of margin and
the top's global-route repair took the path ``core_rst_n`` to ``u_grant.g_slice[2].skid_valid`` as its worst
endpoint. Flat hold at FF in ``func`` is +2.0 ps, 2.3 ps less than the slice's own sign-off figure. The slice's skew rose from 44.3 ps (S11) to 59.3 ps and the flat skew from 73.6 to
77.8 ps, still under the 100 ps limit.

Own checks on runs S15 and T10
------------------------------

``make own-checks`` on slice run S15 and top run T10 (commit 214334c) stopped at flat timing, which failed, and the
scan and reset checks were then run with ``make -k scan-sim reset-xcheck``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 6.6/7.2/6.6%, utilization 55.1%, widest channel 10.01 um`` (221,844 cells with six slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 268.7 ps, skew 59.3 ps``; top ``pass, flat insertion 455.6 ps, skew
       78.3 ps`` (the top's own insertion 447.7 ps and skew 60.9 ps, the slice pins 167.8 to 186.9 ps)
   * - ``scripts/flat_timing.tcl``
     - **FAIL**: ``FAIL SS func setup WNS -1.7 TNS -1.7 hold WNS 20.2``, ``FAIL FF func setup WNS 174.8 hold WNS
       -3.0 TNS -16.0``, ``pass SS shift setup WNS 114.0 hold WNS 18.2``, ``pass FF shift setup WNS 456.4 hold WNS
       6.3``
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1133 flops, 30265 in all)``
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``

The two flat misses and their paths are in the route record of the top (runs T9 and T10). The same check on run
T9, before the hold stage, read setup -1.7 ps and hold -6.7 ps.

Own checks on runs S15 and T11
------------------------------

``make signoff``, run from a clean checkout of commit f54b56b, ran the level targets, clock insertion and flat timing
on the final databases of runs S15 and T11, and stopped at the failed flat check; ``make scan-sim reset-xcheck`` then
ran the other two on the same databases. Flat timing now also counts the pins over their slew limit across the
slice boundary (commit e201780); on runs S15 and T10 that count was 155 in each mode, the worst
``u_slice2/hold9267/A`` at 1,145.8 ps against 320 ps, so the check is seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 6.6/6.8/6.6%, utilization 55.1%, widest channel 10.01 um`` (223,024 cells with six slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 268.7 ps, skew 59.3 ps``; top ``pass, flat insertion 453.7 ps, skew
       71.7 ps`` (the top's own insertion 450.8 ps and skew 65.6 ps, the slice pins 172.5 to 184.9 ps)
   * - ``scripts/flat_timing.tcl``
     - **FAIL**: ``pass SS func setup WNS 22.3 hold WNS 15.2``, ``FAIL FF func setup WNS 227.6 hold WNS -2.2 TNS
       -3.3``, ``pass SS shift setup WNS 69.8 hold WNS 21.3``, ``pass FF shift setup WNS 481.3 hold WNS 7.8``;
       slew ``1 pins over their limit, worst place8069/A 345.17/320.00`` in each mode
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1133 flops, 30265 in all)``
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``

The flat misses and their paths are in the route record of the top (run T11).

Own checks on runs S15 and T12
------------------------------

``make signoff``, run once from a clean checkout of commit 5d5b2d0, ran every own check on the final databases of
runs S15 and T12 after both sign-off runs, and exited 0 (75 min 7 s in all). T12 is T11 from its hold stage on, with
the slice outputs buffered at their pins, the far clock nets on double spacing and a 12 ps hold margin (top routing
record). The flat check failed on S15 and T11 with the figures above, so it is seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 6.6/6.7/6.6%, utilization 55.1%, widest channel 10.01 um`` (223,314 cells with six slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 268.7 ps, skew 59.3 ps``; top ``pass, flat insertion 453.7 ps, skew
       71.7 ps`` (the top's own insertion 450.6 ps and skew 65.3 ps, the slice pins 172.5 to 184.9 ps)
   * - ``scripts/flat_timing.tcl``
     - ``pass SS func setup WNS 22.2 hold WNS 29.8``, ``pass FF func setup WNS 249.3 hold WNS 2.0``, ``pass SS shift
       setup WNS 67.5 hold WNS 21.1``, ``pass FF shift setup WNS 480.1 hold WNS 7.7``; slew ``0 pins over their
       limit`` in each mode
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1133 flops, 30265 in all)``
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``

Flat hold at FF in ``func`` keeps 2.0 ps, the least margin of any flat figure.

Own checks on the ECO'd levels (runs K1c and K2)
------------------------------------------------

The recipe of ``make eco-own-checks`` was run by hand on the ECO'd slice K1c and the ECO'd top K2, because the frozen
top's folder held run T10 by then and make would have rebuilt K2 from it. The scripts read the installed kit's
Liberty, which is the updated kit's for every cell that the ECO'd netlists hold, and the ECO's own extraction with
the updated rules. ``scripts/banned_cells.py`` finds no banned cell in either ECO'd netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 7.8/7.4/7.8%, utilization 56.1%, widest channel 10.01 um`` (233,518 cells with six slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 272.7 ps, skew 59.2 ps``; top ``pass, flat insertion 487.5 ps, skew
       97.3 ps`` (the top's own insertion 462.5 ps and skew 66.6 ps)
   * - ``scripts/flat_timing.tcl``
     - ``pass SS func setup WNS 0.8 hold WNS 28.0``, ``pass FF func setup WNS 188.4 hold WNS 2.9``, ``pass SS
       shift setup WNS 102.0 hold WNS 19.3``, ``pass FF shift setup WNS 452.9 hold WNS 7.2``
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1133 flops, 30265 in all)`` (with the chain report of run T9)

The ECO'd top's flat skew, 97.3 ps, is within 2.7 ps of the 100 ps limit: the top ECO routed every net again,
clock nets too: against run T9, its start, the top's own skew rose from 61.4 ps to 66.6 ps and the flat skew from
78.3 ps to 97.3 ps (T9: own insertion 448.2 ps, flat 455.7 ps).

Own checks on the ECO'd levels (runs K1d and K3)
------------------------------------------------

The recipe of ``make eco-own-checks`` was run from the commands that ``make -n`` printed, each line on its own so
that a failed flat check did not stop the scan flush (make would also have restarted the slice ECO, see the kit ECO
record). The ECO'd slice is K1d, the ECO'd top K3.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/banned_cells.py``
     - ``PASS``: 36,280 instances in the slice and 16,729 in the top, 0 banned
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 7.9/7.0/7.8%, utilization 56.1%, widest channel 10.01 um`` (234,355 cells with six slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 272.1 ps, skew 54.9 ps``; top ``pass, flat insertion 471.4 ps, skew
       81.1 ps`` (the top's own insertion 454.5 ps and skew 64.2 ps)
   * - ``scripts/flat_timing.tcl``
     - **FAIL**: ``pass SS func setup WNS 13.1 hold WNS 24.6``, ``FAIL FF func setup WNS 154.7 hold WNS -0.2 TNS
       -0.2``, ``pass SS shift setup WNS 62.7 hold WNS 22.1``, ``pass FF shift setup WNS 479.7 hold WNS 7.7``; slew
       ``2 pins over their limit, worst place8199/A 327.03/320.00, place8144/A 324.72/320.00`` in each mode
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1133 flops, 30265 in all)``

The flat hold miss of K3 is of the same kind as T11's: from slice 4's ``u_bucket_pipe.color_data[5]`` to the top's
``u_color.color_data[93]``, a slice output into a top register. With the clock wires kept, the flat skew is
81.1 ps (K2, whose ECO routed the clock nets again: 97.3 ps).

Own checks on the ECO'd levels (runs K1d and K4)
------------------------------------------------

The recipe of ``make eco-own-checks`` was run from the commands that ``make -n`` printed, each line on its own, on the
ECO'd slice K1d and the ECO'd top K4 (commit eb15e9e), since ``make`` would have started the slice ECO again (see
the kit ECO record).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/banned_cells.py``
     - ``PASS``: 36,280 instances in the slice and 17,108 in the top, 0 banned
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 7.9/6.9/7.8%, utilization 56.1%, widest channel 10.01 um`` (234,734 cells with six slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 272.1 ps, skew 54.9 ps``; top ``pass, flat insertion 474.6 ps, skew
       70.3 ps`` (the top's own insertion 472.7 ps and skew 68.2 ps)
   * - ``scripts/flat_timing.tcl``
     - ``pass SS func setup WNS 2.3 hold WNS 30.0``, ``pass FF func setup WNS 224.9 hold WNS 3.3``, ``pass SS shift
       setup WNS 47.4 hold WNS 22.2``, ``pass FF shift setup WNS 464.8 hold WNS 7.4``; slew ``0 pins over their
       limit`` in each mode
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``pass, 28 of 28 chains
       flushed (482 to 1133 flops, 30265 in all)``

Flat setup at SS in ``func`` keeps 2.3 ps, on the path that the sign-off run also reads at +2.3 ps
(``request_wdata_out[55]`` of slice 0).


Own checks on the eight-slice derivative (runs E1 and F1)
---------------------------------------------------------

``make derivative-own-checks`` on the final databases of the slice E1 and the top F1 (after the top's clock and
supply stages). Make stopped at the flat timing script, which failed, so the scan flush and the reset check were
then run from the recipe's commands, each on its own.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/banned_cells.py``
     - ``PASS``: 37,082 instances in the slice and 20,767 in the top, 0 banned
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 10.1/7.3/9.9%, utilization 55.4%, widest channel 10.01 um`` (317,351 cells with eight slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 290.1 ps, skew 76.5 ps``; top ``pass, flat insertion 560.6 ps, skew 95.6
       ps`` (the top's own insertion 560.6 ps and skew 80.1 ps, slice pins 251.5 to 265.5 ps). Before the clock
       stage's fix of its early leaf: flat skew 113.7 ps, and before the clock stage: 139.2 ps, both failed
   * - ``scripts/flat_timing.tcl``
     - ``FAIL SS func setup WNS -0.3 TNS -0.3 hold WNS 26.3``, ``FAIL FF func setup WNS 195.1 hold WNS -7.2 TNS
       -185.3``; slew ``0 pins over their limit`` in ``func``. The ``shift`` mode was not reached in this run
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``pass, 28 of 28 chains flushed (482 to 1133 flops, 30588 in all)``, which is wrong: the script found six of the eight slice instances (its pattern does not match ``g_slice67.u_slice6`` and ``u_slice7``), so chains 24 to 31 were not simulated. The check must find every slice; a listed miss
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``

The flat misses are listed open: the setup path is slice 3's ``desc_ready`` into the clock gate ``_18295_``, which
the clock stage made 43.6 ps later at its launch; the hold path is ``slot_pulse[6]`` into ``u_slot.slot_stage[6]``,
an input port whose reference register flat timing takes among the slices' registers as well (run record
Eight-slice derivative).

The top's scan check in that run was wrong, and is corrected at commit cd6dca1: ``scripts/scan_shift_sim`` now takes
every slice instance, escaped generate names too, stops on one whose name gives no slice number, and requires a
chain on each scan input that the netlist reads and a read input under each chain. On run F1's final database it
then found 8 slice instances and flushed 36 of 36 chains. Bad inputs made it fail: a slice instance renamed
without its number, and a six-slice netlist with chain 23's input moved onto ``scan_in[24]``. Its first form,
which wanted a chain on every bit of the bus, failed the six-slice top (``scan_in[24]`` to ``[31]`` unread there).

Since the corrected check and ``scripts/flat_timing.tcl`` (which gained the figures output of the flat ECO stage)
are inputs of the released own checks, ``make own-checks`` (runs S15 and T12) and ``make eco-own-checks`` (runs K1d
and K4) ran again on the release's build folder and passed with their recorded figures: flat timing ``func`` hold
+2.0 ps at FF on T12 and +3.3 ps on K4 (setup +2.3 ps at SS), insertion 474.6 ps and skew 70.3 ps on K4, scan flush
4 of 4 in the slice and 28 of 28 at the top on each. (The frozen levels' run stopped once at the scan step on the
first form of the correction; ``make own-checks`` then ran again from that step.)


Own checks on the eight-slice derivative (runs E1 and F2)
---------------------------------------------------------

``make derivative-own-checks`` on the final databases of the slice E1 and the top F2 (after the flat ECO stage and
its route), every step in one run, exit status 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - result
   * - ``scripts/banned_cells.py``
     - ``PASS``: 37,082 instances in the slice and 21,170 in the top, 0 banned
   * - ``scripts/level_targets.tcl``
     - ``pass, slvt 10.1/7.1/9.9%, utilization 55.4%, widest channel 10.01 um`` (317,754 cells with eight slices)
   * - ``scripts/clock_insertion.tcl``
     - slice ``pass, pol_slice insertion 290.1 ps, skew 76.5 ps``; top ``pass, flat insertion 560.7 ps, skew 95.6
       ps`` (the top's own insertion 560.7 ps and skew 79.7 ps, slice pins 251.4 to 265.5 ps)
   * - ``scripts/flat_timing.tcl``
     - ``pass SS func setup WNS 18.8 hold WNS 26.3``, ``pass FF func setup WNS 195.1 hold WNS 7.3``, ``pass SS shift
       setup WNS 88.4 hold WNS 38.6``, ``pass FF shift setup WNS 425.4 hold WNS 9.1``; slew ``0 pins over their
       limit`` in each mode
   * - ``scripts/scan_shift_sim``
     - slice ``pass, 4 of 4 chains flushed (1132 to 1133 flops, 4530 in all)``; top ``8 slice instances``, ``36
       chains on the 36 scan inputs that the netlist reads``, ``pass, 36 of 36 chains flushed (482 to 1133 flops,
       39648 in all)``
   * - ``scripts/reset_xcheck``
     - ``pass, 0 unknown samples of 25 control bits over 2000 cycles after both resets at minimum length``

Flat hold at FF keeps 7.3 ps in ``func``: the flat ECO stage aimed at 8 ps against the figures of the route before
it (run record Eight-slice derivative).

Exit statuses of the sign-off target
------------------------------------

``make signoff`` ends by printing the exit status of each sign-off run (``build/signoff/NAME.exit``) and of each
own-check set (``build/checks/SET.exit``), and fails if any is not 0 or missing (the Makefile's
``signoff_statuses``). It was run through a scratch target on status files written by hand in a clone of commit
c2e4232: with all nine at 0 it exited with status 0; with ``dalton_pol_eco.exit`` at 1 it printed that status and
make exited with status 2; with ``eco-own-checks.exit`` removed it printed ``exit status missing, the make did not
end`` and make exited with status 2.
