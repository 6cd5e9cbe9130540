Testbench, coverage and mutants
===============================

The top-level bench has twelve runs, which take about 21 s together on the six-slice build. Its figures come from
``signoff run signoff/dalton_pol.toml --only lock,design,bench,coverage,mutants`` at commit 0113fee, and the
eight-slice build passes the ``malformed``, ``latency`` and ``workload`` runs from ``designs/dalton_pol_eight.json``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``bench_desc_rate_mps``
     - 450
   * - ``bench_grant_gbps``
     - 230.4
   * - ``bench_color_latency_cycles``
     - 9
   * - lines and branches covered
     - 99.8% and 99.1%
   * - mutants caught, all draw, top and slice
     - 28 and 29 of 30 (the first draw caught 22 and 25)
   * - mutants caught, control draw, top and slice
     - 19 and 19 of 20

The first mutant runs left survivors that only one slice copy showed, because each mutant lands in one random copy
and the directed tests ran on one slice. The calendar, grant and state checks now run on every slice, with a parked
entry that crosses word 255, an interval-one service over a whole revolution, held grants on all slices, IDLE drops
in every group of sixteen services, register answers under full descriptor load, the refresh bound read from
``BUCKET`` words, and a descriptor against a debit at each of 24 offsets with the backlog near its limit.

Survivors that remain, and why:

- ``pol_pending_pick`` (the round-robin pick of waiting services): several services wait together only while a
  reschedule holds the search, and the documents do not fix a grant order that the bench could check without false
  failures.
- ``pol_reg_master`` reset value of the discard flag: a ring reset of minimum length holds the response FIFO's write
  side in reset longer than a slice takes to answer, so no stimulus within the specification reaches it.
- ``pol_mem_clear`` address bit 1 inverted: the clear still writes every word, in another order, and ends at the same
  cycle. It is most likely equivalent but was not proved.
- ``pol_wheel_search`` reload of the found word in the second search cycle (control draw): the register is no longer
  read then. It is most likely equivalent but was not proved.
