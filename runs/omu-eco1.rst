Revision 1.1: the CALL_COUNT ECO on release 1.0's top (ECO runs 1 and 2)
=========================================================================

Revision 1.1 adds ``CALL_COUNT`` at 0x034 and sets ``ID`` to 0x4F4D0101
(``doc/interface.rst``). The change reaches the layout as a functional ECO on
release 1.0's final top DEF (after its ECO, closing route and tap trim),
which stays as it is and is rebuilt by ``make``. The records below come from
one build folder, made from a fresh clone with an empty build folder on the
developer's machine with 15 cores.

* ECO run 1: ``make signoff SIGNOFF_FLAGS=--record`` at commit 783c60a, 154
  minutes (18:55 to 21:29). It rebuilt release 1.0 and signed it off again
  (tile run 7 and top run 7, SIGNOFF PASS, every figure that of runs 6), made
  the ECO and ran its sign-off. That ended SIGNOFF FAIL on one goal, 274 nets
  rerouted against 272, because the goal had left out the nets of the two
  hold buffers; the other 28 checks passed. One own check, the scan shift of
  the ECO layout, stopped when the C++ compiler crashed with a bus error while
  it built the netlist's model; the other own checks passed.
* ECO run 2: at commit bbc6fc0, which counts those two nets in the goal and
  adds the held call lanes to the bench's ``backpressure`` run (mutant 11,
  below), the sign-off of ``omu-eco1`` and the failed check were run again in
  the same folder, by hand: ``signoff run -j 11 --record
  signoff/omu-eco1.toml`` and ``make scan-check-eco1 bench-4state-eco1
  hotspot-power-eco1``. ``make signoff`` itself would have signed off the
  tile and the release top again, because their runs hash every file of
  ``tb/`` and the bench README had changed. The layout, its GDS and every
  netlist are those of run 1.
