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

What is open
------------

* Neither repaired top signs off. Revision 1.1's top at 1.0 GHz routes clean
  and misses setup by 23.0 ps on north band ends (fill return, final
  merge) and port slices. The grade's top meets timing and leaves 51 routing
  violations in the window above. The next attempt is to cut the hold
  buffers of the fill data inputs at their cause, the late clock of the
  fill data registers against the mean arrival that the fill budgets count
  from, and to close eco1 top 2's last 23 ps by the routed ECO.
* So ``make signoff`` at 41aa047 is expected to end with failures at
  ``omu-eco1`` and ``omu_1100``. It was not run from a clean checkout. The
  handed-off views of revision 1.1 and of the grade are still those of
  4c3a921, which have the three faults.
* The three bench runs passed in the sign-off's bench check, and the
  repaired RTL met its coverage bars, in CI at 41aa047 (``runs/ci.rst``).
  Its mutants were not measured.
* Revision 1.1's and the grade's levels are not yet signed off with the
  power window; their record checks of the power figure are in
  ``signoff/pending``. ``make handoff`` was not run again, so the handed-off
  virus activity of every level is still the whole-run average.
