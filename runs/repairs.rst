Repairs of revision 1.1
=======================

Three faults of the function, one of the flow and one of the sign-off
configuration were worked on together. The close stage and the power window
are mended in the build, and release 1.0 is signed off again with the new
window (tile run 11, top run 11). The three faults of the function are
mended in RTL, with a bench run for each, in ``eco/repairs.patch``, which
the build now applies (41aa047). The patched tile is laid out once, as the
1.1 GHz grade's tile, and both repaired tops hold it: revision 1.1's own top
at 1.0 GHz (``omu-eco1``) and the grade's top at 909 ps (``omu_1100``). In
the working build neither repaired top signs off yet. Revision 1.1's top
routes clean and misses setup by 23.0 ps, and the grade's top meets timing
and ends its closing route with 51 violations.

Faults and mends
----------------

* **Short core reset.** ``core_running`` was the synchroniser output, which
  rises two edges after ``rst_n``, while the leaves of the reset tree reset
  the state four edges after the synchroniser. A pulse of two edges or less
  let the ports open over state that was not yet reset. Now
  ``core_running`` is the synchroniser output ANDed with a register that
  rises once the synchroniser output has been high at four edges in a row,
  with the leaves (``omu_reset_tree``).
* **Starved result.** The ray table committed the lowest-numbered ready slot,
  so a high slot could lose every pick to lower ones. The pick now starts
  above the slot last committed and wraps, so a ready ray waits for at most
  31 commits of other slots of its tile (``omu_ray_table``). The other picks
  among waiting requests were read: the crossbar's rotating priority, the
  fill arbiter (round robin), the final merge (alternating), the merge
  stage (its 15-cycle guard), the miss queue (by age) and the slot
  manager's load pick (an owed slot is loaded within two loads) cannot
  starve a request.
* **Odd number of ports.** A record whose age mask named positions of two
  other ports could not follow in the cycle in which one of them left. A
  record now follows when exactly one marked position stays after the
  cycle and it is then a head (``omu_port_slice``). For an arriving record
  the flag is worked out for each of the eight tiles from the broadcast and
  chosen by the record's tile at the end.
* **Close stage.** The rip-up loop read ``$block``, which only
  ``restore_port_buffers`` set.
* **Virus power window.** The power and IR runs counted the whole workload
  run of 1,893 ns, of which the full-rate window is 429.5 to 1,429.5 ns.
  Every level now names the window (``from_ns``, ``to_ns``).

Runs of the bench
-----------------

Each new run fails alone on revision 1.1's RTL as it stood, at 1.0 and
0.909 ns:

.. list-table::
   :header-rows: 1

   * - run
     - on revision 1.1 before
     - on the repaired RTL
   * - ``short_reset``
     - BENCH FAIL, 31 errors (19, 7 and 19 for the two-edge, one-edge and
       300 ps pulses alone): ``hit_ready rose at edge 2 after rst_n rose,
       expected edge 7``; ``ray 4.6 gen 0 (first record after a short
       reset): expected attenuation 24, seen outcome 0 attenuation 0``
     - BENCH PASS
   * - ``starved_result``
     - BENCH FAIL: ``ray 0.31 still waits for its result 120 cycles after its
       end marker, while 32 rays of its tile that ended later had theirs
       (bounds 1000 cycles, 31 rays)``
     - BENCH PASS
   * - ``odd_ports``
     - BENCH FAIL: ``tile 0 from ports 0 1 2: 450 records in 300 cycles
       (1.500 a cycle, 150 cycles without two), 2.000 needed``; 1.667 and
       1.750 with five and seven ports
     - BENCH PASS, 2.000 with three, five and seven ports

The three runs also end ``core_reset``, ``backpressure`` and ``hotspot``, so
that the sign-off's twelve runs hold them.

Close stage
-----------

On the release top's ``eco.odb`` of the working build, with a check report
that names two nets in place of the router's empty one, the stage of
69496bf's parent stopped with ``can't read "block": no such variable``. With
the block taken before the loop it printed ``close: call 1, wires of 2 nets
removed``, routed them again and ended with ``close: no violation left``.

Power on the full-rate window
-----------------------------