* Run 2 started while the tile's run folder was empty, after a second ``make
  signoff`` had been stopped (see the last section). Its levels check failed
  (no run of the tile had judged the tile's GDS), and its power and IR checks
  counted the tiles with their Liberty power alone (23.8 mW in all) and
  passed on that. Run 2 ended SIGNOFF FAIL on levels, with the other 28
  checks passing, goals included. A rerun of power and IR alone, with tile
  run 6's folder copied in, counted the tiles in the same way, since run 6
  judged another file of the same tile layout, and was stopped.

The stage
---------

``flow/omu/eco1.tcl`` reads the release's final DEF and makes these edits, in
order:

* The patch module ``eco/omu_config_patch.sv``, synthesized alone, gives the
  cells of the change: 206 cells, 34 of them flops (``calls_q``,
  ``call_count_q``), 50 of them SLVT. Its flops take the names that the full
  synthesis of the patched RTL gives the same registers, so that equivalence
  pairs them. A full synthesis of the patched RTL is not used for the cells:
  of its 24,522 logic cells, 16,037 have no twin of the same structure in the
  release's netlist, so its cells of the change cannot be told from the rest.
* The patch reads the release's signals from its flops' inverted outputs, or
  from the buffered copy whose loads lie nearest ``u_config``, and its
  outputs drive the D pins of ``u_config.rdata_q`` and ``error_q``, whose old
  nets become its inputs. The release answers 0x034 with an error and data
  0, so the patch ORs the count into the data, clears the error, and sets
  the new bit 0 of ``ID``.
* Every old cell is locked. All fill and decap cells leave, the new cells go
  to the free sites nearest the mean of their connections, spread over 5 um
  bins of at most 40 cells, old and new, and are legalized. The two gates
  that read the call handshake sit at the north centre on those nets' own
  pins. Fill and decap come back wherever no new cell stands.
* Each new flop becomes the scan flop of its drive, with SE on the answer
  flops' enable net, is clocked from the nearest band leaf of the release's
  tree (at most four new flops a leaf, 11 leaves in all) and joins chain 32
  between ``u_config.rdata_q[26]`` and ``u_config.threshold_q[3]``.
* The router routes the 272 nets that the change touches: the 207 new nets
  and 65 old ones that gain or lose a pin (33 answer D nets, 11 clock
  leaves, 10 address copies, 4 call handshake nets, the reset, the request
  synchroniser, acknowledge, stale and write flags, the scan enable net and
  the chain link). The wires of every other net are fixed while it routes.
* Timing repair runs on the changed nets only, with every old cell and net
  held: two hold buffers on the new chain links. The router then checks its
  route once more.

What the frozen check saw
-------------------------

Run 2 (``build/signoff/omu-eco1/report.json``)::

    PASS  frozen       5 of 5 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
    figures: cells_added=208 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=274
    PASS  goals        6 of 6 items passed
            pass cells_added: 208 (at most 208)
            pass cells_removed: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass nets_rerouted: 274 (at most 274)

Fill and decap cells are not counted. 115 of the 226,900 gave their sites
to the new cells, and the rest came back in place.

Release 1.0 against revision 1.1
--------------------------------

Sign-off and own checks of release 1.0's top in this build (top run 7)
against revision 1.1's (ECO runs 1 and 2, which share the layout). Top run 7
repeats every figure of top run 6.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, top run 7
     - revision 1.1, ECO runs 1 and 2
   * - setup WNS (SS)
     - +42.7 ps
     - +36.3 ps
   * - hold WNS (FF)
     - +7.0 ps
     - +6.0 ps
   * - power in the workload run (TT)
     - 62.196 mW
     - 61.709 mW (run 1; run 2's 23.8 mW leaves the tiles out)
   * - IR drop, VDD / VSS
     - 0.79% (5.54 mV) / 1.26% (8.81 mV)
     - not judged: run 1's figures were not kept, and run 2 left the tiles'
       power out (above)
   * - hot spot: power, IR drop VDD / VSS
     - 92.588 mW, 0.94% / 1.73% (12.10 mV)
     - 92.683 mW, 0.94% / 1.73% (12.10 mV)
   * - die area, cell area
     - 137,626 um2, 8,042.6 um2
     - 137,626 um2, 8,069.4 um2
   * - wire length
     - 1.070 m
     - 1.075 m
   * - timed endpoints, excepted endpoints
     - 41,416, 828
     - 41,552, 956
   * - cells of the synthesized netlist
     - 32,727
     - 32,805 (the patched RTL in full, for equivalence)
   * - SLVT share of the top
     - 10.5%
     - 10.6% (6,171 of 58,318)
   * - clock taps, SS / TT / FF; tile clk pins, SS / FF
     - 2.5 / 3.2 / 3.6 ps; 3.7 / 4.1 ps
     - 2.5 / 3.2 / 3.6 ps; 3.7 / 4.1 ps
   * - flat timing across the hierarchy (setup / hold)
     - func SS +40.1 / +18.5 ps, func FF +242.9 / +8.7 ps, shift SS +257.9 /
       +18.5 ps
     - func SS +34.3 / +17.6 ps, func FF +243.1 / +6.0 ps, shift SS +80.7 /
       +17.6 ps
   * - scan chains
     - 38 at the top, chain 32 of 1618 flops
     - 38 at the top, chain 32 of 1652 flops
   * - mutants (all, control)
     - 96.7%, 95%; survivors 0 and 100
     - 96.7%, 95%; survivors 0 and 100 (run 2); coverage 98.6% of lines and
       97.5% of branches
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - throughput (workload)
     - 8.0 hits a cycle
     - 8.0 hits a cycle

The flat check's worst path in shift mode at SS is now the APB address
crossing into ``u_config.rdata_q`` (1 ns maximum delay), at 895 ps against
733 ps in release 1.0. The patch takes address bit 7 straight from its
flop's output at the west end of the north band, about 180 um from
``u_config``, since no buffered copy of it lies nearer, and the extra wire
slows the release's own decode behind that flop (its output slew is 299 ps).
It passes with 80.7 ps to spare in shift mode, and the sign-off's worst
setup slack of revision 1.1 is +36.3 ps.

The power of the workload run is 0.49 mW lower, over the same 1,000 ns
window. The patched bench's workload run is 60 cycles longer
(``bench_cycles`` 1953 against 1893), as its counter checks read
``CALL_COUNT`` too. Whether that moves the traffic in the window, or the new
cells change the activity, was not traced.


ECO trials
----------

Each trial ran the stage on release 1.0's final top in the developer's build
folder; none went through sign-off. Violations are the router's count after
its route, slack the flow's estimate at SS on the sign-off extraction rules.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - cause found
   * - 1
     - the 212 cells legalized around error_q in a 12 um square cleared of
       fill; patch synthesized with half the period on each side of it
     - global route overflow 342 tracks, 8,245 router violations, setup
       -686 ps on the count
     - every cell in one clump among the wires of u_config; synthesis
       relaxed the whole clock for the answer path and built a slow count
   * - 2
     - each cell placed at the mean of the pins it connects to; release data
       given its late arrival in the patch's constraints
     - 3,079 violations, setup -609 ps
     - 160 cells still within 10 um, where the region already held up to 98
       cells in 25 um2
   * - 3
     - targets spread over 5 um bins of at most 40 cells, old and new
     - overflow 0, 724 violations, setup -385 ps
     - the count's carry chain spread over many bins
   * - 4
     - count synthesized for 600 ps; timing repair on the changed nets; the
       wires of every net that the router named were removed and routed
       again, up to three times
     - 739 violations after repair, 9,205 after the second removal
     - removal grew the route's damage; stopped
   * - 5
     - all fill taken out while routing, as in the top's own route
     - 747 violations
     - not the fill: the violations lay around u_config and the north
       centre, most of them on old nets
   * - 6
     - every release signal taken from the buffered copy nearest the answer
       flops; the router called again on its own wires
     - 669 violations, 676 after three calls
     - 450 of them around the call ports at the north centre
   * - 7
     - diagnosis only: call handshake taps left out
     - 0 violations
     - the call taps alone broke the route
   * - 8
     - the two gates that read the handshake placed on those nets' own pins
     - 0 violations; hold repair inserted 898 buffers
     - all 34 flops on one leaf, whose latency rose by 20 ps and broke hold
       on the scan inputs of its old flops
   * - 9
     - each new flop on its nearest band leaf, at most four a leaf
     - 0 violations, one hold buffer, setup +4.6 ps; 1,991 old nets rerouted
     - the router made way by moving old wires
   * - 10
     - the untouched nets held with dont_touch while routing
     - 2,114 old nets rerouted
     - the router's hold does not cover wires
   * - 11
     - the untouched nets' wires set to FIXED while routing
     - 65 old nets rerouted, the ones that the change touches; 0 violations;
       setup +1.6 ps
     - the count's chain was the worst path
   * - 12
     - count synthesized for 500 ps (206 cells), repair aiming at 20 ps of
       setup
     - 0 violations, setup +34.2 ps, hold +5.0 ps, two hold buffers, 65 old
       nets rerouted
     - kept: this is the committed stage


What failed or went unchecked
-----------------------------

* ECO run 1 failed its goal for rerouted nets (274 against 272): the goal
  was miscounted, not the route. Commit bbc6fc0 counts the hold buffers'
  nets, and run 2 passes it.
* The scan shift of the ECO layout did not run in run 1, as the C++ compiler
  crashed with a bus error building the model (the release's shift check,
  built beside it, passed). It passed in run 2.
* Revision 1.1 is not signed off. No single uninterrupted ``make signoff``
  gave SIGNOFF PASS for all three levels: run 1 signed off the tile and the
  release top and failed revision 1.1's miscounted goal, and run 2, by hand
  in the same folder, failed levels and left the tiles' power out of its
  power and IR checks. A second ``make signoff`` was started and stopped after a minute,
  when it began to sign off the tile again for the README change; that
  emptied the tile's run folder of run 7 and those of the two release hot
  spots, whose results stand in run 1's log. For ``make handoff`` and the
  IR rerun, those folders were taken from the release build (tile run 6 and
  its hot spots), whose tile and top DEFs are byte-identical to runs 7's.
* The clear of ``CALL_COUNT`` takes effect in a ``clk`` cycle that the ports
  do not show, so the bench bounds it by the access's window. A clear one
  cycle early or late inside that window would pass (``tb/README.rst``).
* The wrap of the count at 2^32 is not simulated.
* While the router works, the clock leaves that the new flops join keep the
  double spacing of their rule only where fixed wires leave room: 61 places
  are written as taper (``tools/log_excerpts.rst``). Sign-off holds these
  nets to the LEF's spacing and passes.
* A run of the mutants check alone on the patched RTL of 783c60a, in the
  developer's build folder, left mutant 11 alive, though the ``calls`` run
  catches it when it is run by hand on seeds 1 to 3. Why the check's run of
  it passed was not traced. The held call lanes of ``backpressure`` now
  catch it directly; a second run of the check alone, with that bench, left
  only 0 and 100. Run 1's own survivors were not kept, as run 2 emptied its
  folder.
* ``make handoff-eco1`` was not run: revision 1.1 has no passing sign-off
  run for it to hand off. ``make handoff`` for release 1.0 passed in this
  folder, with Liberty models byte-identical to those of the release build.
* The static IR drop of the virus run was not judged for revision 1.1. The
  hot-spot run, which sets each tile's power explicitly, gives 1.73% on VSS
  and 0.94% on VDD, as for release 1.0.
