Runs
====

Every figure is from the run's own logs under ``build/``. Up to run S3 and T2, timing is at SS with ideal clocks
after placement, in ``func`` mode, with 5% OCV, 10% on the memories and 33 ps setup uncertainty. Hold is read at SS
before the clock tree and is not a sign-off figure. Overflow is from a trial global route of the placed design that
is not kept. From run S9 on, timing is read on the extracted parasitics of the final layout, and the DRC count is the
routing check of the sign-off run. The memories have only a typical Liberty view, so every slack that runs through
them is an estimate, and the top's figures rest on the slice's abstract as well.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - ``pol_slice``
     - synthesis, first RTL
     - 
     - 
     - 
     - 
     - 
     - 6,995 with memories
     - :doc:`pol_slice_first_floorplan`
   * - S2
     - ``pol_slice``
     - detailed placement
     - -6.4
     - -475.0
     - -14.4
     - 0
     - not run
     - 7,605 (54.0%)
     - :doc:`pol_slice_first_floorplan`
   * - S3
     - ``pol_slice``
     - detailed placement, later RTL
     - -7.7
     - -351.6
     - -14.4
     - 0
     - not run
     - 7,595 (53.4%)
     - :doc:`pol_slice_place`
   * - S4a
     - ``pol_slice``
     - global route, stopped
     - -215.5
     - -294,070
     - -105.0
     - 0
     - not run
     - 7,586 (53.8%) placed
     - :doc:`pol_slice_clock_tree`
   * - S4
     - ``pol_slice``
     - global route, repaired
     - -103.2
     - -940.6
     - 0.6
     - 0
     - not run
     - 7,989 (57%)
     - :doc:`outline`, :doc:`pol_slice_clock_tree`, :doc:`pol_slice_global_route`
   * - S5
     - ``pol_slice``
     - clock tree, calendar slot cleared in V2
     - 0.1
     - 0.0
     - 14.7
     - 
     - not run
     - 7,553 (54%) placed
     - :doc:`pol_slice_clock_tree`
   * - S6
     - ``pol_slice``
     - detailed placement, rows under 6 um dropped
     - -5.3
     - -22.5
     - 
     - 
     - not run
     - 7,551 (54%) placed
     - :doc:`pol_slice_rows`
   * - S7
     - ``pol_slice``
     - global route before repair, run S5's RTL
     - -266.3
     - 
     - 
     - 
     - not run
     - 
     - :doc:`pol_slice_route`
   * - S8
     - ``pol_slice``
     - global route, held wheel write, gates at the mouths
     - -104.9
     - -317.9
     - 6.2
     - 28
     - not run
     - 7,963 (56%)
     - :doc:`pol_slice_route`
   * - S9
     - ``pol_slice``
     - routed, filled, extracted (sign-off run)
     - -37.6
     - -228.5
     - 3.2
     - 
     - 1 (M4 spacing)
     - 7,963 (56%), cells 4,818.8
     - :doc:`pol_slice_route`
   * - S10
     - ``pol_slice``
     - global route, calendar channel 7.03 um, levelled leaves
     - met
     - 
     - met
     - 0
     - not run
     - 
     - :doc:`pol_slice_route`
   * - S11
     - ``pol_slice``
     - routed, repaired on extraction, filled (sign-off run, commit 2fcc972)
     - -35.3
     - -6,779
     - 11.2 at FF
     - 0
     - 1 (M4 spacing)
     - 7,716 (55.0%), cells 4,626.0
     - :doc:`pol_slice_route`
   * - S12
     - ``pol_slice``
     - detailed route, parameter memories 0.54 um apart, stopped
     - 
     - 
     - 
     - 0
     - 261 router markers
     - 
     - :doc:`pol_slice_route`
   * - S12b
     - ``pol_slice``
     - detailed route, parameter memories 2.16 um apart, not finished
     - 
     - 
     - 
     - 0
     - 
     - 53.7% placed
     - :doc:`pol_slice_route`
   * - S13
     - ``pol_slice``
     - run S12b's tree stage, global route with 20 ps setup margin, stopped in detailed route because the RTL changed
     - -0.1 at global route
     - 
     - 
     - 0
     - 
     - 
     - :doc:`pol_slice_route`
   * - S14
     - ``pol_slice``
     - RTL of commit 3135a60, routed, repaired on extraction with 20 ps setup margin, filled (sign-off run)
     - +22.9
     - 0.0
     - +4.3 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 14,664 die, cells 4,648.6
     - :doc:`pol_slice_route`, :doc:`rtl_check`
   * - S15
     - ``pol_slice``
     - S14 built again with the corrected chain walk (commit 73d75c9); same DEF, netlist, views and extraction as
       S14 (sign-off run SIGNOFF PASS, 28 checks)
     - +22.9
     - 0.0
     - +4.3 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 14,664 die, cells 4,648.6
     - :doc:`pol_slice_route`
   * - T1
     - ``dalton_pol``
     - detailed placement, chains in strips
     - -159.2
     - -159.2
     - 13.3
     - not read
     - not run
     - 90,652
     - :doc:`dalton_pol_scan_order`
   * - T2
     - ``dalton_pol``
     - detailed placement, chains in sectors
     - 79.3
     - 0.0
     - 13.2
     - 0
     - not run
     - 90,624
     - :doc:`dalton_pol_scan_order`
   * - T3
     - ``dalton_pol``
     - clock tree, failed in hold repair
     - 12.1 placed
     - 0.0 placed
     - -75.9 at the buffer limit
     - not run
     - not run
     - 89,250
     - :doc:`dalton_pol_clock_tree`
   * - T4
     - ``dalton_pol``
     - global route, tree on the plan's trunk, placement-stage slice views
     - -84.9
     - 
     - 
     - 0
     - not run
     - 
     - :doc:`dalton_pol_route`
   * - T5
     - ``dalton_pol``
     - routed, filled, extracted (sign-off run), slice views from run S8
     - met
     - 0.0
     - -19.4 at FF
     - 0
     - 0 from the router, 3 LVS shorts
     - 90,700 (78%)
     - :doc:`dalton_pol_route`
   * - T6
     - ``dalton_pol``
     - routed again on the routed slice's views (sign-off checks in part)
     - met
     - 
     - -6.8 at FF
     - 
     - 0 from the router, LVS clean
     - 
     - :doc:`dalton_pol_route`
   * - T7
     - ``dalton_pol``
     - routed on run S11's views, repaired on extraction, filled (sign-off run, commit 2fcc972)
     - +10.3
     - 0.0
     - +5.3 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 118,583 die, cells 2,344.3
     - :doc:`dalton_pol_ir`, :doc:`own_checks`
   * - T8
     - ``dalton_pol``
     - routed on run S14's views, repaired on extraction with 20 ps setup margin, filled (sign-off run)
     - +29.8
     - 0.0
     - +3.8 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 118,580 die, cells 2,316.4
     - :doc:`dalton_pol_route`, :doc:`own_checks`
   * - T9
     - ``dalton_pol``
     - T8 built again with the corrected chain walk (commit 73d75c9) on run S15's views; sign-off run stopped after
       the checks that failed
     - met
     - 0.0
     - -7.9 at FF
     - 0
     - not read
     - 
     - :doc:`dalton_pol_route`
   * - T10
     - ``dalton_pol``
     - T9 with a last hold repair on its rerouted extraction (stages ``5_5_hold`` and ``5_6_hold_route``, commit
       d61273a): 3 hold buffers, 6 nets routed again (sign-off run)
     - +30.0
     - 0.0
     - +2.6 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 118,583 die, cells 2,320.7
     - :doc:`dalton_pol_route`, :doc:`own_checks`
   * - T11
     - ``dalton_pol``
     - built again from the floorplan on run S15's views written at a 100 ps input transition, with that limit on
       each slice input, and with 15 ps of input hold margin in the flow (commit e201780); sign-off run in
       ``make signoff`` from a clean checkout of commit f54b56b
     - +22.3
     - 0.0
     - +3.6 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 118,583 die, cells 2,407.6
     - :doc:`dalton_pol_route`, :doc:`own_checks`
   * - T12
     - ``dalton_pol``
     - T11 from its hold stage on (commit 5d5b2d0): 49 slice outputs buffered at their pins, 7 clock nets on the
       tree's double spacing, hold repaired with a 12 ps margin (244 hold buffers, 593 nets routed again); sign-off
       run in ``make signoff`` from a clean checkout of commit 5d5b2d0
     - +22.2
     - 0.0
     - +11.2 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 118,583 die, cells 2,430.2
     - :doc:`dalton_pol_route`, :doc:`own_checks`
   * - S16
     - ``pol_slice``
     - S15's flow on the mended RTL, from a clean clone of commit e964bd9 (run M1); sign-off run with ``--record``
     - +18.9
     - 0.0
     - +7.3 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 14,599.9 die, cells 4,601.4
     - :doc:`releases`
   * - T13
     - ``dalton_pol``
     - T12's flow on the mended RTL and S16's views (run M1); sign-off run with ``--record``
     - +21.1
     - 0.0
     - +9.9 at FF
     - 0
     - 0 (DRC, routing and LVS passed)
     - 118,159 die, cells 2,441.7
     - :doc:`releases`

