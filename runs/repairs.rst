Repairs of revision 1.1
=======================

Three faults of the function, one of the flow and one of the sign-off
configuration were worked on together. The close stage and the power window
are mended in the build, and release 1.0 is signed off again with the new
window (tile run 11, top run 11). The three faults of the function are
mended in RTL, with a bench run for each, in ``eco/repairs.patch``, which
the build now applies (41aa047). The patched tile is laid out once, as the
1.1 GHz grade's tile, and both repaired tops hold it: revision 1.1's own top
at 1.0 GHz (``omu-eco1``) and the grade's top at 909 ps (``omu_1100``). One
``make signoff-1100`` from a clean clone of 94a4af4 signed off all three
levels that carry the repairs, grade tile 9, grade 22 and eco1 top 10, with
every own check passing, and their views were handed off ("Clean run of
94a4af4" below). The sections between tell how the tops got there.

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

Detours, a keep-out and a bound on the useful skew
--------------------------------------------------

Eco1 top 6's slew misses were traced on its ECO database. The net
``slew_eco26508`` joins two buffers of the slew step 38 um apart in the
south band, and its wire was 723 um long: the incremental route of the
ECO's changed nets had taken it, and three nets of the routed setup repair
(``net7265``, ``net847``, ``net854``, 76 to 90 um between their pins, 358 um
of wire), down the centre channel on M7 and back. The slew step's fourth
round had made ``slew_eco26508`` and did not look again. Routing the 28
nets whose wire passed 1.5 times their pins' half perimeter plus 60 um
again, on that database, took ``slew_eco27388/A`` from 3,596 ps to 25 ps
and the other slow pins under 213 ps, with setup +5.6 ps and hold +7.2 ps
(eco1 detour test). The ECO stage now does so after the setup repair,
before each round of the slew step and after the last
(``reroute_detours``). On eco1 top 7, 18 to 20 nets stayed over that
length after their second route, and 3 on grade 19. A level may also chain one slew
buffer every ``slew_segment`` um of a slow net; the grade takes 120 um, for
the 291 um wire to ``scan_out[22]``'s port buffer.

On grade 17 the route stage's incremental global route after hold repair
(4,697 hold buffers) left an overflow of 391, and every one of the route's
35 violations lay at x 380 to 385 um, y 155 to 172 um. A full global route
in its place (trial) ended with no overflow, but the detailed route took
1,421 s against 852 s, setup read -66.1 ps against -63.5 ps, and 16
violations were left, all at x 380 um, so it was not kept. The global router named the tightest place as (379.6, 157.3) to
(381.9, 159.6) um, 126% of what detailed routing can fill. With the
capacity of M2 to M4 cut by 40% over x 377 to 387 um, y 158.5 to 170 um
(trial), the congestion moved to the same column at the north edge,
(380.8, 182.4) um, at 143%. The grade's floorplan now keeps the placer's
cells out of x 376 to 388 um, y 158.5 to 163 um, in front of the west end
of ``u_tile4``'s north pins (``cell_keepouts``, soft, as taps stand in those
rows): 466 cells stand in x 376 to 392 um, y 158.5 to 170 um on grade 19,
89 of them hold cells, against 582 and 212 on grade 17.

