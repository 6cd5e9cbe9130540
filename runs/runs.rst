Runs
====

Every figure is from the run's own logs under ``build/``. Timing is at SS with ideal clocks after placement, in
``func`` mode, with 5% OCV, 10% on the memories and 33 ps setup uncertainty. Hold is read at SS before the clock tree
and is not a sign-off figure. Overflow is from a trial global route of the placed design that is not kept. No run has
reached routing, so no DRC count exists yet. The memories have only a typical Liberty view, so every slack that runs
through them is an estimate, and the top's figures rest on the placed slice's abstract as well.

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

The top's area counts its six slices as blocks of 120.744 x 122.04 um.
