Slice clock tree
================

The slice's tree is built by ``flow/cts.tcl`` from the placed slice with the SS and FF corners loaded, clock buffers
BUFx4, BUFx8 and BUFx12 in LVT, and clock wires estimated on M5. The constraints are then read again with
``::clock_tree_built`` set, so that the port budgets count from the built tree, before setup and hold repair.

First tree (run S4a)
--------------------

The first tree met neither the latency nor the skew that the slice is planned for (300 ps and 25 ps)::

    clock_tree_built: corner SS
      388.3   537.3 latency
              149.0 skew

Global routing of it then read -215.5 ps of setup and -105.0 ps of hold at SS, with a TNS of -294 ns, and the run was
stopped before its repair.

The tree builder puts the clock gates' clock pins on a tree of their own and balances it against the register tree.
Every memory clock pin is driven by a clock gate (ICGx1) with nothing else on its net, and that gate drives the
memory pin with a 381 ps slew and a 200 ps delay at SS::

    1   25.3  381.4  199.5  475.6 ^ u_calendar.u_wheel_bank1.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
              286.1    2.0  477.6 ^ u_calendar.u_wheel_bank1.u_macro/rclk (fakeregfile_128x64)

To match it, the builder put ten delay buffers (215 ps) in front of the whole register tree::

    1    1.6   15.2   38.1   73.7 ^ delaybuf_46_core_clk/Y (BUFx12_ASAP7_75t_L)
    ...
    1    1.5   10.8   21.5  268.5 ^ delaybuf_55_core_clk/Y (BUFx12_ASAP7_75t_L)

The synthesis list bars every ICG cell, so repair cannot size these gates. The tree step now makes the 14 gates in
front of the memories ICGx4 before the tree is built. A trial of the first tree with SLVT buffers (BUFx4 to BUFx16f)
gave 369 to 500 ps and 131 ps of skew, which showed that the buffers were not the cause.

Second tree (run S4)
--------------------

.. list-table::
   :header-rows: 1

   * - figure at SS, 5% OCV, placement parasitics
     - S4a
     - S4
   * - register and memory clock latency (ps)
     - 388.3 to 537.3
     - 239.8 to 332.3
   * - skew (ps)
     - 149.0
     - 92.6
   * - delay buffers in front of the register tree
     - 10
     - 0

Tree on the newer calendar RTL (run S5)
---------------------------------------

After the calendar's served slot moved to V2, the slice was synthesized and placed again (-4.6 ps, TNS -15.9 ps at
placement) and its tree built with the same step. The database ``build/pol_slice/4_1_cts.odb`` is from this run.

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - SS
     - FF
   * - clock latency, rising edge (ps)
     - 249.6 to 352.7
     - 139.1 to 197.6
   * - skew (ps)
     - 103.1
     - 58.5
   * - worst setup slack after repair (ps)
     - 0.1
     - 
   * - worst hold slack after repair, both corners (ps)
     - 14.7
     - 
   * - hold buffers inserted
     - 2,965
     - 

The latency is above the 300 ps that the clocking plan gives the slice, and the skew is four times its 25 ps.
The gates' own tree is the cause (see :doc:`pol_slice_global_route`), and it grows once the wires are routed.
