Top run 4: a clock tree that matches by structure
=================================================

Top run 3 signed off, but two of the project's own checks missed on it
(``runs/omu-3.rst``): the taps were 2.3 ps apart at SS and 26.8 ps at FF, one
tile's clock pin sat behind a leaf buffer 30 ps late, and the band registers
ran 25 to 55 ps ahead of the tiles' flops, so that flat timing missed three
hit-port paths by 13.4 ps. The causes were in the tree, not in the trim:

* The north tap had one arm and one cell less than the column taps, and was
  brought level at SS by swapping trunk cells between Vt flavours. A swap
  moves the delay by different amounts at each corner, so a tree balanced by
  flavour at SS is not balanced at FF.
* The column taps drove the tiles' clk pins and the band registers on one
  net, and the tree builder was free to put a buffer in front of any sink of
  that net, a tile pin included.
* The band registers were balanced to each other, with no regard to the
  tiles' own insertion delay behind their clk pins.

Changes
-------

* ``flow/omu/cts.tcl``: three roots side by side at the clock port, each
  driving one arm of two column pitches; a second level and twelve taps, each
  behind the same four cells and the same wire lengths. The north branch takes
  its arm up the middle channel, with a jog west that makes up the two
  pitches, and fans out to four taps in the north band, so it matches a
  column branch by construction. Each column tap drives its tile's clk pin and
  one band root beside it, nothing else, so every tile pin sees the same
  driver, wire and load. The band registers hang below the band roots; each
  band root gets a chain of LVT buffers so that the mean arrival of its
  registers lands on the tile's pin plus the insertion delay that the tile's
  Liberty gives (``max_clock_tree_path``, 256.8 ps at SS).
* ``flow/omu/route.tcl``: the trunk nets keep to M6 and M7, with an empty
  track beside every wire and the nets of each level matched in length.
* ``flow/omu/trim.tcl``, ``trim_choose.py``, ``trim_write.tcl``: the tap trim
  measures each trunk cell's other flavour at SS, TT and FF, one corner a
  session, on the sign-off extraction, and takes the set of swaps whose worst
  spread over the three corners is least (all 2^21 sets are tried).
* ``constraints/omu.func.sdc``: the tiles' ``scan_out*`` pins are held at 0 by
  case analysis in ``func`` instead of being a false path's end point, so the
  constraint holds on the synthesized netlist before scan as well as after.
  The top's synthesis reads this file, so the top was rebuilt from synthesis.

Trials on the way
-----------------

Each trial took the top from the new tree to a routed database; none went to
sign-off. Tap spreads are those of ``make check-clock-taps`` (the sign-off
extraction, one corner a session) unless named otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - taps apart
     - finding
   * - 4a, first route
     - the new tree, trunk routed freely on M4 to M7
     - 17.5 ps on the router's extraction; 31.8 ps SS, 25.8 ps FF
     - the router put some arms on M4 and others on M6, whose resistance
       differs by 70%; the arms along the south band took 32 to 37 ps of
       coupling-loaded wire delay against 16 ps for the north arm in its
       channel
   * - 4b, layer rule
     - trunk on M6 and M7 with a spacing rule and matched lengths per level
     - 12.6 ps SS, 9.9 ps FF
     - the wires now match; the rest is the cells' placement and load
   * - 4c, trim
     - 4b with the three-corner trim (6 swaps)
     - 4.4 ps SS, 2.0 ps TT, 4.6 ps FF
     - passes at every corner
   * - 4d, first whole build
     - 4c's flow from a clean build folder, with the new func SDC (the top
       rebuilt from synthesis)
     - 2.5 ps SS, 3.2 ps TT (FF not measured: the run was stopped)
     - the ECO left 19 hold misses at column 7's port slice, below

