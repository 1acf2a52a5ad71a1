Tile run 3: only the pending list fails
=======================================

The same tile layout as run 2, run again once the testbench had grown its
hot-spot and random-ownership runs and its coverage. This run overlapped the
top's first sign-off, so two whole runs shared the machine for about half an
hour. Coverage and mutants now pass, so the rows that run 2 had put in
``signoff/pending`` failed as empty and were removed::

    FAIL  coverage     fail pending/branches: nothing fails under the pending row omu_tile:coverage:branches: remove the row
    FAIL  mutants      fail pending/all: nothing fails under the pending row omu_tile:mutants:all: remove the row
                       fail pending/control: nothing fails under the pending row omu_tile:mutants:control: remove the row
    FAIL  record       fail listed: 9 figures are not in runs/signoff.csv (--record writes them):
                       bench_fill_bus_busy_pct_hotspot_east, bench_hits_per_cycle_hotspot_west, ...
    SIGNOFF FAIL omu_tile (not signed off): 24 passed; failed: coverage, mutants, record

Every check of the layout passed with the figures of run 2. The record check
wants the bench's new figures in ``runs/signoff.csv``, which the next run with
``--record`` writes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
   * - setup WNS, func SS / TT / FF
     - +64.4 / +235.3 / +325.0 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +27.6 / +16.0 / +9.5 ps
   * - DRC, router violations
     - 0, 0
   * - IR drop
     - 0.567 mV (0.081%)
   * - power (``u_tile0`` in the workload run)
     - 4.73 mW
   * - lines, branches, mutants, control mutants
     - 100%, 100%, 96.7%, 85%
   * - hits per cycle: workload, random ownership, hot spot west / east
     - 8, 1.61, 5.40 / 4.17
