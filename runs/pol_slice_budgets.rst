Slice port budgets
==================

Every slice port is registered at the slice edge, and each faces a top register directly: the crossbar output
register for descriptors, the west color register for colors, the grant and slot registers at the east end of the
spine, and the ring controller's register bus and the time base at its centre. The longest of these paths cross about
350 um of spine.

The slice's SDC gives every input and output a budget of 800 ps of the 1,111 ps period in ``func`` mode, counted from
the slice's mean clock arrival, with a minimum of 0. The top then has 800 ps for its register's clock-to-output
(about 60 ps at SS) and up to 350 um of buffered wire, and the slice keeps 1,111 - 33 - 800 = 278 ps for its
pin-to-register and register-to-pin paths, which need about 60 to 100 ps. In ``shift`` mode the budget is 5,000 ps of
the 10 ns period, above the top's 4,000 ps at its pins.

The placed slice meets these budgets with room; no port path is among its worst 40 endpoints.
