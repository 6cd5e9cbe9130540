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
