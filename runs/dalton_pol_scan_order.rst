Top scan chain order
====================

The first placement of ``dalton_pol`` (run T1) failed setup at one endpoint, ``scan_out[32]``, by 159 ps::

    report:  -159.2 g_port[7].u_input.head_data[25]$_DFF_P_/QN scan_out[32] 2 622.4

The chains were cut into vertical strips of equal count and ran north along one half of each strip and back south
along the other. That suits the slice, whose scan ports are on its south edge, but the top's scan ports are at the
north centre. The chain of the west strip ended in the input stage at the west edge, 622 ps of wire from its port.
``scan_out`` is timed in ``func`` mode against the specification's 500 ps output budget, so the chain's last flop
must stand near the port.

The chains are now cut into sectors of equal count that fan out from the middle of the level's scan ports, and each
runs out along one half of its sector and back along the other, so both ends lie beside the ports. The same rule
serves the slice. Run T2 placed the top with it::

    report:    79.3 u_reg_master.reg_req_wdata[31]$_DFF_P_/QN scan_out[32] 2 348.5

.. list-table::
   :header-rows: 1

   * - figure
     - T1
     - T2
   * - WNS, func, SS (ps)
     - -159.2
     - 79.3
   * - TNS (ps)
     - -159.2
     - 0.0
   * - chains (flops)
     - 868, 868, 867, 482
     - 868, 868, 867, 482
   * - global route overflow
     - not read
     - 0


.. image:: dalton_pol_placed.png
   :width: 480

Chain 35 holds the 482 ``ring_clk`` flops, as the SDC expects, and chains 32 to 34 the ``core_clk`` flops. The 8
reset synchronizer flops stay out of the chains.

The top was built with six slices, the RTL's default, and placed with the slice's abstract written from the placed
slice with ideal clocks. The slice boundary paths show 670 to 1,110 ps of slack there (for example
``u_crossbar.slice_data[98]`` to ``u_slice2/desc_data[2]`` at 672.7 ps), which is too optimistic for the 350 um
spine paths; they are estimates until the slice's views come from its routed database.