The eight registers over the clock bound on grade 17 are useful-skew
registers, 47.5 ps past the mean at sign-off. The tree stage's estimate at
the end of that stage read 57.5 ps past the mean for them and at most
37.9 ps for the rest. A level may now bound that estimate (``skew_bound``):
a skew buffer whose latest register lies past it becomes a BUFx3, some
10 ps faster than a BUFx2 into 11.5 fF at SS. The grade bounds it at 50 ps.
On grade 19's placement the latest register read 47.6 ps, so no buffer
changed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route
     - ECO stage
     - close stage
     - sign-off checks run
   * - eco1 top 7
     - as top 6, detours routed again
     - 52 violations (top 6's route)
     - +9.4 ps, hold +7.1 ps, no net over 270 ps after the slew step
     - no violation
     - slack, clocks, electrical, routing: pass
   * - grade 19
     - keep-out, skew bound, detours routed again, slew segments of 120 um
     - 0 violations, -69.1 ps (flow's estimate)
     - +5.2 ps, hold +7.5 ps
     - +4.8 ps, hold +7.5 ps, no violation
     - whole sign-off in the run at 29de357: pass (below)

Eco1 top 7 ran its ECO and close stages by hand in a scratch folder, on
eight threads, from the working build's route, with 5ed573d's ECO script
before a last change that takes the single halfway buffer's place as
before; its tap trim and GDS ran in the working build. Sign-off on it
(``--only slack,clocks,electrical,routing``, beside the clean build)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    ERROR routing      5 of 6 items passed
            error rules: openroad exited with -9

The routing check's router was killed by the out-of-memory killer. Run
again alone (``--only routing``), it passed, 6 of 6 items. Setup was
+9.0 ps and hold +9.9 ps. The partial run of grade 19 beside it was killed
the same way, with no report. Grade 19 was laid out by the
working build's ``make grade-top`` on eight threads; the clean build of
6dcb735 gave the same close DEF (one SHA-256).

The hold cells are worth a note. Grade 19 has 10,250 of them. In its north
band, 2,634 of 4,579 stand on chains that end at a register's scan input,
since chains are stitched by place before the tree, and neighbours on
different clock gates or skew buffers need the difference in delay in shift
mode. Ordering the chains by clock leaf after the tree would free most of
that band's centre; it was not tried.

Clean runs at 6194dcf and 29de357
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 6dcb735
from 02:52 UTC. The grade's tile (grade tile 7) passed every check but
failed on its pending row of the power record, which nothing failed under,
so the three rows went (6194dcf) and the run was stopped. A second clean
clone of 6194dcf ran ``make signoff SIGNOFF_FLAGS=--record`` from 03:46 UTC,
with the release's and the grade's targets side by side as before:

* Tile run 12 (``omu_tile``): ``SIGNOFF PASS omu_tile: 26 passed``; every
  figure that it recorded equals tile run 11's.
* Top run 12 (``omu``) was killed by the out-of-memory killer at 04:43 UTC
  (its sign-off process held 15.8 GB), while the grade's hot-spot run, the
  grade's top run and revision 1.1's layout ran beside it; 9 checks had
  passed. Release 1.0's last whole top run is top run 11.
* Grade 19's hot-spot run (``--only power,ir``) stopped in the gate-level
  reader: the hoisted gate's buffer and its net were both named
  ``clk_hoist_0``. The tap trim now renames such a net (29de357), and the
  run was stopped at 04:47 UTC.

The same clone was then pulled to 29de357 and ran ``make signoff-1100
SIGNOFF_FLAGS=--record TOP_SLOTS=2 SIGNOFF_TOP_CORES=8`` from 04:52 UTC,
with its build folder as the 6194dcf run had left it: the grade's tile
and top were laid out up to the tap trim, and revision 1.1's top up to its
route. This is not a run from a clean checkout.

* Grade tile 7 (``omu_tile_1100``): ``SIGNOFF PASS omu_tile_1100: 26
  passed``; setup +45.7 ps, hold +7.6 ps, 7.148 mW on the full-rate window,
  IR 0.119% (0.83 mV) VDD and 0.111% VSS, lines and branches 100%, mutants
  96.7% (29 of 30) and 95% (19 of 20).
* Grade 19 (``omu_1100``): ``SIGNOFF PASS omu_1100: 29 passed``; setup
  +15.7 ps at SS (TT +135.0, FF +191.2), hold +6.8 ps at FF, 95.33 mW on
  the full-rate window, IR 1.08% (7.53 mV) VDD and 1.90% (13.3 mV) VSS
  against 2.2%, every port register within 41.3 ps of the mean at SS (bound
  45.45 ps), DRC and LVS clean, every output and register proved equal to
  the synthesis, lines 98.6% and branches 97.6%, mutants 96.7% and 90% with
  survivors 0, 100 and 104. Its hot-spot run: 86.60 mW, IR 1.73%
  (12.09 mV).
* Revision 1.1's top (eco1 top 8) was laid out in that run, and its
  sign-off was stopped at 07:02 UTC, before it ended, so that these records
  could land. By then 19 checks had passed: size, structure, placement,
  design, crossings, frozen, grid, LVS, rtl, bench, equivalence, coverage,
  macros, electrical, parasitics, slack, corners, power (on the full-rate
  window, each tile at 7.148 mW) and IR. Clocks, sdc, constrained,
  exceptions, routing, gatesim, mutants and DRC had not ended. Its close DEF is eco1 top 7's to the byte
  (one SHA-256), so the checks that eco1 top 7 passed stand for it.

Grade 19's sign-off, with grade tile 7's verdict last (log excerpts, times left out)::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    9 of 9 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS omu_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS omu_tile_1100: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The grade's tile bench recorded 4.168 and 3.732 hits a cycle in the
hot-spot windows and 1.516 with random ownership, against 5.285, 5.067 and
1.464 before the repairs (grade tile 5); the power virus still takes 8.000.
The drop in the hot-spot windows is traced in "Follower mend and the
hot-spot throughput" below.

The reset synchroniser's clock on the grade's top
-------------------------------------------------

Grade 19's flat timing (``make check-flat-timing-1100``, with the budget
reference of ae3776d) missed setup at SS by 11.7 ps on ``hit_ready[2]``.
The path starts at the reset synchroniser's second flop, passes the gate
that ANDs it with the running flag, runs 123 um down from the north band to
the port slices, and ends through the port slice's NOR gate and a hold cell.
The placer had put the synchroniser, the running flag and the first level
of the reset tree in the north band at x 353 um, beside the fill and result
logic that they also gate, on a leaf whose arrival at SS was 486.3 ps at
the tree stage against 459.5 ps for the top's registers.

The tree stage can now hang named registers higher in their band tree, as
it does the fill return's clock gate (``hoisted_registers``). Grade run 20
(86b24f8) hung the two synchroniser flops and the running flag 35 ps
before the port budgets' mean. Their clock came to 413.9 ps at the tree
stage, but hold repair then put two hold cells (HB2 and HB1) on the
synchroniser output, ahead of the port gate, for its other loads, the
release flags and the first level of the tree, which now captured 70 ps
later. After the route they took 63.5 ps, and ``hit_ready[6]`` read
-26.1 ps in the ECO stage's timing. That stage then stopped at its hold
trim, whose loop asks for the cell of every output pin on a path under the
margin, and a path to an output port ends at a port.

Grade run 21 (b2c125b) hangs every register that the synchroniser output
feeds with it: the release flags and the west, east and centre registers of
the tree's first level. The hold cells now stand behind those, and the
synchroniser output drives only the port gate and one buffer. Latest
arrivals from the reset tree at the tree stage, SS:

.. list-table::
   :header-rows: 1

   * - port
     - tree stage at 74f182b
     - tree stage at b2c125b (grade run 21)
   * - ``hit_ready[0]``
     - 846.5 ps
     - 780.8 ps
   * - ``hit_ready[2]``
     - 836.5 ps
     - 736.5 ps
   * - ``hit_ready[6]``
     - 843.3 ps
     - 787.6 ps
   * - ``hit_ready[7]``
     - 848.4 ps
     - 808.9 ps
   * - ``res_valid[0]``
     - 738.7 ps
     - 651.6 ps
   * - ``call_valid[0]``
     - 722.6 ps
     - 645.4 ps
   * - ``fill_req_valid``
     - 723.2 ps
     - 705.7 ps
   * - ``fill_rsp_ready``
     - 721.8 ps
     - 686.8 ps

Release 1.0's and revision 1.1's tree stages give the same database with
the new script, byte for byte, so their layouts are unchanged.

Clean clone of 74f182b, continued to feb29d6
--------------------------------------------

A clean clone of 74f182b ran ``make signoff SIGNOFF_FLAGS=--record`` from
18:09 UTC, two top runs at a time. At 18:59 UTC, with the three tops
routed, the run was stopped, the clone was pulled to 86b24f8 (hoisted
registers) and ``make signoff`` started again. Release 1.0's and revision
1.1's tree stages gave their databases again byte for byte, so their
routes stood; the grade's top was laid out again from its floorplan (grade
run 20), and the two tile runs, which had been going, started again. Grade
run 20's ECO stage stopped with the error above. At 19:47 UTC the clone
was pulled to b2c125b and the grade's top laid out again (grade run 21) by
``make`` of its final views beside the running ``make signoff``. Its ECO
stage stopped the same way, on ``fill_req_valid``; with feb29d6 it ran
again from the route. The grade's top was signed off and checked by
``make`` of its own targets in the same clone.

