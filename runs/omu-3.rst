Top run 3: the closed layout
============================

The layout of top run 2 with the closing route stage added after the ECO
(``flow/omu/close.tcl``), then the tap trim. The stage found two ports whose
nets reached logic with no buffer (``hit_valid[0]``, whose buffer timing repair
in placement had taken out, and ``hit_data[574]``), buffered them and routed
them; the router's call that wired the two buffers also opened the five
shorts that the ECO had left, so the stage's rip-up loop found nothing to do.
Fill and decap went back in after the route. On the same ECO database
without the port buffers, the rip-up loop (removing the wires of the nets
that the router's report names, then routing again) closed the route in two
calls.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (the flow's own estimate at SS)
   * - closing route
     - 2 port buffers, 0 router violations; setup -0.6 ps, hold -0.5 ps
   * - tap trim
     - 9.7 to 2.4 ps with nine flavour swaps (the same swaps as in run 2)

Sign-off
--------

The whole run, ``signoff run --record signoff/omu.toml`` (81 minutes on 14
cores), passed every check and wrote the top's figures to
``runs/signoff.csv``; the levels check read tile run 4, which passes on the
same tile GDS and RTL::

    PASS  electrical   13 of 13 items passed, 828 s
    PASS  slack        42 of 42 items passed, 836 s
    PASS  lvs          7 of 7 items passed, 1587 s
    PASS  ir           2 of 2 items passed, 2680 s
    PASS  routing      6 of 6 items passed, 3381 s
    PASS  clocks       16 of 16 items passed, 3395 s
    PASS  mutants      2 of 2 items passed, 4074 s
    PASS  drc          3 of 3 items passed, 4864 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS omu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
   * - setup WNS, func SS / TT / FF
     - +14.0 / +176.8 / +240.3 ps
   * - hold WNS, func SS / TT / FF (shift the same at FF)
     - +16.9 / +17.4 / +9.2 ps
   * - clock latency and skew of the top's registers (SS)
     - 419 ps, 108.9 ps; port registers within 42.6 ps of their mean
   * - power in the workload run
     - 62.5 mW, of which the eight tiles 37.9 mW
   * - IR drop, worst rail, with the tiles' power
     - 9.16 mV, 1.31% (the top's share is 2.1%); maps in
       ``doc/omu_VDD.png`` and ``doc/omu_VSS.png`` (``make ir-maps``)
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - cells
     - 32,687 logic cells at the top, 203,991 at both levels
   * - coverage and mutants of the top
     - 98.6% of lines, 97.5% of branches; 90% and 80% of mutants caught
   * - wire
     - 1.115 m, 983,552 vias

Own checks on this layout
-------------------------

* ``make check-clock-taps``: PASS, the nine taps 2.4 ps apart at SS.
* ``make scan-check``: all 38 chains of the top (with the tiles' netlists
  inside) and the tile's 4 shift without an error.
* ``make check-slvt``: 9.7% of the top's 58,580 cells are SLVT (limit 25%).
* ``make check-flat-timing`` (top 3 with all eight tiles of tile 4 and their
  parasitics): hold passes in both modes at SS and FF (+21.4 and +9.3 ps);
  setup passes but for func SS, where three hit-port paths miss by up to
  13.4 ps (TNS -35.6 ps). The flat session counts the hit ports' 400 ps from
  the mean clock arrival of all 59,103 registers (474.5 ps), most of them in
  the tiles; the capturing port-slice flops of columns 2, 6 and 7 are
  clocked at 381.3 ps. The top's own run counts from its own registers and
  passes. **Missed**, listed in ``signoff/pending``.
* ``make check-clock-tree``: the taps are 2.3 ps apart at SS but 26.8 ps at
  FF (north tap 113.0 ps against 132.8 to 139.9 ps), as the trim balances
  at SS alone; u_tile1's clock pin is 30 ps behind its tap, where the tree
  builder put a leaf buffer, so the tile clock pins are 30.2 ps apart at SS;
  the top's flops run 25 to 55 ps ahead of the tiles' flops. **Missed**,
  listed in ``signoff/pending``.
