Eight-slice derivative
======================

The derivative builds ``pol_slice8`` (run E1) and ``dalton_pol8`` (runs F1a and F1) from the frozen RTL on the
updated kit, with ``make slice8 top8`` (``flow/derivative.mk``) at 7 threads. Each stage runs a released stage script
through ``flow/derivative_stage.tcl``, which loads the updated kit's Liberty, don't-use list and layer values and
raises the signal wire average as its layers were raised. Every stage log opens with the RC values it used::

    rc: signal wire average 0.032315 ohm/um, 0.17332 fF/um installed; 0.19066 fF/um updated (M2 to M5 raise 1.1000)
    rc: clock wires on M5, 0.17159 fF/um installed, 0.18875 fF/um updated

Slice, run E1
-------------

Synthesis on the updated kit gave 34,076 standard cells (9.2% SLVT) and the eight memories, against 32,036 cells
(9.0% SLVT) for the released slice and the requirements' estimate of 22,000. The floorplan took the highest legal row
count below 116 um::

    floorplan: cells 3979 um2 (4530 flops, scan adds 330), memories 3090 um2
    floorplan: derivative outline, core 127.170 x 113.400 um (420 rows), die 129.330 x 115.560 um, 14945.4 um2

The memories keep the released places relative to the north edge, with the parameter column on the west edge and
the three pairs flush east, and the channels as released (14.43, 14.43 and 7.03 um, parameter channel 3.89 um).

.. list-table::
   :header-rows: 1

   * - figure, SS
     - placement
     - global route, after repair
     - final extraction
   * - worst setup (ps)
     - -7.0
     - +6.2
     - +23.5
   * - bucket read address (ps)
     -
     - +120.9
     - +131.0
   * - calendar search to held write (ps)
     -
     - +25.4
     - +47.3
   * - calendar search to occupancy (ps)
     -
     - +49.7
     - +62.4
   * - bucket E stage to write-back (ps)
     -
     - +33.3
     - +55.9
   * - bucket write-back loop (ps)
     -
     - +90.6
     - +118.4
   * - overflow
     - 0 (trial route)
     - 0
     -

The memory-facing paths (``make slice8-loops``) kept the 20 ps repair margin at global route on the updated
estimates, so detailed routing went ahead. The congestion map after global route is ``pol_slice8_congestion.png``:
85 to 100% in 2,618 gcells outside the memories, none over. The reroute after the repair stage stopped twice on a
pin without an access point (DRT-1231, two scan inputs in the bucket pipe) and routed on the third attempt.

