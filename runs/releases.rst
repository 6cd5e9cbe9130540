Releases
========

Each release is one commit at which the design, the run records (``runs/signoff.csv``) and an empty
``signoff/pending`` agree.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - levels and runs
     - kit
   * - 1.0
     - f30237c
     - ``pol_slice`` (run S15) and ``dalton_pol`` (run T12), six slices
     - installed
   * - 1.0, kit update
     - f30237c
     - ``pol_slice_eco`` (run K1d) and ``dalton_pol_eco`` (run K4), ECOs on S15 and T12
     - updated
   * - 1.1
     - 77fb64a
     - ``pol_slice8`` (run E1) and ``dalton_pol8`` (run F2), eight slices
     - updated, from synthesis on

An earlier version of the README named commit eb15e9e for release 1.0. It holds the same design and scripts, but its
pending list still held two rows (one of them saying that release 1.0 was not made) and its run records the ECO
figures of run K3.

Building an earlier release
---------------------------

Release 1.1 builds its eight-slice levels with the released stage scripts, run through a loader of the updated
kit, and five stages that edit the routed top (setup, ECO, clock, supply and flat ECO stages). Those scripts left
main with the flow of release 1.2, so release 1.1 builds from its own commit::

    git checkout 77fb64a
    make kit-update
    make -j2 signoff8     # both levels to GDS, both sign-off runs, the own checks
    make handoff8         # its hand-off views

At these commits the KLayout technology rule of a level does not make the level's folder, so under ``make -j2`` on an
empty build folder it can run first and stop on a missing folder: make the folders first (``mkdir -p
build/pol_slice8 build/dalton_pol8``, and ``build/pol_slice build/dalton_pol`` for release 1.0).

Main builds the six-slice levels and their ECOs from the current RTL; as released, they build from their release
commit.

Clean-checkout runs
-------------------

Release 1.0 at the installed kit: ``make signoff``, run once from a clean checkout of commit 5d5b2d0 (75 min 7 s),
ended SIGNOFF PASS on slice run S15 (27 checks) and top run T12 (28 checks), and the own checks passed. ``signoff
run --release`` passed on T12 (30 checks) and S15 (29 checks).

Release 1.0 at the updated kit (run R1): ``make kit-update kit-check eco-slice eco-top eco-own-checks`` in a clean
clone of commit 2ce95b7, beside the frozen levels, ended with exit status 0 after 4 h 51 min on a machine shared with
the derivative. Every database it wrote equals K1d's and K4's byte for byte (netlists, DEF, LEF, Liberty, final
databases; the extractions after their date line, the GDS files but for their time stamps), and its ECO reports and
own checks repeat their figures (run record Kit update by ECO, section Rebuild by make from a clean checkout).

Release 1.1 (run C1): ``make signoff8`` from a clean clone of 77fb64a with the locked limits beside it, 7 threads a
stage and 6 jobs a sign-off run, ended with exit status 0 after about 11 h 20 min of wall time in three parts, since
a working session's stop ends a run and ``make`` starts again from the last finished stage. Both levels ended SIGNOFF
PASS (28 and 29 checks, the lock among them) and left ``runs/signoff.csv`` unchanged, every item of both sign-off
reports equals that of runs E1 and F2, and the own checks printed the recorded results. The top's final database,
DEF and netlist are equal byte for byte to run F2's, and its GDS differs only in date stamps (run record
Eight-slice derivative, section Sign-off target from a clean checkout).

The mended eight-slice block (run C2): ``make signoff8`` from a clean clone of commit 1009703 with the locked limits
beside it, 7 threads a stage and 6 jobs a sign-off run, ended with exit status 0 after 4 h 35 min 56 s in one part,
with no other layout run on the machine. Both levels ended SIGNOFF PASS (28 and 29 checks) with the items of runs
E5 and F6 and left ``runs/signoff.csv`` unchanged; the final DEF and netlists of both levels and the slice's views
equal E5's and F6's byte for byte, and the own checks printed the recorded results (run record RTL mends after
release 1.1, section Sign-off target from a clean checkout).

Every level that ``runs/signoff.csv`` records (run C4): ``make -j2 signoff`` from a clean clone of commit c2e4232,
with the locked limits beside it, in a memory control group of 22 GiB without swap on 8 of the machine's 15 cores,
as a machine of 8 cores and 23 GB has them, with an empty home folder. At that commit only the routers took the
lock. They ran one at a time: ``pol_slice8``'s detailed route waited for ``pol_slice``'s, whose log gives a peak of
14,303 MB (``pol_slice8``'s detailed route and route: 13,899 and 14,252 MB). After 3 h 59 min the slice ECO's
detailed route (4 threads, 12.1 GB resident) ran beside ``pol_slice8``'s sign-off run (about 10 GB: the command's
Python and its own openroad), the group reached its limit, and the kernel's out-of-memory killer ended the router.
make finished the running sign-off run and exited with status 2 after 4 h 28 min. Two sign-off runs had ended:

- ``pol_slice8``: SIGNOFF PASS, 29 checks, wire length 234,643 um as recorded for run E5.
- ``pol_slice`` on the mended RTL: SIGNOFF FAIL on the record check alone (28 checks passed). Its figures
  against release 1.0's record: bench cycles 58,162 against 15,891 (the current bench), power 43.09 mW against
  40.24 mW (bound 0.80), wire length 252,255 um against 262,638 um (bound 5,250). Its setup slack, +18.9 ps
  against +22.9 ps, and its hold slack, +7.3 ps against +4.3 ps, lie within their bounds, and so do the cells,
  31,801 against 32,036.

``dalton_pol``, both ECO levels and ``dalton_pol8`` were not reached. The mend that followed (commit c761cf3) has the
sign-off runs and own-check sets take the lock too. Run C5 was ``make -j2 signoff`` from a clean clone of c761cf3
in the same conditions. Its first part ran 1 h 4 min and was stopped by a TERM signal to make at a working session's
end, during ``pol_slice8``'s detailed route. A second part was started in the next working session; that session's
machine was stopped while it ran, and the build folder went with it, so C5 ended unfinished and none of its
databases or logs remain.

Run C6 is ``make -j2 signoff`` from a clean clone of c761cf3 on a new machine, in the same conditions (a memory
control group of 22 GiB without swap, 8 of the machine's 15 cores, an empty home folder). Its first part ran 5 h
2 min and was stopped by a TERM signal to make at a working session's end, during the slice ECO's detailed route
(4 threads, 100 min in by then and in its final passes), with ``pol_slice``'s sign-off run waiting for the lock and
``dalton_pol``'s floorplan and scan swap stages done; make goes on from the last finished stage. Finished by then: ``pol_slice`` to its
GDS, ``pol_slice8`` to its routed database, and the slice ECO to its global route. No sign-off run had started, so
no level has a verdict from C6 yet. The jobs that take the lock ran one at a time, and the kernel's out-of-memory
killer ended nothing. The group's memory, sampled every 30 s, peaked at 17.4 GB (15.7 GB resident), 3 h 3 min in,
while ``pol_slice8``'s route (13.5 GB) ran beside stages that do not take the lock (the slice ECO's global route);
``pol_slice``'s detailed route log gives a peak of 14,098 MB, and the slice ECO's 12,050 MB.

Records of the six-slice levels on main's RTL (run M1). Main builds the six-slice levels and their kit ECOs from the
mended RTL and the current bench, but ``runs/signoff.csv`` held release 1.0's figures for them, written from the RTL
and bench before the mends, so their sign-off runs could not pass the record check (``pol_slice`` failed it alone in
C4). Run M1 built them from a clean clone of commit e964bd9 at the pinned threads, on the whole machine (15 cores,
48 GiB, without the control group of runs C4 to C6, and with up to three jobs side by side), and ran each level's
sign-off run at 6 jobs with ``--record``, so that it wrote the level's row instead of comparing it. The commands
were ``make signoff-slice SIGNOFF_FLAGS=--record``, then ``make top`` and ``make eco-slice`` side by side, then
``signoff run signoff/NAME.toml -j 6 --record`` for each, and ``make own-checks``:

- ``pol_slice`` (run S16): SIGNOFF PASS, 27 checks passed, record not compared; its lock check was not applicable,
  since the locked limits were not yet beside the clone. Its figures equal C4's (setup +18.9 ps, hold +7.3 ps,
  power 43.09 mW, wire length 252,255 um, bench cycles 58,162). A second run, with the locked limits beside the
  clone and comparing with the row just written: SIGNOFF PASS, 29 checks passed, record (18 of 18 items) and lock
  among them.
