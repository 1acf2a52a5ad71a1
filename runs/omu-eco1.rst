Revision 1.1: the CALL_COUNT ECO on release 1.0's top (ECO runs 1 to 3)
=========================================================================

Revision 1.1 adds ``CALL_COUNT`` at 0x034, which counts the shader calls
accepted at ``call_*`` as ``RESULT_COUNT`` counts results, and sets ``ID`` to
0x4F4D0101 (``doc/interface.rst``). Nothing else changes. The tile keeps
release 1.0's layout and views, and the top keeps its ports, pins, outline,
grid and tile places. The change is a patch under ``eco/`` to copies of
``rtl/`` and ``tb/`` in the build folder, because the release's RTL is
frozen. It reaches the layout as a functional ECO on release 1.0's final top
DEF (after its ECO, closing route and tap trim), which stays as it is and is
rebuilt by ``make``. The sign-off configuration is ``signoff/omu-eco1.toml``,
and ``doc/building.rst`` gives the steps that build either revision. Each run
below started from a fresh clone with an empty build folder on the
developer's machine with 15 cores.

* ECO run 3, the sign-off of revision 1.1: ``make signoff
  SIGNOFF_FLAGS=--record`` from a fresh clone of commit b58c4d0, 118 minutes
  (22:36 to 00:34 UTC), exit 0. It rebuilt release 1.0 and signed it off
  again (tile run 8 and top run 8, SIGNOFF PASS, every figure that of runs
  6), made the ECO and signed it off: ``SIGNOFF PASS omu-eco1: 29 passed;
  not applicable: lock, antenna, rebuilt, faults, record``. Every own check
  passed on both top layouts, revision 1.1's hot-spot run among them.
  ``signoff/pending`` is empty.
* After it, in the same folder at commit e2e8c84, ``make handoff`` wrote and
  read back the views of the tile, release 1.0's top and revision 1.1's top
  in 539 s, exit 0. The release's views equal those of the release build
  byte for byte, but for the date stamps in the GDS and SPEF headers.
* The lock check reads a locked copy that lies beside the working tree and
  not beside a clone, so the clone's runs give it as not applicable. Run
  alone in the working tree (``signoff run --only lock``) at the commit that
  records run 3, it passed for ``omu`` and ``omu-eco1``: 0 of 33 locked files
  missing or changed.
* ECO run 1: ``make signoff SIGNOFF_FLAGS=--record`` at commit 783c60a, 154
  minutes. It signed off release 1.0 again (tile run 7 and top run 7, every
  figure that of runs 6), made the same ECO layout as run 3 (its final DEF
  byte-identical), and ended SIGNOFF FAIL on one goal, 274 nets rerouted
  against 272, because the goal had left out the nets of the two hold
  buffers; the other 28 checks passed.
  The scan shift of the ECO layout stopped when the C++ compiler crashed
  with a bus error while it built the netlist's model; the other own checks
  passed.
* ECO run 2: at commit bbc6fc0, which counts those two nets in the goal and
  adds the held call lanes to the bench's ``backpressure`` run (mutant 11,
  below), the sign-off of ``omu-eco1`` and the failed check were run again in
  run 1's folder by hand. It started while the tile's run folder was empty,
  after a second ``make signoff`` had been started and stopped, so its
  levels check failed (no run of the tile had judged the tile's GDS) and its
  power and IR checks counted the tiles with their Liberty power alone
  (23.8 mW in all). Run 2 ended SIGNOFF FAIL on levels, with the other 28
  checks passing, goals included.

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

ECO run 3 (``build/signoff_omu-eco1.log`` and
``build/signoff/omu-eco1/report.json``)::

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

Sign-off and own checks of release 1.0's top (top run 8) against revision
1.1's (ECO run 3), both from ECO run 3's build. Top run 8 repeats every
figure of top run 6, and ECO run 3 every figure that runs 1 and 2 measured on
the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, top run 8
     - revision 1.1, ECO run 3
   * - setup WNS (SS)
     - +42.7 ps
     - +36.3 ps
   * - hold WNS (FF)
     - +7.0 ps
     - +6.0 ps
   * - power in the workload run (TT)
     - 62.196 mW
     - 61.709 mW
   * - IR drop, VDD / VSS
     - 0.79% (5.54 mV) / 1.26% (8.81 mV)
     - 0.78% (5.44 mV) / 1.24% (8.67 mV), limit 2.1%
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
     - 96.7%, 95%; survivors 0 and 100; coverage 98.6% of lines and 97.5%
       of branches
   * - DRC, LVS, equivalence
     - clean, clean; equal to release 1.0's RTL
     - clean, clean; equal to the patched RTL and its synthesis
   * - cells added, removed, moved; nets rerouted
     - (none)
     - 208, 0, 0 (the patch's 206 cells and two hold buffers); 274 (its 209
       new nets and 65 old ones)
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

The IR maps of revision 1.1 per rail, from ECO run 3's virus run and its
hot-spot run, are ``doc/omu-eco1_VDD.png``, ``doc/omu-eco1_VSS.png`` and
``doc/omu-eco1_hotspot_*.png`` (``make ir-maps-eco1``). The commits after
b58c4d0 change no input of the sign-off runs: they add the picture, the
models' comparison and these records.

The new cells, marked in the north band around ``u_config``
(``doc/omu-eco1.png``, ``make picture-eco1``):

.. image:: ../doc/omu-eco1.png
   :width: 800

Hand-off views of revision 1.1
------------------------------

``make handoff`` after ECO run 3 compared the top's views of the two
revisions (``build/handoff/work/omu-eco1/liberty_diff_*.txt``, written by
``scripts/liberty_diff.py``, which compares each arc at the first entry of
its table, the smallest slew and load):

* The abstract ``omu.lef`` is the same file as release 1.0's.
* The SDC of each mode differs only in the register against which the port
  budgets of ``clk`` are written: the one whose arrival lies nearest the
  tree's mean, which the new flops moved by 0.3 to 0.5 ps (mean insertion
  428.6 ps at SS, 321.0 at TT, 260.1 at FF, against 428.1, 320.6 and 259.8).
