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
