Tile run 2: layout checks clean
===============================

The tile was rebuilt with the fixes of run 1: a port buffer behind each scan
output's ``test_mode`` gate, hold repaired at SS and FF together in the clock
tree and routing stages, scan inputs timed for hold, and the tile field of the
records listed as unread. Every check of the layout passed::

    PASS  structure    7 of 7 items passed        note: unread inputs that are listed: 6
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing, drc, lvs, grid, placement, power, ir
    FAIL  coverage     branches 89.216 % (at least 90), 182 of 204 covered
    FAIL  mutants      all 66.667 % (at least 85); control 50 % (at least 70)
    SIGNOFF FAIL omu_tile (not signed off): 24 passed; failed: coverage, mutants

Hold repair at FF cost 349 buffers at routing and raised utilisation from
63.4% to 67.5%. Setup lost 12 ps at SS and still has 64 ps to spare.

Coverage and mutants belong to the testbench. They now stand in
``signoff/pending``, which was written after this run had started, so the run
still reads FAIL. This run wrote the tile's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS, func SS / TT / FF
     - +76.4 / +242.8 / +330.3 ps
     - +64.4 / +235.3 / +325.0 ps
   * - hold WNS, func SS / TT / FF
     - +14.3 / +1.8 / -4.0 ps
     - +27.6 / +16.0 / +9.5 ps
   * - hold WNS, shift SS / TT / FF
     - -31.8 / -27.9 / -23.0 ps
     - +27.6 / +16.0 / +9.5 ps
   * - TNS
     - 0
     - 0
   * - clock latency SS, skew, slew
     - 236 ps, 11.9 ps, 27.8 ps
     - 256 ps, 13.5 ps, 24.3 ps
   * - router violations, DRC rules broken
     - 0, 0
     - 0, 0 (26,955 stock markers)
   * - IR drop VDD / VSS
     - 0.571 / 0.542 mV (0.082%)
     - 0.523 / 0.567 mV (0.081%)
   * - power
     - 4.62 mW
     - 4.74 mW
   * - cell area, utilisation
     - 4,375 um2, 63.4%
     - 4,658 um2, 67.5%