The kit-update runs K0 (the updated kit), K1 (the slice ECO, not yet routed), K1a (an ECO that routed twice,
stopped), K1b (the slice ECO on run S14, routed, setup not met), K1c (the slice ECO with a fresh route, timing met,
clock slew missed at TT), K2 (the top ECO on run T9), K1d (the slice ECO on run S15 with the frozen clock wires
kept), K3 (the top ECO on run T11 with K1d's views) and K4 (the top ECO on run T12 with K1d's views) are recorded in
:doc:`kit_eco`, K5 (the slice ECO on run S16) in :doc:`releases`, and the hand-off views of runs S11, T7, S14 and T8
in :doc:`handoff`; those of S15 and T10, of S15 and T11, and of S15 and T12 were written by the same ``make
handoff``.

The top's area counts its six slices as blocks of 120.744 x 122.04 um in runs T1 and T2, and of 147.636 x 98.28 um
in run T3.

From run S4 on, the slice is 147.6 x 98.3 um and the die 479.1 x 245.2 um. The sign-off runs S9 and S11 read the
slice as 149.148 x 98.28 um (14,658 um2). Timing at global route is read with the
tree built and propagated, at SS and FF in the flow's own mode, with parasitics estimated from the global route. Hold
in those rows is the worse of the two corners.