- ``dalton_pol`` (run T13, on S16's views): SIGNOFF PASS, 29 checks passed, levels and lock among them, record
  written: setup +21.1 ps at SS, hold +9.9 ps at FF, clock slew 34.9 ps at TT, static drop 1.46%, power 263.5 mW,
  wire length 345,324 um.
- ``make own-checks`` on S16 and T13 exited 0 in 21 min: flat setup +17.8 ps at SS and hold +7.1 ps at FF in func
  mode (+91.1 and +10.4 ps in shift mode), flat insertion 468.9 ps and skew 95.8 ps, the slice's own skew 63.5 ps,
  SLVT 6.3% of all cells, slice utilization 55.0%, widest channel 10.04 um, all 32 scan chains flushed, and the reset
  check passed.
- ``pol_slice_eco`` (run K5, the ECO of S16 onto the updated kit): SIGNOFF PASS, 29 checks passed, frozen and lock
  among them, record written: setup +12.4 ps at SS, hold +8.4 ps at FF, clock slew 51.5 ps at TT, power 43.31 mW,
  wire length 253,726 um. Its ECO report gives 3,800 cells added, 1,836 removed, 2,716 resized and 1,052 moved
  against S16, and 31,078 nets routed again.
- ``dalton_pol_eco`` was not reached: its ECO needs T13 and K5's views, and its stages take about three hours more
  (rebuild R1). ``make eco-top`` was started on T13 and K5 beside K5's sign-off run: its replace and global route
  stages ended (5 s and 1.5 min), and its detailed route was stopped by a TERM signal after 18 min, at the working
  session's end, so that no run was left going.
  Its row still holds release 1.0's figures (run K4), from the RTL and bench before the mends, so its sign-off run
  from main is expected to fail the record check, and the eco own-check set was not run on the mended levels.

Each row was committed after its run. The routed pictures are
``runs/pol_slice_m1_routed.png`` and ``runs/dalton_pol_m1_routed.png``, made by the flow's picture rule from S16's
and T13's final databases.

Stage times
-----------

Stage times vary with the machine's load. Each level pins its thread count, so that a rerun repeats exactly.

.. list-table::
   :header-rows: 1

   * - level
     - threads
     - stage times
     - run
   * - ``pol_slice``
     - 8
     - detailed route 30 min, reroute 18 min
     - S15
   * - ``dalton_pol``
     - 8
     - detailed route 31 min, reroute 10 and 27 min (two attempts), hold route 28 min; ``make signoff`` from the
       hold stage on, with both sign-off runs and the own checks, 75 min
     - T12
   * - ``pol_slice_eco``
     - 4
     - global route 5 min, detailed route 85 min, reroute 34 min
     - rebuild R1, shared with the derivative
   * - ``dalton_pol_eco``
     - 8
     - detailed route 55 min, reroute 28 min, hold route 27 min, setup route 25 min
     - rebuild R1, shared with the derivative
   * - ``pol_slice8``
     - 7
     - synthesis to placement 4 min, tree 4 min, global route 8 min, detailed route 55 min, reroute 75 min (three
       attempts); 148 min of stages; sign-off run 19 to 20 min at 6 jobs
     - C1, shared with other runs
   * - ``dalton_pol8``
     - 7
     - synthesis to placement 4 min, tree 8 min, global route 3 min, detailed route 56 min, reroute 147 min (three
       attempts), routes of the hold and setup stages 55 min, of the ECO stage 50 min, of the clock and supply
       stages 44 min, route of the flat ECO stage 40 min; 413 min of stages; sign-off run 50 min at 6 jobs, own
       checks 24 min
     - C1, shared with other runs
   * - ``pol_slice8``, mended RTL
     - 7
     - synthesis to placement 3 min, tree 3 min, global route 5 min, detailed route 42 min, repair 1 min, route 22
       min (one attempt); 77 min of stages; sign-off run about 22 min at 6 jobs
     - C2
   * - ``dalton_pol8``, mended RTL
     - 7
     - synthesis to placement 4 min, tree 5 min, global route 3 min, detailed route 56 min, repair 1 min, route 52
       min (one attempt), fill and input Vt stage 1 min; 123 min of stages; sign-off run 52 min at 6 jobs, own
       checks 22 min
     - C2
   * - ``pol_slice``, mended RTL
     - 8
     - detailed route 48 min (its log), reroute 49 min, on 8 cores; sign-off run 29 min at 6 jobs, beside the
       slice ECO's detailed route
     - C4
   * - ``pol_slice8``, mended RTL
     - 7
     - detailed route 46 min, route 29 min, on 8 cores; sign-off run 41 min at 6 jobs, beside the slice ECO's
       detailed route until the kernel ended that
     - C4
   * - ``pol_slice8``, mended RTL
     - 7
     - detailed route 53 min, repair 3 min, route 28 min (one attempt), on 8 cores, one locked job at a time
     - C6
   * - ``pol_slice_eco``
     - 4
     - global route 7 min; detailed route unfinished after 100 min, on 8 cores
     - C6
   * - ``pol_slice``, mended RTL
     - 8
     - synthesis to placement 3 min, tree 3 min, global route 5 min, detailed route 42 min, repair 1 min, reroute
       48 min (three attempts, two stopped on DRT-1231); 105 min of stages to its views; sign-off run 19 min at 6
       jobs, beside the top's and the slice ECO's stages
     - M1 (S16), whole machine
   * - ``dalton_pol``, mended RTL
     - 8
     - floorplan to placement 6 min, tree 2 min, global route 2 min, detailed route 40 min, repair 1 min, reroute 31
       min (one attempt), hold 1 min, hold route 53 min; 136 min of stages; sign-off run 42 min at 6 jobs
     - M1 (T13), whole machine
   * - ``pol_slice_eco``, mended RTL
     - 4
     - replace under 1 min, global route 6 min, detailed route 105 min, repair 1 min, reroute 52 min (two attempts,
       the first stopped on DRT-1231 after 11 min); 168 min of stages to its report and views
     - M1 (K5), whole machine

A sign-off run of a slice takes about 25 min at six jobs and one of a top about 45 min, most of it DRC. On another
machine, with eight threads each, the slice's detailed route took 81 min and the top's 88 min, and each reroute
repeated most of that.