``signoff run signoff/pol_slice8.toml --record`` ended SIGNOFF PASS with 28 checks: setup +23.5 ps and hold +11.0 ps,
clock slew 50.4 ps at TT, IR drop 0.26% on each rail, 40.3 mW, DRC and LVS clean, 241,723 um of wire. Stage times
at 7 threads, with the machine shared with the release rebuild (4 and 8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 28
   * - floorplan to detailed placement (nine stages)
     - 168
   * - clock tree
     - 167
   * - global route with repair
     - 345
   * - detailed route
     - 2,509
   * - repair on extraction
     - 63
   * - reroute (three attempts)
     - 3,201
   * - fill and final
     - 23

Top, runs F1a, F1b and F1
-------------------------

Synthesis of ``dalton_pol`` with ``NUM_SLICES`` = 8 gave 12,486 cells of the top's own logic (4.6% SLVT), against
11,276 in the six-slice build and the estimate of 16,000. The floorplan put the eight slices of ``pol_slice8`` in two
rows of four around the spine::

    floorplan: 8 slices of 129.33 x 115.56 um, core 561.60 x 277.56 um

The die is 563.76 x 279.72 um (157,695 um2, 2.02 to 1), with 10 um channels and a spine of 36 um plus the slices'
halos. The eight-slice design file builds slices 6 and 7 in a generate block (``g_slice67.u_slice6``), whose names
sort ahead of ``u_slice0``, and the released macro script placed the slices by name, so the first placement (run F1a)
put slices 6 and 7 at the north-west. It was stopped at its clock tree, and ``flow/derivative_top_macros.tcl`` now
gives each place of the released sequence to the slice of that number.

At placement, with ideal clocks, the grant and descriptor paths of the corner slices keep between +165 and +787 ps
(``make top8-spine``, placed)::

    spine: u_slice0 grants out            396.2 ps  u_slice0/grant_data[0] -> u_grant.g_slice[0].output_data[0]$_DFF_P_/D
    spine: u_slice0 descriptors in        706.0 ps  u_crossbar.g_slice[0].g_built.output_data[29]$_DFF_P_/QN -> u_slice0/desc_data[29]
    spine: u_slice3 descriptor ready out   165.1 ps  u_slice3/desc_ready -> _18295_/ENA
    spine: g_slice67.u_slice7 grants out   787.0 ps  g_slice67.u_slice7/grant_valid -> u_grant.g_slice[7].ready_out$_SDFF_PN0_/D

Run F1a's global route had no overflow but left setup at -652.9 ps before repair and -656.6 ps after, on the top's
scan output ``scan_out[34]``. Its chain ended at ``u_color.color_data[158]`` at the west end of the spine, about
400 um from the port, and the scan stitch had put the chain's output buffer at that flop, so the buffer drove the
whole distance (115.7 fF, 3.3 ns of slew at the port), a port net that repair did not buffer. Run F1b put the
buffers at their ports after the stitch (``flow/derivative_scan_stitch.tcl``), which met at placement, but the clock
tree stage walks each chain again in clock leaf order and leaves the buffer at the chain's new last flop, 420 um from
its port, and global route read -654.5 ps again. Run F1 keeps the buffers at their ports through that stage too
(``flow/derivative_top_cts.tcl``), so the long net is an inner one, which the stage's repair buffers.

.. list-table::
   :header-rows: 1

   * - figure, ``core_clk`` at SS
     - F1a, global route
     - F1, global route
     - F1, first extraction
     - F1, after the reroute
   * - worst setup (ps)
     - -656.6 (``scan_out[34]``)
     - -51.1 (``scan_out[32]``)
     - -38.4 (``u_slice4/scan_in[3]``)
     - -23.5 (``u_slice4/scan_in[3]``)
   * - worst hold (ps)
     - 
     - +4.1 (FF)
     - -21.2 (FF, ``u_color.color_data``)
     - +4.1
   * - overflow
     - 0
     - 0
     - 
     - 

The remaining setup misses at global route were all scan paths that cross the die in ``func`` mode: the scan
inputs of slices 0 and 4 (-39.1 to -19.4 ps), whose ports stand on the north edge east of the centre, and
``scan_out[32]``. The flow's own mode also times ``scan_en`` into the ``ring_clk`` registers' scan enables and into
clock-gate enables against the one-period bound of the crossings (-102.1 ps); sign-off's modes hold ``scan_en``
constant, so those paths exist only in the flow. Detailed routing ended with no violation in 47 min. The repair stage on
the first extraction changed 329 cells. The reroute of the repaired nets stopped on a pin without an access point
(DRT-1231) after each of its first two attempts, about 35 min each, on scan inputs of ``u_reg_master`` and
``u_response_fifo``, and routed on the third (106 min in all). On its extraction, before the hold stage, setup in the
flow's mode is -23.5 ps on ``u_slice4/scan_in[3]`` and hold +4.1 ps. The hold stage buffered the slice outputs whose
view slew exceeds 140 ps, gave seven clock nets the tree's double spacing (sinks up to 151.8 um from their driver)
and changed 213 cells. Its route was running when this record was written; fill, the final database, GDS, the
sign-off run, the own checks and the hand-off views were not reached.

The slice's scan inputs are the paths to close. Their ports stand on the north edge east of the centre, as released,
and the scan inputs of slices 0 and 4 lie up to 400 um away. The released flow's repair stage has not closed them
on its extraction, and the hold stage does not repair setup. The next step is the setup stage that the top ECO
already runs after its hold route (repair on the hold route's extraction, then a route of the changed nets), added
to the derivative's top.