Trial 4d, the first whole build (``make signoff`` at commit 02abce0, before
the port-slice fix), gave the tile SIGNOFF PASS (the same tile as tile run 4,
rebuilt, 56 minutes on 6 cores beside the top's layout) and took the top to
its final DEF. In its ECO stage the router's hold repair found 19 ends
under its 2 ps margin, took back the one move it tried, and stopped with the
worst at -11.9 ps at SS, saying it found no room in the rows for more hold
cells (the log lines are in ``tools/log_excerpts.rst``).

Every miss was a hit-port input into column 7's port slice, the worst from
``hit_data[749]``. The ports' minimum input delay of 0 counts from the
register nearest the mean clock arrival, whose early arrival at SS was
395.7 ps, while the capturing flop's late arrival was 471.5 ps: the band
registers now sit at the tiles' flops, and the derates of 5% on each side
of some 430 ps of tree part them by over 40 ps. The shortest port paths
need that much delay, and the repair's one move was taken back although
the rows around the flops were half empty. The ECO now buffers each end
still under 5 ps of hold in front of its load pins, at the first load
(``flow/omu/eco.tcl``). On 4d's routed database: 23 buffers in the first
round and 2 in the second, worst hold +5.0 ps, setup +44.0 ps, no router
violation left.

The own checks on 4d's layout, run before it was stopped, with the tile of
that run: ``make check-clock-tree`` passed at SS and FF (taps 3.2 and 3.7 ps
apart, tile clk pins 3.9 and 3.9 ps, the top's flops 5.4 to 11.5 ps ahead of
the tiles' mean), and ``make check-flat-timing`` passed in both modes at SS
and FF (setup +39.6 ps at func SS, hold +0.4 ps at FF on the path from
``hit_data[749]`` that the fix above buffers).

Sign-off of run 4
-----------------

Run 4 is the clean build with the port-slice fix: ``make signoff`` from an
empty build folder at commit 6a140ae. The tile's run passed (tile run 5), and
the top's layout came out with setup +44.0 ps and hold +5.0 ps on the
flow's extraction, no router violation, and the closing route found nothing
to open, so its rip-up loop did not run. The top's whole run,
``signoff run -j 14 --record signoff/omu.toml``, failed one check::

    FAIL  electrical   9 of 13 items passed, 980 s
            fail slew/func/SS: 4 pins over; worst load_slew8885/A 0.3889 ns (at most 0.32), load_slew10148/A 0.3623 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst load_slew8885/A 0.3401 ns (at most 0.32), load_slew10249/A 0.3313 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 989 s
    PASS  ir           2 of 2 items passed, 3103 s
    PASS  clocks       16 of 16 items passed, 3245 s
    PASS  routing      6 of 6 items passed, 3282 s
    PASS  mutants      2 of 2 items passed, 3747 s

Every other check that had ended passed; the run was stopped during its DRC
check, once the cause was found, to free the cores for run 5. The mutants
check left only the two survivors that ``tb/README.rst`` shows to be
equivalent (top 0 and 100), so the sharper bench holds at the top as well.

Diagnosis. The four pins are the far ends of fill data nets in the north
band, 151 to 160 um long, driven by a ``BUFx2`` or ``BUFx3`` that timing
repair had placed at the other end (``rebuffer610`` to ``load_slew8885``:
156 um). The flow's extraction read them 6% slower than sign-off's (414.6
against 388.9 ps). Top run 3, with the old tree and its own placement, had
no such pin; why these nets came out longer this time was not traced. A
larger driver alone took the worst to 341.5 ps on the flow's extraction, as
most of the slew is the wire's own.

Fix (``flow/omu/eco.tcl``): each net over 40 um whose slowest load reads
over 290 ps gets a ``BUFx4`` halfway between its driver and its slow loads,
in up to two rounds, before the hold step. On run 4's routed database it
buffered 48 nets in the first round and 1 in the second; the four pins then
read 89.7 to 160.1 ps, no pin was over its limit, setup stayed at +44.0 ps
and hold at +4.9 ps, with no router violation. Run 5 is that layout.