So no single ``make signoff`` ran from a clean checkout to the end. Every
layout was made in that clone by the committed scripts: the tiles, release
1.0's top and revision 1.1's top at 86b24f8, whose ECO stage differs from
feb29d6's only for a path to an output port under the margin, which stops
86b24f8's stage with an error and which neither of those ECO stages met.

Results in that clone:

* ``make signoff-release`` ended with exit 0: tile run 13 (``SIGNOFF PASS
  omu_tile: 26 passed``) and top run 13 (``SIGNOFF PASS omu: 28 passed``),
  with every recorded figure as tile run 11's and top run 11's (setup
  +64.4 and +42.7 ps, hold +9.5 and +7.0 ps, 6.438 and 84.533 mW), the
  hot-spot run (92.588 mW, 12.1 mV on VSS) and every own check of the
  release. Its ECO stage ran again with feb29d6's script, for the checks,
  and gave the same database byte for byte.
* Grade tile 8 (``omu_tile_1100``): ``SIGNOFF PASS omu_tile_1100: 26
  passed``, every figure as grade tile 7's (setup +45.7 ps, hold +7.6 ps,
  7.148 mW); its hot-spot run passed.
* Grade 21 (``omu_1100``): its hot-spot run passed, 86.649 mW and 12.1 mV
  on VSS (grade 19: 86.60 mW, 12.09 mV). Its sign-off run, started at
  21:40 UTC, had passed 25 checks (size, structure, placement, design,
  crossings, equivalence, frozen, grid, rtl, macros, LVS, parasitics,
  electrical, slack, corners, coverage, bench, power, IR, clocks,
  exceptions, constrained, sdc, gatesim, routing) when these records
  landed; mutants and DRC had not ended, so it has no verdict.