Release 1.0's levels, first signed off again in the working build with the
window (record check not yet rewritten, so both runs ended with FAIL on
``record`` alone), then in the clean run below with ``--record``::

    note: activity is counted from 429.5 to 1429.5 ns of the run's 1893.37
    fail power_mw: 84.533, recorded as 62.196 (within 1.24)

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - full-rate window
   * - ``omu_tile``
     - 4.73 mW, 0.081%
     - 6.44 mW, 0.082%
   * - ``omu``
     - 62.2 mW, 1.26%
     - 84.53 mW, 1.72% (12.04 mV)

Timing of the follower rule
---------------------------

The first form of the follower rule counted the marked positions of an
arriving record's mask, which depends on the record's tile field, so the
count stood on the paths from the hit inputs. The grade's top, laid out with
it in the working build (grade 12), read setup -96.6 ps after the clock
tree, from ``hit_data[92]`` through a chain of full adders to ``follow_q``.
With the count made for every tile from the broadcast and chosen at the end,
the same stage read +0.7 ps. Synthesis alone (its own estimate of the layout
at 909 ps) gave 4.9 ps to spare before the repairs and 0.1 ps after, now on
``fill_rsp_ready`` through the added AND of the running flag.

The grade's top in the working build
------------------------------------

With the per-tile follower flag the grade's top (grade 13) read +33.8 ps at
placement and +0.7 ps after the tree. Repair at global route took setup from
-112.2 to -12.0 ps (``u_tile7/cfg_threshold[9]`` from ``u_config``) and put
in 4,779 hold buffers for 339 endpoints, against 2,989 for 195 in release
1.0's top. The detailed route then hung between 170 and 300 violations for
twenty iterations, 205 of its 214 in one window of the north band's centre
(x 375 to 400 um, y above 150 um), nearly all on repair nets. That window is
where grade run 1 ended with 193 violations before hold repair was allowed
the kit's hold buffers (``runs/grade-1.rst``). The run was stopped there, as
the clean run below was already on the same inputs.

Clean run at ceab911
--------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ceab911 with an
empty build folder, from 10:14 UTC. Two earlier starts at 30bf31c and
b4aaf20 were stopped within minutes: at 30bf31c only the release's target
ran, because the shell put only its status line in the background (fixed in
b4aaf20); at b4aaf20 the grade's route was killed by hand by mistake.

* Tile run 11: ``SIGNOFF PASS omu_tile: 26 passed``, 6.44 mW, IR 0.082%,
  setup +64.4 ps, hold +9.5 ps, figures recorded in ``runs/signoff.csv``.
* Top run 11: ``SIGNOFF PASS omu: 28 passed``, 84.53 mW, IR 1.07% (7.49 mV)
  on VDD and 1.72% (12.04 mV) on VSS against 2.1%, setup +42.7 ps, hold
  +7.0 ps, mutants with survivors 0 and 100 as before. The record rewrote
  only the two power figures in ``runs/signoff.csv``. The IR maps in
  ``doc/`` are drawn again from both runs.
* The release's hot-spot runs and own checks (scan shift of all 42 chains,
  clock taps, floorplan, flat timing and clock tree, SLVT share, four-state
  reset) passed in the same run, and ``make signoff-release`` there ended
  with exit 0. *
  The grade's top (grade 14) route ended with 101 violations after 23 rounds
  (``DRT-9910``) and setup -11.1 ps, hold +10.3 ps by the router's estimate.
  The ECO stage's slew rounds each routed again with 33 to 842 violations
  left between calls.
* The ECO stage closed setup to +6.3 ps on the routed wires. The close
  stage then ran its rip-up loop, the first recorded run to need it,
  removing the wires of 49, 55 and 57 nets in three calls, and ended with
  ``close: violations left``: 42 violations, 41 of them in the same
  window of the north band's centre. The layout goes on to the tap trim and
  the sign-off runs, whose routing and DRC checks will judge those 42.
* The grade's tile run (grade tile 6) stopped its bench and coverage checks
  at their 60-minute limit while compiling the repaired bench. The grade's
  part of the run was then stopped, and release 1.0's part went on.

Bench compile time
------------------

