Top run 5: the release
======================

The layout of top run 4 with the ECO's slew step (``runs/omu-4.rst``), from
commit 7bef6c4. ``make signoff SIGNOFF_FLAGS=--record`` ran in a copy of
run 4's build folder: the content stamps redid the top from its ECO stage
(ECO, closing route, tap trim, GDS, abstract) and kept the tile's run of
tile run 5, none of whose inputs had changed. The stages before the ECO are
those of the clean build of run 4 at 6a140ae, whose inputs are the same at
7bef6c4.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure (the flow's own estimate at SS unless named)
   * - tree
     - taps 6.0 ps apart, bands within -6.5 to +2.1 ps of their target
   * - route
     - setup +23.1 ps, hold +9.8 ps on global-route wires
   * - ECO
     - taps 5.6 ps apart on the flow's extraction; hold repair as in run 4;
       slew: 48 nets buffered halfway, then 1; hold at the port slices: 23
       ends buffered, then 2; setup +44.0 ps, hold +4.8 ps
   * - closing route
     - 2 port buffers (``hit_data[572]``, ``hit_data[574]``); the router's
       check listed no violation, so no wire was removed
   * - tap trim
     - 8 flavour swaps; predicted spread 2.4, 3.2 and 3.6 ps at SS, TT, FF
       from 5.2, 5.3 and 5.2 ps

Sign-off
--------

``signoff run -j 11 --record signoff/omu.toml``, 93 minutes beside the two
hot-spot runs::

    PASS  electrical   13 of 13 items passed, 1004 s
    PASS  slack        42 of 42 items passed, 1009 s
    PASS  lvs          7 of 7 items passed, 1516 s
    PASS  ir           2 of 2 items passed, 2999 s
    PASS  clocks       16 of 16 items passed, 3272 s
    PASS  routing      6 of 6 items passed, 3459 s
    PASS  mutants      2 of 2 items passed, 4230 s
    PASS  drc          3 of 3 items passed, 5577 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS omu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable because the build ran in a copy of the
project with no lock beside it; the run read the limits from
``signoff/omu.limits.toml``. In the project itself, with the lock beside it,
``signoff run --only lock`` passes for both levels (2 of 2 items each).

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 5
   * - setup WNS, func SS / TT / FF
     - +14.0 / +176.8 / +240.3 ps
     - +42.7 / +184.8 / +248.1 ps
   * - hold WNS, SS / TT / FF (func and shift alike)
     - +16.9 / +17.4 / +9.2 ps
     - +13.9 / +12.2 / +7.0 ps
   * - worst slew, limit 320 ps at SS
     - passed
     - 272.9 ps at ``load_slew9893/A``
   * - clock latency and skew of the top's registers (SS)
     - 419 ps, 108.9 ps; port registers within 42.6 ps
     - 428.1 ps, 55.2 ps; all 2,507 port registers within 11.2 ps
   * - power in the workload run (TT)
     - 62.5 mW
     - 62.2 mW, of which the eight tiles 37.9 mW
   * - IR drop, with the tiles' power
     - 9.16 mV, 1.31%
     - VSS 8.81 mV (1.26%), VDD 5.54 mV (0.79%); limit 2.1%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - die area (goal at most 137,630 um2)
     - 137,626 um2
     - 137,626 um2
   * - cells
     - 32,687 logic cells, 203,991 at both levels
     - 32,687 logic cells, 58,110 placed, 203,991 at both levels
   * - cell area, utilisation
     - 8,075 um2, 50.2%
     - 8,043 um2, 50.1%
   * - coverage and mutants of the top
     - 98.6%, 97.5%; 90% and 80%
     - 98.6%, 97.5%; 96.7% and 95%
   * - wire
     - 1.115 m, 983,552 vias
     - 1.070 m, 921,925 vias

The tightest hold is the port path from ``hit_data[75]`` into column 0's
port slice (+7.0 ps at FF). The mutants that survive are top 0 and 100, both
shown equivalent in ``tb/README.rst``.

Own checks and hot spots
------------------------

All ran in the same ``make signoff``, after the level runs:

* ``make check-clock-taps``: the 12 taps 2.5 ps apart at SS, 3.2 ps at
  TT, 3.6 ps at FF.
* ``make check-clock-tree``: taps 2.5 ps (SS) and 3.6 ps (FF) apart, tile
  clk pins 3.7 and 4.1 ps; the top's registers' mean 2.5 to 5.1 ps (SS) and
  4.2 to 8.0 ps (FF) ahead of each tile's flops, whose insertion from the
  pin is 260.6 to 261.8 ps at SS with 14.3 ps of skew.
* ``make check-flat-timing`` (all 59,103 registers, both levels' sign-off
  netlists and parasitics): func SS setup +40.1 ps, hold +18.5 ps; func FF
  setup +242.9 ps, hold +8.7 ps; shift SS +257.9 / +18.5 ps; shift FF
  +577.9 / +8.7 ps.
* ``make scan-check``: all 42 chains shift without an error, the 4 of the
  tile alone and the 38 of the top with the tiles' netlists inside.
* ``make check-slvt``: 205 SLVT cells of 28,238 in the tile (0.7%), 6,121
  of 58,110 at the top (10.5%), limit 25%.
* ``make check-floorplan``: every item passes (outline, channels of
  9.72 um, pin edges, tile placement, the top's 6 chains as planned and all
  32 tile chains reaching their scan_out ports).
* ``make bench-4state``: the reset run passes in four states.
* ``make hotspot-power`` and ``make tile-hotspot-power``: see
  ``omu-hotspot.rst`` and ``omu_tile-hotspot.rst`` (top 1.73%, tile 0.085%).

Hand-off
--------

``make handoff`` ran once after that ``make signoff``, in the same build
folder, in 11 minutes. It checked that both sign-off runs were made on the
DEFs it hands off, wrote 18 files a level into ``build/handoff/omu_tile``
and ``build/handoff/omu`` (225 and 774 MB) with their hashes in
``SHA256SUMS``, and read every view back with no failure: the GDS of each
level in KLayout (the top 741.96 x 185.49 um with 192 cell definitions and
the tile's layout in all eight copies), the LEF and the three Liberty models in a fresh session with the
platform, and the netlists linked against them with each corner's SPEF,
both SDC files and both activity files. The top's models give a mean
``clk`` insertion of 383.5, 292.4 and 240.6 ps at SS, TT and FF from the pin
with no driver in front of it, and ``pclk`` 166.5, 127.5 and 105.5 ps.

After the release
-----------------

The only later change to a flow input is a comment in ``flow/omu/eco.tcl``.
The ECO stage, run again with it on run 5's routed database, wrote a DEF
identical to run 5's byte for byte (the same SHA-256).

The release build (``release-1.0.rst``) then ran ``make signoff`` and
``make handoff`` once from an empty build folder at 7e7f4af: top run 6 gave
every figure of this run again, to the last digit printed.