* Eco1 top 9 (``omu-eco1``): its hot-spot run passed, 82.594 mW and
  11.1 mV on VSS. Its sign-off run waited for a slot behind the grade's
  runs and was started by hand at 22:08 UTC with the recipe's own command;
  it had passed 24 checks (size, structure, placement, design, crossings, frozen, grid,
  equivalence, parasitics, electrical, slack, corners, LVS, bench, macros,
  coverage, rtl, routing, power, gatesim, exceptions, clocks, constrained,
  sdc) when these records landed. Its own checks, run in a copy of the
  clone's build at b2c125b (whose ECO script is the one that laid it out),
  all passed: 38 scan chains shift with 0 errors, clock taps 3.8, 3.8 and
  4.0 ps apart at SS, TT and FF, the floorplan, the clock tree, SLVT 2.7%,
  the four-state reset, and the flat timing below.

Flat timing across the hierarchy, as the check stands since ae3776d (port
budgets from the top register nearest the mean of the top's registers):

* Release 1.0, top run 13's layout (``make check-flat-timing`` in that
  clone)::

    PASS flat func FF: setup WNS 243.5 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps, 59103 registers
    PASS flat func SS: setup WNS 42.5 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps, 59103 registers
    PASS flat shift FF: setup WNS 577.9 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps, 59103 registers
    PASS flat shift SS: setup WNS 257.9 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps, 59103 registers