The simulator copies every task into each of its call sites and compiles
the case that picks the run as one C++ function. Each new run was called
twice, at the end of its host run and in its own case item, with three to
six literal calls of its helper inside. In 887eb8f each new run is called
once, after the case, and repeats its cases from a table in a loop. Wall
clock with four jobs, on a machine shared with layout runs:

.. list-table::
   :header-rows: 1

   * - bench
     - lines of the function
     - largest file
     - compile at -Os
     - compile at -O2
   * - revision 1.1
     - 97,221
     - 6.9 MB
     - 892 s
     - 1,230 s
   * - repairs as in b80f6f9
     - 165,849
     - 11.8 MB
     - 4,183 s
     - stopped after 4,500 s
   * - repairs as in 887eb8f
     - 97,245
     - 6.9 MB
     - 995 s
     - 1,264 s

Every log of 32 runs (the 15 runs at 1.0 and 0.909 ns, and ``core_reset``
with seed 2) matches the previous bench line for line, and each new run
alone still fails on revision 1.1's RTL. A build with coverage was written
but not compiled (8.2 MB against 8.16 MB for revision 1.1). With the
simulator's function splitting turned off the function would be 8.5% longer
than revision 1.1's.

The repaired tops in the working build
--------------------------------------

Revision 1.1 now has a top of its own, synthesized at 1.0 GHz (35,802 cells,
13 ps to spare by synthesis's estimate) and laid out with the release's
constraints around the grade's tiles. Every figure below is the flow's own
estimate at SS, from the working build at the commits named. No sign-off
run was made on these layouts.

Repair at global route ends by sizing every cell of the design together.
On the repaired tops that step changed 14,053 cells (grade) and 20,332
(revision 1.1), most on paths that already met. The router's estimate then
asked for over 115% of the tracks on 11,773 and 46,025 tracks, and the last
hold repair put in 4,779 and 5,474 hold buffers. With that step limited to
the cells of failing paths (``failing_paths_only``, 91da77b) it changed 241 and 375
cells.

.. list-table::
   :header-rows: 1

   * - top
     - repair at global route
     - setup after it
     - tracks over 115%
     - route
     - ECO stage
     - close stage
   * - grade, 909 ps
     - every cell (grade 14)
     - -10.8
     - 11,773
     - 101 violations
     - +6.3 ps
     - 42 violations, +5.9 ps
   * - grade, 909 ps
     - failing paths (grade 15)
     - -47.2
     - 8,045
     - 124 violations
     - +4.7 ps, hold +10.0 ps
     - 51 violations, +3.7 ps
   * - revision 1.1, 1.0 GHz
     - every cell (eco1 top 1)
     - -1.6
     - 46,025
     - 1,225 violations
     - 1,180 violations
     - stopped with 37,017
   * - revision 1.1, 1.0 GHz
     - failing paths (eco1 top 2)
     - -13.9
     - 11,056
     - 52 violations
     - 19 violations, -19.9 ps
     - no violation, -23.0 ps, hold +5.3 ps

Eco1 run 6's close stage removed and routed two nets once and ended with
``close: no violation left``. Its worst ends after the close are in the
north band::

    u_fill_return.valid_q[7]$_SDFF_PP0_/D                 -23.00 (VIOLATED)
    u_final_merge.g_side[0].g_lane[1].u_call_queue.in_ready$_DFF_P_/D  -19.11 (VIOLATED)
    g_column[5].u_port_slice.request_q$_DFF_P_/D          -15.27 (VIOLATED)

Every remaining routing violation of both tops lies in one window of the
north band's centre, above the channel between ``u_tile3`` and ``u_tile4``
(x 370 to 395 um, y 150 um to the edge), as in grade runs 1 and 14. In eco1
run 6 that window held 2,919 cells, 993 of them hold buffers, and 542 of
those delay the fill data inputs into ``u_fill_return.data_q``. The fill
ports' budgets count from the mean clock arrival, and those registers are
clocked behind a clock gate, later than the mean.

These trials were judged at global route or after the route, and left out:

.. list-table::
   :header-rows: 1

   * - trial
     - on
     - result
   * - placement density 0.5 instead of 0.7
     - grade 14's floorplan
     - setup -103.0 ps at global route, 5,760 hold buffers, 15,938 tracks
       over 115%
   * - two sites of padding on every hold buffer
     - grade 14's tree
     - setup -8.1 ps, hold +4.3 ps, 16,746 tracks over 115% and 20 gcell
       edges short
   * - routing capacity cut to 0.4 on M2 to M4 over the window
     - grade 14's tree
     - hot spot unchanged (134% near 379.6, 160.7 um), setup -21.5 ps
   * - soft placement blockage over the channel's north mouth
     - eco1 top 2's floorplan
     - hot spot moved to the south mouth (138% near 379.6, 37.6 um), 19,344
       tracks over 115%, setup -73.7 ps
   * - six sites of padding on the fill data registers
     - eco1 top 2's floorplan
     - route left 2 violations, but setup -75.4 ps after it (port slices);
       stopped before its ECO stage ended

Hold cells on the fill ports and the routed ECO
-----------------------------------------------

Eco1 top 2's last 23 ps were on ``u_fill_return.valid_q[7]``, and its
route was left clean only after the close. Both tops were laid out again in
a new working build (fc043bd, then 27ed8c6), with routed setup repair on
revision 1.1's top (margin 5 ps, two passes, as on the grade's). The route
of each top repeated its earlier one exactly (52 and 124 violations).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route
     - ECO stage
     - close stage
     - sign-off checks run
   * - eco1 top 3
     - routed setup repair
     - 52 violations
     - -2.2 ps, 0 violations
     - -2.3 ps, hold +5.3 ps, 0 violations
     - slack: -6.9 ps, 3 ends
   * - eco1 top 4
     - as top 3, fill data gate two drivers up
     - 8 violations
     - +5.3 ps, hold +5.1 ps
     - +3.4 ps, hold +5.2 ps, 0 violations
     - none (see below)
   * - eco1 top 5
     - as top 3, hold cells stepped down first
     - 52 violations
     - +5.0 ps, hold +7.1 ps
     - +1.2 ps, hold +7.2 ps, 0 violations
     - slack: pass; electrical: 17 pins over the slew limit
   * - grade 16
     - fill data gate two drivers up
     - 8 violations
     - +1.8 ps, hold +10.4 ps
     - +1.0 ps, hold +10.4 ps, 0 violations
     - none (see below)
   * - eco1 top 6
     - as top 5, repair aimed at 10 ps, slew step of four rounds
     - 52 violations
     - +10.2 ps after the repair, hold +7.1 ps
     - +5.7 ps, hold +7.2 ps, 0 violations
     - slack, clocks, routing: pass; electrical: 9 pins over the slew limit
   * - grade 17
     - fill data gate 35 ps before the mean, hold cells stepped down first
     - 35 violations, -63.5 ps
     - +5.6 ps, hold +10.3 ps
     - -1.7 ps, 41 violations
     - slack: pass; clocks, routing and electrical: fail
   * - grade 18
     - as grade 17, gate 42 ps before the mean
     - 39 violations, -47.3 ps
     - +5.3 ps after the repair, -172.7 ps after the slew step
     - stopped in its first call
     - none

