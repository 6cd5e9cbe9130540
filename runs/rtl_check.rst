RTL against netlist
===================

The sign-off command's rtl check compares the final netlist with the RTL register by register, from matching start
states, and settles what it cannot prove on random runs. In run S11 it failed with 3,044 of 4,521 slice registers
differing and 52 memory inputs, and in run T7 with two top outputs (``color_data[133]`` and ``color_data[155]``)
and 2,396 registers. The names of most of those registers were the same on both sides.

Cause
-----

Two things left registers without a partner, and a register without a partner starts apart from the other design
in every random run, so that whatever it feeds drifts apart too and never meets again through the memories.

- Synthesis keeps some RTL registers in another form: a bit that only ever loads 1 becomes a constant, copies of a
  sign bit and two flags with the same input and reset are merged into one register, and the descriptor FIFO's
  store, read as a memory, gets a copy of the read pointer inside its read port.
- The clock gates that synthesis infers from register enables opened on ``test_mode``. In the RTL those registers
  hold under their enables, so with ``test_mode`` high and ``scan_en`` low they loaded where the RTL held.

Probes
------

Each probe synthesized the slice with the flow's script, linked the netlist into a database without placement, and
ran ``signoff run ... --only rtl`` on it, so that one step took about four minutes. P0 reproduced run S11's figures
exactly on its synthesis.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - registers that differ
     - RTL and netlist registers without a partner
   * - P0
     - none (run S11's RTL and synthesis)
     - 3,044 of 4,521
     - 41 and 33
   * - P1
     - burst's constant bits, gates inferred on ``scan_en``
     - 1,844 of 4,498
     - 39 and 33
   * - P2
     - FIFO store as a packed array, offsets held as 7 bits
     - 1,820 of 4,500
     - 22 and 20
   * - P3
     - served flag and descriptor-last flag held once
     - 9 of 4,516 (``pick_service``)
     - 0 and 0
   * - P5
     - group_at[0] read from group_above[1]
     - 0 (rtl passes)
     - 0 and 0

A probe with ``test_mode`` held low as well (P4, on P3's netlist) still read the 9 registers of ``pick_service``,
so the last difference was not a test-mode one. The changes are listed in the specification (Changes after freeze)
and are in commit 3135a60. P5 passes with 74 compare points (the refill multipliers' products) resting on the random
runs, which the check states in a note.

The same synthesis of the top, with the slice as a block, passes the rtl check (probe P6: 11 crossbar points on
random runs), so the two top outputs followed from the gates and needed no RTL change.

After the change the slice's bench, coverage and mutant runs pass (15 of 15 bench items, mutants with survivors 15
and 24, out folder ``build/exp/slice_rtlchecks``). Whether the routed levels pass rtl is read from their own
sign-off runs (S14, T8).
