Slice rows in the calendar channel
==================================

After the slice was turned on its side (run S4), the supply check of ``make ci-flow`` failed on the placed slice of
run S5::

    two unconnected VDD M1 rails at x 134.6 to 137.8 um, y 62.9 to 63.5 um

The rails belong to a row piece 3.2 um wide left in the mouth of the calendar channel once the tap step cut the rows
a halo short of each memory. The M5 straps stand 5.4 um apart, so a piece narrower than the pitch can fall between
two straps and keep no via to the grid. The tap step now drops row pieces narrower than 6 um.

Run S6 placed the slice again with that change. The supply check and the other floorplan and scan checks pass, and
placed timing at SS is WNS -5.3 ps and TNS -22.5 ps at 54% utilization (``build/pol_slice/logs/3_4_detail_place.log``,
with ideal clocks and the memories' typical view, so an estimate). SLVT is 4.1% of the cells.