Sign-off's slack check of eco1 top 3 failed on three ends, the worst::

    fail setup/func/SS: -0.006946 ns (at least 0), fill_rsp_valid to u_fill_return.valid_q[7]$_SDFF_PP0_/D

The path runs from the port through the tag compare and then three HB3
cells, which hold repair put where the hold paths of all fill inputs meet.
That end had 47.4 ps of hold at FF, so the cells were far longer than hold
needed, and setup repair does not touch them. The ECO stage now steps each
hold cell on a path under the setup margin down one size at a time, while
5 ps of hold stays through it (``hold_trim_keep``), ahead of the setup
repair. On eco1 top 3's close database alone that took setup from -2.3 to
+0.9 ps with a clean route; in eco1 top 5's ECO stage, 46 steps took the
routed WNS from -17.0 to -8.3 ps before the repair.

The fill data inputs need about two hold cells each (518 for 256 bits),
since their budgets allow a change at the mean clock arrival and their
registers sit at the mean. The clock gate of those registers can be hung
higher in its band tree (``hoisted_gates``). Two drivers up, 84 (eco1 top 4)
and 182 (grade 16) such cells were left, and grade 16 closed with no routing
violation. But the registers then sat 61.0 to 65.5 ps before the mean at SS
on eco1 top 4 (34.7 to 38.8 ps at FF), and sign-off's clock check holds
registers on port paths within 5% of the period of the mean. Grade 16 was
not measured; by the same step it sat about 48 ps before it, against 45.5 ps.
The stage now picks the net of the band tree, and a buffer, that bring the
registers' midway arrival nearest to a named offset. At -35 ps (grade 17)
259 hold cells were left on the fill inputs, and the route ended with 35
violations and the close with 41.

