Tile run 5: the release build
=============================

The tile of the clean build: ``make signoff`` from an empty build folder at
commit 6a140ae (top run 4). No input of the tile's run changed after that,
so the release build (top run 5) kept this run, as ``make signoff`` redoes
a level's run only when the content of its inputs changes. The tile's RTL, constraints
and flow are those of tile run 4, and the rebuild, pinned to 8 threads, gave
the same layout (the same figures to the last digit). The run was the first
whole run under the lock with the frozen outline as a goal on
``die_area_um2``, and the first with the bench that catches the six former
survivors (``tb/README.rst``). It took 54 minutes on 6 cores, beside the
top's layout::

    PASS  slack        30 of 30 items passed, 421 s
    PASS  clocks       10 of 10 items passed, 1713 s
    PASS  ir           2 of 2 items passed, 2854 s
    PASS  coverage     3 of 3 items passed, 2928 s
    PASS  bench        15 of 15 items passed, 2997 s
    PASS  drc          3 of 3 items passed, 3113 s
    PASS  mutants      2 of 2 items passed, 3206 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS omu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check is not applicable because the build ran in a copy of the
project with no lock beside it; the limits it would compare are the ones
that the run read from ``signoff/omu_tile.limits.toml``. In the project
itself, with the lock beside it, ``signoff run --only lock`` passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
   * - setup WNS, func SS / TT / FF
     - +64.4 / +235.3 / +325.0 ps
   * - hold WNS, SS / TT / FF (both modes)
     - +27.6 / +16.0 / +9.5 ps
   * - clock latency and skew of the port registers
     - 256.0 ps at SS, all 2,054 within 5.2 ps of their mean; slew 24.3 ps
       (TT)
   * - IR drop
     - VDD 0.523 mV (0.075%), VSS 0.567 mV (0.081%), limit 0.3%
   * - power (``u_tile0`` in the workload run, TT)
     - 4.735 mW
   * - die area (goal at most 7,345 um2)
     - 7,344.5 um2
   * - cells, cell area, utilisation
     - 21,413 by sign-off's count; 4,658 um2, 67.5%
   * - coverage; mutants (all, control)
     - 100% of 564 lines, 100% of 204 branches; 96.7% (29 of 30), 90%
       (18 of 20)
   * - router violations, DRC
     - 0, clean (258 rules on 36 of 91 windows)

The three mutants that survive are the ones that ``tb/README.rst`` shows to
be equivalent: 27 (buffer slot 3, which no record holds), 98 (the reset term
of a call queue entry's gate) and 105 (the T1 opener flag).

The release build (``release-1.0.rst``) rebuilt the tile from an empty build
folder at 7e7f4af: tile run 6 gave every figure of this run again, to the
last digit printed, with the survivor numbered 28 in place of 27.
