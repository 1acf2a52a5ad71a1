Release build: tile run 6 and top run 6
=======================================

Release 1.0 is commit 7e7f4af. Its design, constraints and flow files are
those of 7bef6c4, and the commits between change documents, the notes under
``tools/`` and one comment in ``flow/omu/eco.tcl``. The release build was one
uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` and then ``make
handoff``, from a fresh clone of 7e7f4af with an empty build folder (a real
folder on the build disk, no link), on the developer's machine with 15 cores
and nothing else running. Together they took 112 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - exit 0: tile SIGNOFF PASS (tile run 6), top SIGNOFF PASS (top run 6),
       both hot-spot runs pass, every own check passes; ``runs/signoff.csv``
       rewritten unchanged
     - 6,327 s (105 minutes): tile layout 1 minute, tile sign-off 40 minutes
       beside the top's layout (28), top sign-off 57, own checks 8
   * - ``make handoff``
     - exit 0: every view of both levels written and read back (18 files a
       level, listed with their hashes in each SHA256SUMS)
     - 389 s (6.5 minutes)

Timeline
--------

Taken from the build folder's file times.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - time
   * - synthesis of both levels
     - 11:18:23
     - 11:18:31
     - 8 s
   * - tile layout to GDS and its three timing views (8 threads)
     - 11:18:31
     - 11:19:36
     - 65 s
   * - tile sign-off (6 cores), tile run 6
     - 11:19:36
     - 11:59:30
     - 40 minutes
   * - tile hot spot (3 cores), beside it
     - 11:19:36
     - 11:37:32
     - 18 minutes
   * - top layout to the final DEF, GDS and abstract (8 threads)
     - 11:18:31
     - 11:46:47
     - 28 minutes, 16 of them in routing
   * - top hot spot (3 cores), after the top's GDS
     - 11:46:47
     - 12:09:30
     - 23 minutes
   * - top sign-off (11 cores), top run 6, after the tile's
     - 11:59:30
     - 12:56:16
     - 57 minutes
   * - own checks (scan shift, clock taps and tree, flat timing, floorplan,
       SLVT, four-state reset)
     - 12:56:16
     - 13:03:50
     - 8 minutes
   * - ``make handoff``
     - 13:03:51
     - 13:10:19
     - 6.5 minutes

Sign-off
--------

Tile run 6, ``signoff run -j 6 --record signoff/omu_tile.toml``::

    PASS  slack        30 of 30 items passed, 231 s
    PASS  clocks       10 of 10 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1929 s
    PASS  ir           2 of 2 items passed, 2144 s
    PASS  mutants      2 of 2 items passed, 2389 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS omu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top run 6, ``signoff run -j 11 --record signoff/omu.toml``::

    PASS  electrical   13 of 13 items passed, 692 s
    PASS  slack        42 of 42 items passed, 696 s
    PASS  lvs          7 of 7 items passed, 944 s
    PASS  ir           2 of 2 items passed, 2364 s
    PASS  routing      6 of 6 items passed, 2397 s
    PASS  clocks       16 of 16 items passed, 2413 s
    PASS  mutants      2 of 2 items passed, 3011 s
    PASS  drc          3 of 3 items passed, 3348 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS omu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clone, which has no lock beside it.
In the project, with the lock beside it, ``signoff run --only lock`` passes
for both levels (2 of 2 items each), on the same ``signoff/*.limits.toml``.
``--record`` rewrote ``runs/signoff.csv`` with the same 54 rows: the
committed file is unchanged.

Every figure of both runs is the same as that of tile run 5 and top run 5
(``omu_tile-5.rst``, ``omu-5.rst``), to the last digit that the runs print:

.. list-table::
   :header-rows: 1

   * - figure
     - tile run 6
     - top run 6
   * - setup WNS (SS)
     - +64.4 ps
     - +42.7 ps
   * - hold WNS (FF)
     - +9.5 ps
     - +7.0 ps
   * - power in the workload run (TT)
     - 4.735 mW
     - 62.196 mW
   * - IR drop, VDD / VSS
     - 0.075% / 0.081%
     - 0.79% (5.54 mV) / 1.26% (8.81 mV)
   * - die area (goal), cell area
     - 7,344.5 um2 (7,345), 4,658 um2
     - 137,626 um2 (137,630), 8,043 um2
   * - wire length
     - 0.172 m
     - 1.070 m
   * - timed endpoints, exceptions
     - 26,140, 4
     - 41,416, 21 (828 endpoints excepted)
   * - mutants (all, control)
     - 96.7%, 90%
     - 96.7%, 95%
   * - DRC, LVS
     - clean, clean
     - clean, clean

The mutants that survive are the same changes as in run 5: top 0 and 100,
tile 98 and 105, and tile 28, the change that run 5 numbered 27 (bit 1 of
lane 1's T3 buffer slot stuck at 0 where it is compared with slot 1). Why
its number moved was not traced; the RTL and the bench are those of run 5.
All five are shown equivalent in ``tb/README.rst``.

Own checks and hot spots
------------------------

All passed in the same ``make signoff``, with the same figures as in run 5:

* clock taps 2.5 / 3.2 / 3.6 ps apart at SS / TT / FF; tile clk pins 3.7 ps
  (SS) and 4.1 ps (FF); the top's registers 2.5 to 5.1 ps (SS) and 4.2 to
  8.0 ps (FF) ahead of each tile's flops;
* flat timing of all 59,103 registers: func SS +40.1 / +18.5 ps, func FF
  +242.9 / +8.7 ps, shift SS +257.9 / +18.5 ps, shift FF +577.9 / +8.7 ps
  (setup / hold);
* all 42 chains shift with no error; SLVT 205 of 28,238 cells in the tile
  (0.7%) and 6,121 of 58,110 at the top (10.5%); every floorplan item; the
  four-state reset run;
* tile hot spot 8.1547 mW, VDD 0.085%, VSS 0.083%; top hot spot 92.588 mW,
  VDD 0.94% (6.61 mV), VSS 1.73% (12.10 mV).

Hand-off
--------

``make handoff`` checked that both sign-off runs were made on the DEFs that
it hands off, wrote 18 files a level into ``build/handoff/omu_tile`` and
``build/handoff/omu`` with their hashes in ``SHA256SUMS``, and read each one
back with no failure: the GDS of each level (the top 741.96 x 185.49 um, 192
cell definitions; the tile 61.128 x 120.15 um), the LEF and Liberty models
in a fresh session with the platform, the netlists linked against them with
each corner's SPEF, and the SDC and activity files. The top's models give a
mean ``clk`` insertion of 383.5, 292.4 and 240.6 ps at SS, TT and FF and
``pclk`` 166.5, 127.5 and 105.5 ps, as in run 5.

Each Liberty model is written in a session with one corner loaded, so the
fast model keeps its own clock-to-output delays. Their first table entries
(the smallest load and slew) of the rising clock-to-output arcs, which
include the clock's path from the pin:

.. list-table::
   :header-rows: 1

   * - model
     - arcs
     - SS
     - TT
     - FF
   * - ``omu_tile``
     - 528
     - 347.4 to 710.4 ps
     - 252.7 to 513.2 ps
     - 198.6 to 405.3 ps
   * - ``omu``
     - 798
     - 420.6 to 980.0 ps
     - 305.6 to 758.2 ps
     - 239.5 to 629.8 ps

Pictures
--------

``make pictures ir-maps`` on this build folder redrew the layout pictures
and the IR maps of each rail in ``doc/`` byte for byte as committed.

What it settles
---------------

The earlier release build ran in two parts (tile run 5 from a clean build
at 6a140ae, top run 5 redone from the ECO at 7bef6c4 in a copy of that
build folder). This build needed neither part: from an empty folder, one
``make signoff`` signed off both levels and passed every own check, and
``make handoff`` built and read back every view.

What is closed with the release:

* One uninterrupted ``make signoff`` from an empty build folder signs off
  both levels and passes every own check, and ``make handoff`` after it
  builds and reads back every view (this build, 112 minutes).
* The top's clock tree matches by structure. It has three roots with one
  arm each and twelve taps, each behind the same four cells and wire lengths
  on M6 and M7, so the taps stay within 3.6 ps at SS, TT and FF after a trim
  judged at all three corners. Each tile clock pin is driven alike from its
  tap, and the band registers are delayed to the tiles' flops, so flat
  timing across the hierarchy passes in both modes (``omu-4.rst``).
* The constraints hold at every stage. The tiles' scan outputs are held at 0
  by case analysis in ``func`` rather than named by a false path, so the
  early run on the synthesized top passes with the tile's views built, and
  CI builds the views before that run (``ci.rst``).
* The ECO closes on its own. Hold at the port slices and slew on long nets
  are mended by scripted edits, and the closing route found nothing to
  open, so its rip-up loop did not run (top runs 4 to 6).
* Both levels are signed off on the hot-spot window on the final layouts,
  with IR maps per rail in ``doc/``.
* Every mutant that survives is shown equivalent in ``tb/README.rst``.
* CI passes in 918 s on the developer's machine, under the 20 minutes aimed
  at (``ci.rst``).