* Revision 1.1 with the repairs, eco1 top 9's layout (``make
  check-flat-timing-eco1`` in a copy of the clone's build at b2c125b, on
  the netlist and parasitics that eco1 top 9's sign-off run had written)::

    PASS flat func SS: setup WNS 8.1 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps, 59397 registers
    PASS flat func FF: setup WNS 225.9 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 59397 registers
    PASS flat shift SS: setup WNS 179.2 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps, 59397 registers
    PASS flat shift FF: setup WNS 567.8 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 59397 registers

  Revision 1.1's layout as handed off (4c3a921) was not timed with the
  check as it stands.
* The grade, grade 21's layout (``make check-flat-timing-1100`` in a copy
  of the clone's build at feb29d6, on the flow's own extraction, since the
  sign-off run had not yet written its netlist)::

    PASS flat func SS: setup WNS 19.0 ps TNS 0.0 ps, hold WNS 26.7 ps TNS 0.0 ps, 59397 registers
    PASS flat func FF: setup WNS 185.6 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps, 59397 registers
    PASS flat shift SS: setup WNS 111.1 ps TNS 0.0 ps, hold WNS 26.7 ps TNS 0.0 ps, 59397 registers
    PASS flat shift FF: setup WNS 483.7 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps, 59397 registers

  The worst setup end at SS is now an input path, ``hit_data[94]`` to
  ``g_column[0].u_port_slice.request_q`` (+19.0 ps), with the budget
  reference at 426.3 ps, the mean of 8,132 top registers. Grade 19 missed
  by 11.7 ps on ``hit_ready[2]``. The same check on sign-off's netlist and
  parasitics of grade 21 has not been run.


Clean run of 94a4af4
--------------------

A clean clone of 94a4af4 ran ``make signoff-1100 SIGNOFF_FLAGS=--record``
from 15:15 to 20:04 UTC and ended with exit 0: every level's status, its
runs and its own checks 0. Beside it, the same clone drew the grade's and
revision 1.1's pictures (17:50) and ran ``make handoff-1100`` (19:03, after
grade 22's verdict), neither of which writes a file that the run reads. At
19:54, while the own checks ran (their ``make`` had started at 19:45), the
clone was pulled to c5500b9, which changes only the hand-off's make rules
and text.
It laid out the grade's tile (grade tile 9) and, from it, the grade's top
(grade 22) and revision 1.1's own top (eco1 top 10), with the scripts of
feb29d6, the last that changed a layout stage. The grade's pictures drawn
from these layouts equal, byte for byte, the committed ones, drawn from
grade tile 7's and grade 21's. Release
1.0 was not signed off in this clone; its record stands at top run 13.

* Grade tile 9: ``SIGNOFF PASS omu_tile_1100: 26 passed``, every recorded
  figure as grade tile 8's: setup +45.7 ps, hold +7.6 ps (FF), 7.148 mW,
  IR 0.119% (0.83 mV). Hot-spot run 7.395 mW, 0.118%.
* Grade 22 (``omu_1100``): ``SIGNOFF PASS omu_1100: 29 passed``. Setup
  +13.3 ps (SS), hold +8.6 ps (FF); 95.268 mW with the eight tiles on the
  full-rate window (410 to 1320 ns), IR 1.108% (7.75 mV) on VDD and 1.932%
  (13.5 mV) on VSS against 2.2%; every port register within 43.6 ps of the
  mean at SS (bound 45.45 ps), means 437.2, 325.9 and 262.7 ps at SS, TT
  and FF; 57,578 placed cells, 8,011.3 um2, DRC and LVS clean, lines
  98.6%, branches 97.6%, mutants 96.7% and 90% with survivors 0, 100 and
  104. Hot-spot run 86.649 mW, 1.730% (12.11 mV).
