Top supply grid
===============

Run T6 failed the ``ir`` check of sign-off with 6.9% on VDD (43.5 mV at ``u_slice1``) and 6.7% on VSS (42.1 mV at
``u_slice0``), against the top's 2.0% share of the 3% budget. Each slice draws 40.4 mW (64 mA at 0.63 V at the
sign-off workload).

Cause
-----

The current files of run T6 show how sign-off models a slice. Its whole current enters at one row, the middle of
the slice (y = 190.02 um in the north row and 55.14 um in the south row), on each of its 27 M5 supply straps, and
flows along the straps to the nearest M6 crossing::

    M5 310.356 186.564 -> M5 310.356 190.020    1.790e-03 A
    M5 310.356 186.564 -> M6 310.356 186.564    1.416e-03 A

The nearest M6 straps of the T6 grid lay 3.5 and 7.3 um from that row. A 0.12 um M5 strap has 3.9 ohm/um at
0.463 ohm per square, so 1.8 mA over 3.5 um costs about 24 mV before the current reaches a via. A 1 x 2 via array
at 11.8 ohm a cut adds 8 mV, and the 10.8 and 21.6 um pitches of M6 and M7 the rest.

The top's own cells had a second cause on VSS. pdngen removed 50 stacks of M2 to M5 vias on the rails at
y = 106.38 and 138.78 um (``PDN-0195``), the outer rows of the spine, because the core M5 straps stopped at the slice
grid's 2 um halo, 0.1 um short of those rails. Cells on the upper rail read 40 mV (6.4%).

Grid trials
-----------

Each trial rebuilt the supply grid on a copy of the T6 database with pdngen and ran the ``ir`` script that sign-off
wrote for run T6 on it, so the sources (the M9 straps) and the instance powers are those of run T6. Drops are in
percent of 0.63 V.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - VDD
     - VSS
   * - base
     - the T6 grid, rebuilt
     - 6.90
     - 6.7 (sign-off)
   * - dense
     - M6 0.576 um at 5.4 um and M7 at 10.8 um everywhere
     - 4.07
     - not run
   * - banda
     - dense, and a slice grid of M6 0.576 um at 2.16 um and M7 0.544 um at 5.4 um
     - 1.93
     - 6.24
   * - bandb
     - banda, M8 at 10.8 um
     - 1.35
     - 6.23
   * - bandc
     - bandb, slice halo 1.5 um (no ``PDN-0195``)
     - 1.35
     - 1.63
   * - bandd
     - bandc, with the core M6 and M7 of T6 outside the slices
     - 1.35
     - 1.63
   * - bande
     - bandd, slice M7 at 2.7 um
     - 1.04
     - 1.36
   * - bandf
     - bande, slice M6 0.544 um
     - 1.19
     - 1.36

The KLayout deck forbids an M6 width that is an even multiple of its 32 nm minimum (``M6.W.3``), so 0.576 um is not
allowed and trial bandf, with 0.544 um, is the grid in flow/dalton_pol_pdn.tcl. The deck ran on three 10 um windows
of bandf (over slice 1, at its corner, in the spine) and of run T6. Beyond the rules that sign-off counts as stock,
bandf added only via width markers on the window edges, where the clip cuts the via arrays.

Over the slices M6 is now about half and M7 about 40% supply metal. Across the slices the top routes only the
wires from its north pins (ring, time and test) down to the spine, which run on M7, so the cost in tracks was judged
at global route of run T7.

Result (run T7)
---------------

The top of the release run (run T7, commit 2fcc972) was built with grid bandf and routed globally with no overflow
on M2 to M7. Its sign-off run passed the ir check on both rails with the slices' own power::

    VDD  Worstcase IR drop: 7.42e-03 V   Percentage drop  : 1.18 %
    VSS  Worstcase IR drop: 8.55e-03 V   Percentage drop  : 1.36 %

The maps show the worst drop of each 4 um tile from the run's voltage files (``flow/ir_image.py``, also
``make build/dalton_pol/reports/ir_vss.png``), blue under a quarter of the 2% budget, light blue to a half and
green to three quarters. The slices' own cells are not in the files, and each slice shows only its centre tile,
where the check injects the slice's current. On VSS, 1,884 of 1,958 tiles are under a quarter and none is above
three quarters; the worst tiles are at the spine's west and east ends and at the slices' centres.

.. image:: dalton_pol_ir_vss.png

Run T8, on the views of run S14, reads the same drop (1.18% on VDD, 1.36% on VSS, 7.44 and 8.56 mV), and the maps
above are drawn from its voltage files: on VSS 1,887 of 1,958 tiles are under a quarter of the budget and none is
above three quarters.

Run T10, on the views of run S15, reads the same drop again (1.18% on VDD, 1.36% on VSS, 7.44 and 8.56 mV), and the
maps above are now drawn from its voltage files, with the same tile counts (VDD 1,747 of 1,837 tiles under a quarter
of the budget, VSS 1,887 of 1,958). The VSS picture came out byte-equal to T8's.

Run T11, built again on the slice views with the input transition limit, reads 1.18% on VDD and 1.36% on VSS
(7.44 and 8.56 mV, at ``u_slice3``) in its sign-off run, and the maps above are now drawn from its voltage files:
VSS 1,885 of 1,958 tiles under a quarter of the budget, 67 to a half, 6 to three quarters and none above.
