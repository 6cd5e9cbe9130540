Slice global route
==================

Run S4 routed the slice globally on M2 to M5 from its second clock tree (:doc:`pol_slice_clock_tree`), with a quarter
of every layer left to the detailed router, and repaired setup and hold at the SS and FF corners on the global-route
parasitics (``flow/global_route.tcl``). The RTL was the one before the calendar's served slot moved to V2.

Congestion
----------

The route has no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              287936        140723           48.87%             0 /  0 /  0
    M3              390140        180476           46.26%             0 /  0 /  0
    M4              301699        107738           35.71%             0 /  0 /  0
    M5              287013         39756           13.85%             0 /  0 /  0
    Total          1266789        461571           36.44%             0 /  0 /  0

Timing
------

Setup fell from -0.3 ps after the tree to -162.8 ps once the wires were taken from the global route. Two causes were
read from the paths. The clock gates sit on a tree of their own, whose leaf buffers serve clusters of up to four
gates across as much as 88 um, and on routed wires such a leaf (``clkbuf_leaf_7_core_clk``, 25.3 fF) took 139 ps, so
the gated registers and the memories moved about 100 ps later and the skew grew from 92.6 to 149.1 ps. The calendar's
occupancy flags were the worst endpoints, through the decode of the selected slot into 1,024 clear lines::

    u_calendar.occupancy[904]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1328.4 1491.2 -162.8 (VIOLATED)

Setup repair brought the slack to -11.9 ps over 30 endpoints, and hold repair then inserted 295 buffers, mostly
ahead of memory inputs, which left setup at -103.2 ps on a memory read address::

    u_bucket_pipe.g_bucket_bank[2].u_bucket_bank.u_macro/raddr_in[5] (fakeregfile_128x64) 1315.0 1418.3 -103.2 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure, SS and FF, global-route parasitics
     - before repair
     - after repair
   * - WNS (ps)
     - -162.8
     - -103.2
   * - TNS (ps)
     - -197,134
     - -940.6
   * - worst hold (ps)
     - -70.0 (FF, memory write enable)
     - 0.6
   * - clock latency at SS (ps)
     - 250.4 to 399.4
     - 250.4 to 399.4
   * - skew at SS (ps)
     - 149.1
     - 149.1
   * - utilization
     - 
     - 57%

Timing was not nearly met, so detailed routing was not started from this database. The calendar's RTL has since
moved the slot clear a cycle later, and the slice was placed again from it (-4.6 ps and -15.9 ps TNS at
placement, ideal clocks).

Next run
--------

The clock gates' tree needs smaller clusters (``-macro_clustering_max_diameter`` and ``-macro_clustering_size``),
so that its leaves stay short once routed. Hold repair at global route took 25 minutes in one thread, so the hold
margin after the tree should carry the step to routed parasitics instead.
