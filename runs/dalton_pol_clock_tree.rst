Top clock tree
==============

Run T3 placed the top on the new outline (die 479.1 x 245.2 um, 1.95 to 1, channels of 10 um and a 36.6 um spine)
and built its tree with the same step as the slice's (``flow/cts.tcl``). The slice's views for this run were
written from the slice's clock tree database (run S4, placement parasitics) and not from the routed slice, so every
figure below is an estimate. The placed top had 12.1 ps of setup slack at SS with ideal clocks.

What failed
-----------

The tree missed the latency and skew limits by far, and hold repair stopped on its buffer limit, so the stage wrote
no database::

    clock_tree_built: corner SS
      293.3         network latency u_slice3/core_clk
              734.2 network latency g_port[1].u_input.skid_valid$_SDFF_PN0_/CLK
      194.2     0.0 internal clock latency
      487.5   734.2 latency
              246.7 skew

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4102 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The tree builder puts the six slice clock pins and the 53 clock gates on one tree and the 281 free registers and
clusters on another, and balances the two with delay buffers. It counts the slice's own latency from the view
(``max_clock_tree_path``, 256 to 280 ps at SS), so the slice branch is the late one. A trial with the same settings
(``build/try``) showed 14 delay buffers (330 ps) in front of the register tree and 8 on the gate branch, which left
the registers behind clock gates 190 ps ahead of the free ones::

    delaybuf_95_core_clk/Y ... delaybuf_108_core_clk/Y   (14 x 23.5 ps)
    112.0  740.3 ^ clkbuf_leaf_41_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
   -139.4   slack (VIOLATED)   hold, g_port[5].u_input.skid_data[8] to g_port[6].u_input.desc_ready, SI

The hold misses are the scan shift paths between the two groups of registers, so hold repair could not close them.

Next run
--------

The top's tree has to follow the clocking plan instead of the builder's own balancing: the slice pins on a short
branch of their own from the spine centre (about 250 ps), and the top's registers, gated or not, on one tree that is
built with the slice pins disconnected and brought to the slices' leaf latency. That was not done in this session.
The top was not routed, because routing is started only once timing is nearly met.

Tree on the plan's trunk
------------------------

``flow/dalton_pol_cts.tcl`` now builds the top's tree in the order of the clocking plan. The slice clock pins are
taken off ``core_clk`` first, so that the tree builder clocks only the top's registers and clock gates. A buffer at
the ``core_clk`` port drives the wire down to a root buffer at the spine centre, which the script places midway
between the slice clock pins. The root drives one tap buffer for each column of slices, placed in the spine between
its north and south pins, and the root of the register tree. The trunk and the tree use SLVT buffers, which took
about 45 ps off the slice pins in a trial of the same trunk in LVT.

The register tree took three changes. The builder's own balancing put the clock gates on a tree of their own and
clocked the free registers up to 100 ps after the gated ones, so it is switched off (``-no_insertion_delay``), and
every leaf net that arrives before the median of the registers gets delay cells up to the median. Some gates clock
registers spread over 260 um of spine, and their gated trees arrived up to 125 ps after the median, so such a gate
is copied into each region between slice columns that holds its registers. The slice taps then get delay cells
until the slice pins lie one middle slice latency before the registers' median, taken from ``min_clock_tree_path``
and ``max_clock_tree_path`` of ``core_clk`` in the SS view. Each delay cell is kept only if the measured arrivals
come closer to their target.

The slice's views for this run were the placement-stage views (written from the slice's clock tree database with
placement parasitics), and the top was timed with placement parasitics, so every figure below is an estimate::

    cts: 10 clock gate copies for spine regions
    cts: 2607 core_clk registers on 307 leaf nets, 329.6 to 489.0 ps, median 435.5 ps
    cts: 278 delay cells on 178 leaf nets, core_clk registers 418.8 to 489.3 ps, median 439.0 ps
    cts: slice internal latency 194.2 to 256.1 ps
    cts: slice column 1, 3 delay cells, 214.8 to 214.8 ps against 213.8 ps
    clock_tree_repaired: corner SS
      360.1   489.3 latency
              129.2 skew
    [INFO RSZ-0032] Inserted 3852 hold buffers.
    clock insertion: pass dalton_pol own insertion 489.3 ps, limit 600
    clock insertion: pass dalton_pol own skew      71.7 ps, limit 100
    clock insertion: pass flat insertion           566.3 ps, limit 600
    clock insertion: FAIL flat skew                148.7 ps, limit 100

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - run T3
     - plan's trunk
   * - slice clock pins, SS (ps)
     - 293.3, early arrival
     - 214.8 to 215.5, late arrival
   * - top registers, SS late arrival (ps)
     - 
     - 417.6 to 489.3
   * - ``report_clock_tree`` latency and skew, SS (ps)
     - 487.5 to 734.2, 246.7
     - 360.1 to 489.3, 129.2
   * - hold buffers
     - 4,102, then RSZ-0060
     - 3,852
   * - worst hold after repair, SS and FF (ps)
     - 
     - 18.7 and 14.7
   * - worst setup after repair, SS (ps)
     - 
     - -76.9

What remains
------------

The flat skew fails by composition. ``scripts/clock_insertion.tcl`` adds the slice's own range (279.1 to 350.8 ps),
which the slice's run measured with the BUFx2 driving cell on its clock port, while the tree aims at the SS view,
which is written without a driving cell and came from an older slice tree (194.2 to 256.1 ps). On the latest slice
tree database the same measurement gave 295.2 to 369.2 ps with the driving cell and 230.7 to 304.7 ps without it,
so the driver, which the top's tap replaces, adds 64.5 ps. Taken with the view's range, the arrivals above give
409.3 to 489.3 ps, which is 80.0 ps of skew, but the check does not compute that figure.

Four clock gate enables miss setup at SS, and so does one reset path (``u_ring.data[49]``, -1.5 ps against its
1111 ps bound). The worst is ``_15381__region_1/ENA`` at -76.9 ps (TNS -272.1 ps), on the path from
``grant_ready[0]`` with its 555 ps input budget to a gate copy in the centre region. Before the gate copies the
worst was ``_15372_/ENA`` at -46.5 ps. Hold repair needs about a fifth of the instance count, so its
buffer limit is raised to 40%. The top was not routed or extracted in this session.
