Top run 2: the top rebuilt from the frozen RTL
==============================================

The top was synthesised again from the frozen RTL (the tile's netlist came out
byte for byte the same, so the signed-off tile layout of run 4 stands) and
taken through every flow stage on the tile's views: floorplan, placement,
clock tree, routing, the ECO on the routed database and the new tap trim.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure (the flow's own estimate at SS)
   * - synthesis
     - 32,735 cells, 8,183 registers
   * - placement
     - 48.9% of the core with the tiles; setup +68.0 ps, hold +11.4 ps
   * - clock tree
     - taps 6.0 ps apart on placement estimates; setup +7.3 ps
   * - routing
     - setup +4.3 ps, hold +10.0 ps; no routing violation
   * - ECO
     - taps 29.5 ps apart on the router's extraction, 3.5 ps after resizing
       the trunk; 7 hold ends below zero (-1.7 ps at worst), 618 hold buffers;
       setup +13.1 ps; **5 shorts left** by the detailed route
   * - tap trim
     - 9.7 ps on the sign-off extraction, 2.4 ps after nine flavour swaps

Two ECO settings were changed on the way, and both are in the committed
script:

* With a hold margin of 5 ps the repair placed 928 buffers, and the detailed
  route had not closed after 35 minutes (5 to 15 violations at each restart).
  It was stopped; a margin of 2 ps placed 618.
* The slew repair that followed the hold repair had never run. On the routed
  top it found 68 slew misses but inserted 4,649 buffers and resized 2,250
  cells; the route then stopped with 4,507 violations and setup at -10.2 ps.
  It was taken out, and slew is left to sign-off.

The five shorts that the ECO's route left lie where the fill data bus enters
tiles 3 and 4 beside the north tap (x 376 to 381 um, y 158 to 177 um), with
more nets than tracks. The routing stage's global route had warned of that
place: no gcell edge was short of tracks, but 8% of the die asked for more
than detailed routing can fill, up to 142% near (345.4, 176.7) um. Further calls of the router from those wires ended
each with 5 to 15 violations. This run's layout keeps them; the closing route
stage that came after it closed the route (top run 3).

The tap trim chose its swaps one at a time at first and kept the 9.7 ps,
because one flavour step moves the taps behind a cell by 5 to 11 ps. It now
scores all 2^17 sets of swaps of the trunk's 17 cells by the measured effect
of each and applies the best.

Sign-off
--------

The whole run (``signoff run signoff/omu.toml``, 85 minutes on 12 cores)
read the ECO's layout after the tap trim, and failed on three faults of that
layout and on its missing record row::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: hit_valid[0]
    FAIL  lvs          6 of 7 items passed
            fail shorts: 5 shorts: _10698_ to net1397, _04013_ to net32304, net1818 to net1851, net1959 to net9423, net1523 to net7582
    FAIL  routing      4 of 8 items passed
            fail rules/Short/M6: 3 in routing/violations.txt: _04013_ and net32304 at 380.344 176.528 um, ...
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for omu: run once with --record, and commit it
    SIGNOFF FAIL omu (not signed off): 26 passed; failed: routing, lvs, electrical, record

Every other check passed: lock, size, structure, design, placement,
crossings, equiv, rtl, grid, parasitics, corners, bench, macros, power,
coverage, gatesim, constrained, exceptions, sdc, mutants and goals. The
pending rows of top run 1 had been taken out before this run, and none of
those checks failed. The record row is written by a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
   * - setup WNS, func SS / TT / FF
     - +16.4 / +177.5 / +240.4 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +19.2 / +17.4 / +9.2 ps
   * - clock latency and skew of the top's registers (SS)
     - 419 ps, 107 ps; port registers within 42.6 ps
   * - power in the workload run
     - 62.5 mW, of which the eight tiles 37.9 mW
   * - IR drop, worst rail, with the tiles' power
     - 9.16 mV, 1.31% (the top's share is 2.1%)
   * - cells
     - 32,687 logic cells at the top, 203,991 at both levels
   * - wire
     - 1.115 m, 982,688 vias; 5 router violations
