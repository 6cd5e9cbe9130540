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