Every violation of grade 17, as of every earlier repaired top, lies at x 380
to 390 um, y 155 to 170 um: the west end of ``u_tile4``'s north edge, where
the tile has 61 and 60 pins on M3 in each of its first 5 um steps, beside the
channel that carries the north clock arm.

Sign-off's checks of grade 17 (``--only slack,clocks,electrical,routing``)::

    PASS  slack        42 of 42 items passed
    fail port_skew/func/SS/clk: 0.047528 ns (at most 0.04545), g_column[7].u_port_slice.head_tile_q[2]$_DFF_P_/CLK at 0.4783, mean 0.4307; 8 of 2509 port registers over
    fail slew/func/SS: 1 pins over; worst scan_out_22_buffer/A 0.3374 ns (at most 0.32)
    fail shorts: 24 shorts: net25678 to net9871 on M2 at 352.438 159.993 um, ...

The clock check's bound is 5% of the period, and the registers that miss
it on grade 17 are the port slices' allocation registers that the grade
clocks late on purpose (``skewed_registers``), not the hoisted ones. At
-42 ps (grade 18) the setup repair reached +5.3 ps, but the ECO stage ended
at -172.7 ps (TNS -1,970 ps) after the four rounds of its slew step, and the
run was stopped in the close stage. The cause was not looked at, so the
grade's level keeps -35 ps, grade 17's setting.

Eco1 top 6 passed the slack (42 of 42 items), clocks (16 of 16) and routing
(6 of 6) checks and failed electrical (7 of 13). Eco1 top 5's electrical
check had failed on slew too, worst ``slew_eco27309/A`` at 2.92 ns. On eco1
top 6 the worst pins are ``slew_eco27388/A`` at 3.574 ns and ``_52187_/B2``
at 1.09 ns, although the flow's slew step found only five nets over 270 ps
in its fourth round. Both worst buffers of the slew step are driven by
another buffer of that step, 38 and 134 um away in the south band, while
the wire between them has over 1,200 lines in the DEF and reaches into the
north band on M7. The wires of a net that a buffer splits seem to stay on
its driver's side and to be extracted by sign-off as a load, but this was
not traced.

What is open
------------

* Neither repaired top signs off. Of sign-off's checks that were run on
  it, revision 1.1's top (eco1 top 6) passed slack, clocks and routing, and
  failed electrical alone, on nine pins behind the slew step's buffers. The
  other checks, DRC, LVS and equivalence among them, were not run on it. The grade's top
  (grade 17) meets setup at sign-off, but leaves 41 routing violations at
  the west end of ``u_tile4``'s north pins, eight port-slice registers
  up to 2.1 ps past the clock check's bound, and one port buffer at 337 ps
  of slew. The next attempts are to route the nets that the slew step
  splits afresh, and to spread the tile's north pins or widen the channel
  beside ``u_tile4``.
* Eco1 top 6's ECO and close stages ran by hand in a scratch folder on six
  threads, from the working build's route, with the committed scripts; the
  build's own run takes eight.
* ``make signoff`` with the repairs in has not been run from a clean
  checkout. The handed-off views of revision 1.1 and of the grade are still
  those of 4c3a921, which have the three faults.
* The mutants of the repaired tile RTL were measured with sign-off's check
  on ``omu_tile_1100`` alone: ``PASS  mutants  2 of 2 items passed``, with
  survivors 27, 98 and 105, the three changes that ``tb/README.rst`` shows
  to be equivalent. The top's mutants of the repaired RTL were not measured.
* Revision 1.1's and the grade's levels are not yet signed off with the
  power window; their record checks of the power figure are in
  ``signoff/pending``. ``make handoff`` was not run again, so the handed-off
  virus activity of every level is still the whole-run average.