* The timing models have the same 6,286 arcs. The largest changes are at the
  call ports, whose nets now also feed the two gates that count calls:

.. list-table::
   :header-rows: 1

   * - arc (smallest slew and load)
     - SS
     - TT
     - FF
   * - ``clk`` to ``call_valid[0]``, rising
     - 673.0 to 692.4 ps
     - 502.3 to 514.8 ps
     - 404.4 to 413.0 ps
   * - setup of ``call_ready[0]``, rising
     - 30.4 to 54.9 ps
     - 3.4 to 19.1 ps
     - -9.6 to 1.4 ps
   * - hold of ``call_ready[0]``, rising
     - 270.3 to 249.3 ps
     - 212.9 to 199.5 ps
     - 179.5 to 170.1 ps
   * - ``pclk`` to ``apb_prdata[7]``, falling (the address bit 7 tap)
     - 442.7 to 456.7 ps
     - 329.0 to 340.4 ps
     - 262.8 to 272.8 ps
   * - minimum pulse width of ``clk``, low
     - 143.6 to 161.4 ps
     - 99.4 to 110.9 ps
     - 83.9 to 86.1 ps
   * - clock tree paths (insertion in the model)
     - at most +1.4 ps
     - at most +0.9 ps
     - at most +0.8 ps

Every other arc moved less. The sign-off of revision 1.1 passed with these
port budgets unchanged (``constraints/omu.func.sdc``).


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
  nets, and runs 2 and 3 pass it.
* The scan shift of the ECO layout did not run in run 1, as the C++ compiler
  crashed with a bus error building the model, while the release's shift
  check was built beside it. Both checks then wrote and read one shared copy
  of the cell models in the build folder, so one could read the file while
  the other rewrote it. This cause was found by reading the script, not
  reproduced. Since b58c4d0 each check writes its own copy in its work
  folder, and in run 3 both ran side by side and passed.
* Run 2 failed levels and left the tiles' power out of power and IR: a
  second ``make signoff``, started and stopped after a minute when it began
  to sign off the tile again for a README change, had emptied the tile's
  run folder. Since b58c4d0 the notes of ``tb/`` and ``models/`` are no
  longer inputs of any level's run.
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
  caught it when run by hand on seeds 1 to 3. Traced after ECO run 3, by the
  same check alone (``signoff run --only mutants``) in a clone of 783c60a:
  mutant 11 survived again, and its netlist (``mutants/mutated.v``) shows
  that it holds ``advance && valid[lane]`` at 1 for one lane of
  ``u_tile7.u_decide`` only, lane 1. The copy run by hand had held the term
  at 1 for both lanes of tile 7, a stronger fault, which the ``calls`` run
  catches; the one-lane fault left every run of that bench passing
  (``mutants/runs/11.log``: ``calls`` seed 1, BENCH PASS). The held call
  lanes of ``backpressure`` since bbc6fc0 catch the one-lane fault, and runs
  2 and 3 left only mutants 0 and 100, the release's two survivors.
* The ECO's taps on the call ports and on address bit 7 move the top's
  timing models by up to 24 ps (above). Sign-off and the flat check pass
  with the release's port budgets; whether the chip's own paths to those
  ports keep their margin is for the chip's timing with the new models.