* Eco1 top 10 (``omu-eco1``): its ECO stage ended at +9.4 ps and its
  close stage with ``close: no violation left`` (+9.3 ps).
  ``SIGNOFF PASS omu-eco1: 29 passed``. Setup +9.0 ps (SS), hold +9.9 ps
  (FF); 90.703 mW with the eight tiles at the grade tile's 7.148 mW, on
  the full-rate window (429.5 to 1429.5 ns), IR 0.983% (6.88 mV) on VDD
  and 1.717% (12.0 mV) on VSS against 2.1%; every port register within
  19.5 ps of the mean at SS (bound 50 ps), means 435.6, 326.6 and 265.0 ps;
  57,901 placed cells, 7,755.3 um2, DRC and LVS clean, 208,458 cells at
  both levels; lines 98.6%, branches 97.6%, mutants 96.7% and 90% with
  survivors 0, 100 and 104. Hot-spot run 82.594 mW, 1.592% (11.15 mV).
  Its bench at 1.0 GHz took 8.000 hits a cycle in the virus, 1.609 with
  random ownership and 3.800 and 3.875 in the hot-spot windows (before
  the repairs, ECO run 3: 1.613, 5.395 and 4.168).

Grade 22's and eco1 top 10's verdicts (log excerpt, times left out; the two
runs list the same checks)::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    9 of 9 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS omu_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS omu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS omu_tile_1100: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The own checks of both tops then ran on sign-off's netlists and
parasitics, and all passed:

* Flat timing across the hierarchy, grade 22 (``make
  check-flat-timing-1100``)::

    PASS flat func SS: setup WNS 11.4 ps TNS 0.0 ps, hold WNS 26.7 ps TNS 0.0 ps, 59397 registers
    PASS flat func FF: setup WNS 181.5 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 59397 registers
    PASS flat shift SS: setup WNS 105.4 ps TNS 0.0 ps, hold WNS 26.7 ps TNS 0.0 ps, 59397 registers
    PASS flat shift FF: setup WNS 477.3 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 59397 registers

  The worst end is ``hit_data[94]`` to
  ``g_column[0].u_port_slice.request_q``, +11.4 ps, with the budget
  reference at 437.1 ps, the mean of 8,132 top registers. On the flow's
  own extraction the same layout read +19.0 ps (grade 21, above).
* Flat timing, eco1 top 10 (``make check-flat-timing-eco1``): setup
  +8.1 ps and hold +23.4 ps at SS, setup +225.9 ps and hold +7.6 ps at
  FF, shift +179.2 and +567.8 ps; the same figures as eco1 top 9's.
* Clock taps: grade 22 12 taps 4.8, 4.0 and 4.4 ps apart at SS, TT and
  FF; eco1 top 10 3.8, 3.8 and 4.0 ps. Clock tree: tile clock pins 5.8
  and 5.0 ps apart at SS and FF (grade 22), 3.9 and 4.8 ps (eco1 top 10).
* Scan: all 38 chains of each top shift (``38 passed, 0 failed``), and
  the tile's 4; 4 reset synchroniser flops are left out, as designed.
* SLVT: grade tile 0.9%, grade 22 18.8%, eco1 top 10 2.7%, against 25%.
* Floorplan: channels 9.72 um, no cell in the tile row or its halos, the
  tile at 0.614 of its free core and each top at 0.096.
* Four-state reset: passes on revision 1.1's RTL and bench.

``make handoff-1100`` (19:03 to 19:15 UTC) and, after the clone was
pulled to c5500b9, whose change is only to the hand-off's make rules,
``make handoff-eco1`` (19:54 to 20:01 UTC) wrote and read back the views
of grade tile 9, grade 22 and eco1 top 10 into ``build/handoff``, both
with exit 0 and every read-back line OK. The activity files are sign-off's
runs on the full-rate windows above, and each names the SHA-256 of the
DEF it was taken from. Revision 1.1's models were not compared with
release 1.0's (``make liberty-diff-eco1``), since release 1.0 was not
signed off in this clone.

Follower mend and the hot-spot throughput
-----------------------------------------

``scripts/repairs_bisect.sh`` builds the bench on revision 1.1's RTL with
each RTL mend of ``eco/repairs.patch`` alone and with all three, always
with the repairs' bench, and binds ``scripts/lane_probe.sv`` into the lane
selectors. With seed 1 the hotspot run's two windows took:

.. list-table::
   :header-rows: 1

   * - RTL
     - west window
     - east window
   * - revision 1.1
     - 5.315
     - 5.170
   * - with the reset mend
     - 5.315
     - 5.170
   * - with the result mend
     - 5.315
     - 5.170
   * - with the follower mend
     - 4.388
     - 4.138
   * - with all three
     - 4.388
     - 4.138

The drop is the follower mend's alone. In the west window's 399 cycles
tiles 0 to 3 went without input credit in 3 to 6 cycles before and in 18,
68, 17 and 83 cycles with it. A traced study of the same run, with probes
that are not kept in the tree, found the cause in the tiles and not in the
port slices. The hot spot keeps the fill return bus about 97% busy. Without
the mend, the shortfall of odd port counts held the tiles' arrivals back.
With it, tile 1 took two records a cycle, its miss queue stood at 5 to 8 of
its 8 entries, and its front stopped while fewer than two were free. The
first record of block 81 reached the lookup stage at cycle 424 instead of
420, its fill was asked for four cycles later, and seven hits missed on it
instead of two. The miss queue filled, tile 1's input buffer filled, and
ports 0, 1 and 4, whose heads held tile-1 records, blocked tile 0 for five
cycles and tile 2 for four.

.. list-table::
   :header-rows: 1

   * - seed 1, west window
     - revision 1.1
     - with the follower mend
   * - tile grants lost for want of credit
     - 38
     - 372
   * - front-stop cycles, tiles 0 to 3
     - 33 to 46
     - 66 to 147
   * - hits that miss
     - 42%
     - 50%
   * - mean wait of a miss (cycles)
     - 4.46
     - 6.19
   * - record presented to lookup (cycles)
     - 6.4, sd 0.95
     - 8.7, sd 3.0

The mend keeps the hit ports' rules: no record was taken out of acceptance
order, every tile took exactly its grants, and the mend never took fewer
than two a tile when the order allowed two, where revision 1.1 fell short
679 times in seed 1's first 1,600 cycles. With the fill bus about 80% or
67% busy (a wider spacing of new blocks) the mend is ahead, 6.40 to 6.75
against 5.37 to 5.72 hits a cycle; at about 89% the two are mixed. Over
seeds 1 to 6 at the bench's setting the mend averages 4.76 against 5.22 in
the west window, and is ahead with seed 4. So the drop is a trade of the
mend at a saturated fill bus, not a fault of it. The lever would be the
tile front's stop on a nearly full miss queue; it was not tried, since it
is a change to the tile's function.

What is open
------------

* The three levels with the repairs are signed off from one clean
  ``make signoff-1100`` (grade tile 9, grade 22, eco1 top 10) and handed
  off. Release 1.0 keeps the three faults in its frozen RTL; it was last
  signed off as tile run 13 and top run 13.
* The grade's flat timing passes on grade 22, +11.4 ps at SS on sign-off's
  extraction (+19.0 ps on the flow's own); its margins are thin, as is its
  port skew at SS (43.6 ps against 45.45 ps).
* Revision 1.1's mended timing models have not been compared with release
  1.0's (``make liberty-diff-eco1`` needs release 1.0's sign-off run in the
  same build).
* The hot-spot throughput fell with the repairs: the grade's tile bench
  4.168 and 3.732 hits a cycle against 5.285 and 5.067, revision 1.1's top
  bench 3.800 and 3.875 against 5.395 and 4.168. The follower mend alone
  causes it, by letting the tiles take records faster while the fill bus
  is saturated (above); it is a trade of the mend, and the tile front was
  not changed.
* Both repaired tops leave mutant 104 (``beat_last`` stuck at 0 in tile
  1's slot manager) alive, besides 0 and 100; the check passes on its
  percentages, and the bench has no test aimed at it. ``core_reset``'s
  seed 2 reached it before the repairs.
* Shift-mode hold takes most of the north band's hold cells (above);
  ordering the chains by clock leaf after the tree was not tried.
