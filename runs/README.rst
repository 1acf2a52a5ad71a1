Runs
====

Each row is one layout that went through sign-off, or through the flow's own
timing where no sign-off was run. Slack and hold are sign-off's worst over all
modes and corners unless marked as the flow's estimate. Overflow is the global
router's after its last pass, DRC the rules broken beyond those that stock
blocks break, and area the placed cell area with the utilisation.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synthesis 1
     - ``omu_tile``
     - placement
     - +104.2 (flow's estimate)
     - 0
     - +10.6 (flow's estimate)
     - not routed
     - not run
     - 21,469 cells, 61%
     - ``synthesis-1.rst``
   * - synthesis 1
     - ``omu``
     - placement
     - +72.6 (flow's estimate)
     - 0
     - +11.3 (flow's estimate)
     - not routed
     - not run
     - 29,872 cells, 49% with tiles
     - ``synthesis-1.rst``
   * - tile 1
     - ``omu_tile``
     - sign-off, FAIL
     - +76.4
     - 0
     - -31.8 (shift SS), -4.0 (func FF)
     - 0
     - 0
     - 4,375 um2, 63.4%
     - ``omu_tile-1.rst``
   * - tile 2
     - ``omu_tile``
     - sign-off, layout clean
     - +64.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,658 um2, 67.5%
     - ``omu_tile-2.rst``
   * - tile 3
     - ``omu_tile``
     - sign-off, only pending rows and record fail
     - +64.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,658 um2, 67.5%
     - ``omu_tile-3.rst``
   * - tile 4
     - ``omu_tile``
     - sign-off, PASS
     - +64.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,658 um2, 67.5%
     - ``omu_tile-4.rst``
   * - tile hot spot
     - ``omu_tile``
     - power and IR only, hot-spot window
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8.15 mW, IR 0.085%
     - ``omu_tile-hotspot.rst``
   * - top 1
     - ``omu``
     - sign-off of the ECO database
     - +12.3
     - 0
     - +5.5 (FF)
     - 0
     - see record
     - see record
     - ``omu-1.rst``
   * - top 2
     - ``omu``
     - sign-off of the ECO layout, frozen RTL, FAIL
     - +16.4
     - 0
     - +9.2 (FF)
     - 0 edges short
     - 0 (5 router shorts)
     - 8,075 um2, 50.2%
     - ``omu-2.rst``
   * - top hot spot
     - ``omu``
     - power and IR only, hot-spot window, top 2's layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 92.87 mW, IR 1.73%
     - ``omu-hotspot.rst``
   * - top 3
     - ``omu``
     - sign-off of the closed layout, PASS
     - +14.0
     - 0
     - +9.2 (FF)
     - 0 edges short
     - 0
     - 8,075 um2, 50.2%
     - ``omu-3.rst``
   * - top 4a to 4c
     - ``omu``
     - routed trials of the new clock tree, no sign-off
     - see record
     - see record
     - see record
     - see record
     - see record
     - taps 17.5 to 4.4 ps
     - ``omu-4.rst``
   * - top 4d
     - ``omu``
     - clean build to the final DEF, stopped before sign-off
     - +44.0 (flow's estimate)
     - 0
     - -11.9 (flow's estimate, SS)
     - 0
     - 0 (router)
     - not measured
     - ``omu-4.rst``
   * - tile 5
     - ``omu_tile``
     - clean build, sign-off PASS
     - +64.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,658 um2, 67.5%
     - ``omu_tile-5.rst``
   * - top 4
     - ``omu``
     - clean build, sign-off FAIL (slew on four pins), stopped in DRC
     - passed
     - 0
     - passed
     - 0 edges short
     - not run to the end
     - not recorded
     - ``omu-4.rst``
   * - top 5
     - ``omu``
     - sign-off of the release layout, PASS
     - +42.7
     - 0
     - +7.0 (FF)
     - 0 edges short
     - 0
     - 8,043 um2, 50.1%
     - ``omu-5.rst``
   * - tile hot spot, final
     - ``omu_tile``
     - power and IR only, hot-spot window, tile 5's layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8.15 mW, IR 0.085%
     - ``omu_tile-hotspot.rst``
   * - top hot spot, final
     - ``omu``
     - power and IR only, hot-spot window, top 5's layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 92.59 mW, IR 1.73%
     - ``omu-hotspot.rst``
   * - tile 6
     - ``omu_tile``
     - release build from an empty folder, sign-off PASS
     - +64.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,658 um2, 67.5%
     - ``release-1.0.rst``
   * - top 6
     - ``omu``
     - release build from an empty folder, sign-off PASS
     - +42.7
     - 0
     - +7.0 (FF)
     - 0 edges short
     - 0
     - 8,043 um2, 50.1%
     - ``release-1.0.rst``
   * - tile and top hot spots, release
     - both
     - power and IR only, hot-spot window, runs 6's layouts
     - not run
     - not run
     - not run
     - not run
     - not run
     - tile 8.15 mW, IR 0.085%; top 92.59 mW, IR 1.73%
     - ``release-1.0.rst``
   * - tile 7
     - ``omu_tile``
     - release 1.0 again, in ECO run 1's build at 783c60a, sign-off PASS
     - +64.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,658 um2
     - ``omu-eco1.rst``
   * - top 7
     - ``omu``
     - release 1.0 again, in ECO run 1's build, sign-off PASS
     - +42.7
     - 0
     - +7.0 (FF)
     - 0 edges short
     - 0
     - 8,043 um2, 50.1%
     - ``omu-eco1.rst``
   * - ECO 1
     - ``omu`` revision 1.1
     - ECO on top 7's final DEF at 783c60a, sign-off FAIL on one goal (274
       nets rerouted against a miscounted 272)
     - +36.3
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,069 um2
     - ``omu-eco1.rst``
   * - ECO 2
     - ``omu`` revision 1.1
     - ECO 1's layout, sign-off at bbc6fc0, FAIL on levels (the tile's run
       folder had been emptied), power and IR without the tiles
     - +36.3
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,069 um2
     - ``omu-eco1.rst``
   * - tile 8
     - ``omu_tile``
     - release 1.0 again, in ECO run 3's build at b58c4d0, sign-off PASS
     - +64.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,658 um2
     - ``omu-eco1.rst``
   * - top 8
     - ``omu``
     - release 1.0 again, in ECO run 3's build, sign-off PASS
     - +42.7
     - 0
     - +7.0 (FF)
     - 0 edges short
     - 0
     - 8,043 um2, 50.1%
     - ``omu-eco1.rst``
   * - ECO 3
     - ``omu`` revision 1.1
     - ECO on top 8's final DEF at b58c4d0, sign-off PASS (all three levels
       in one ``make signoff``); IR 0.78% / 1.24%, 61.71 mW
     - +36.3
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,069 um2
     - ``omu-eco1.rst``
   * - grade gap
     - ``omu_tile`` and ``omu`` of release 1.0, ``omu`` of revision 1.1
     - timing only, at the grade's 909 ps constraints, no new layout
     - tile -26.6, top -49.0 (flat), revision 1.1 -54.1 (flat)
     - not measured
     - +27.6, +18.8, +17.6 (SS)
     - release layouts
     - release layouts
     - release layouts
     - ``grade-gap.rst``
   * - grade tile 1
     - ``omu_tile_1100``
     - sign-off at 16cf2d2, all checks passed but ``record``
     - +50.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 4,635 um2
     - ``grade-1.rst``
   * - grade 1
     - ``omu_1100``
     - stopped in the ECO stage: 193 route violations in the north band's
       centre
     - -12.8 (flow's estimate at route)
     - -45.6 (flow's estimate)
     - +9.7 (flow's estimate)
     - not recorded
     - 193
     - not recorded
     - ``grade-1.rst``
   * - grade 2
     - ``omu_1100``
     - final DEF; sign-off timing only: setup and slew fail
     - -20.1
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - ``grade-1.rst``
   * - grade 3
     - ``omu_1100``
     - final DEF; the close stage's port buffers take setup below zero
     - -13.8 (flow's estimate)
     - -49.9 (flow's estimate)
     - +5.1 (flow's estimate)
     - not recorded
     - 0
     - not recorded
     - ``grade-1.rst``
   * - grade 4
     - ``omu_1100``
     - final DEF; sign-off timing only: slack passes, one slew pin over
     - +7.7
     - 0
     - +6.5 (FF)
     - not recorded
     - 0
     - not recorded
     - ``grade-1.rst``
   * - grade 5
     - ``omu_1100``
     - clean run at 9d26178; sign-off stopped after frozen failed on 1,073
       pins
     - +5.8 (flow's estimate); slack check passed
     - 0
     - +7.9 (flow's estimate)
     - not recorded
     - 0
     - not recorded
     - ``grade-1.rst``
   * - grade 6
     - ``omu_1100``
     - clean run at 61b3d43 with release 1.0's pins; stopped before sign-off
     - -39.9 (flow's estimate)
     - -567.3 (flow's estimate)
     - +6.6 (flow's estimate)
     - not recorded
     - 0
     - not recorded
     - ``grade-1.rst``
   * - grade 7
     - ``omu_1100``
     - run 6's route with two routed setup passes (717b207)
     - +7.4 (flow's estimate)
     - 0
     - +6.6 (flow's estimate)
     - not recorded
     - 0
     - not recorded
     - ``grade-1.rst``
   * - grade 8
     - ``omu_1100``
     - clean run at 717b207, sign-off run alone: SIGNOFF PASS, 29 checks
     - +4.5
     - 0
     - +8.8 (FF)
     - not recorded
     - 0
     - not recorded
     - ``grade-signoff.rst``
   * - grade tile 3, grade 9
     - ``omu_tile_1100``, ``omu_1100``
     - clean ``make signoff-1100`` at ad703da: both SIGNOFF PASS, grade 8's
       figures; the top's scan-shift check failed with no cause logged
     - +50.9, +4.5
     - 0
     - +8.8 (FF)
     - not recorded
     - 0
     - 4,635 um2; 7,618 um2
     - ``grade-signoff.rst``
   * - grade tile 4, grade 10
     - ``omu_tile_1100``, ``omu_1100``
     - clean ``make signoff-1100`` at 519df25: both SIGNOFF PASS, grade 8's
       figures; the top's scan-shift check failed on a compiler race, traced
       and fixed in 16c904f; mutant 104 traced to the bench seed
     - +50.9, +4.5
     - 0
     - +8.8 (FF)
     - not recorded
     - 0
     - 4,635 um2; 7,618 um2
     - ``grade-signoff.rst``
   * - tile 10, top 10, ECO 4
     - ``omu_tile``, ``omu``, revision 1.1
     - clean ``make signoff-release`` at 4c3a921: all three SIGNOFF PASS,
       every figure as in ``signoff.csv``, every own check passes
     - +64.4, +42.7, +36.3
     - 0
     - +9.5, +7.0, +6.0 (FF)
     - not recorded
     - 0
     - as tile 8, top 8 and ECO 3 (``signoff.csv``)
     - ``grade-signoff.rst``
   * - grade tile 5, grade 11
     - ``omu_tile_1100``, ``omu_1100``
     - clean ``make signoff-1100`` at 4c3a921: both SIGNOFF PASS, every own
       check passes; mutant 104 caught
     - +50.9, +4.5
     - 0
     - +8.8 (FF)
     - not recorded
     - 0
     - 4,635 um2; 7,618 um2
     - ``grade-signoff.rst``
   * - grade 12
     - ``omu_1100`` with the first follower rule, working build
     - route, stopped after the tree
     - -96.6 after the tree (flow's estimate)
     - -596.5
     - +10.0 (flow's estimate)
     - not recorded
     - stopped
     - not recorded
     - ``repairs.rst``
   * - grade 13
     - ``omu_1100`` with the repairs, working build
     - detailed route, stopped at its 22nd iteration with about 200
       violations in the north band's centre
     - +0.7 after the tree; -12.0 at global route (flow's estimate)
     - not recorded
     - not recorded
     - 977 after hold repair
     - stopped
     - 4,779 hold buffers
     - ``repairs.rst``
   * - tile 11, top 11, grade tile 6, grade 14
     - ``omu_tile``, ``omu``, ``omu_tile_1100``, ``omu_1100``
     - clean ``make signoff --record`` at ceab911: tile 11 and top 11 as
       in ``signoff.csv``; grade tile 6's bench and coverage checks stopped
       at their 60-minute limit while compiling; grade 14 ended its closing
       route with 42 violations and was stopped before its sign-off
     - +64.4, +42.7; grade 14 +5.9 after the close (flow's estimate)
     - 0
     - +9.5, +7.0 (FF); grade 14 +10.1 (flow's estimate)
     - 977 after hold repair (grade 14)
     - 0, 0; 42 after grade 14's close
     - as tile 8 and top 8; grade 14 with 4,779 hold buffers
     - ``repairs.rst``
   * - grade 15
     - ``omu_1100`` with the repairs, working build at 91da77b
     - closing route, 51 violations left in the north band's centre
     - +3.7 after the close (flow's estimate)
     - 0
     - +10.0 (flow's estimate)
     - 8,045 tracks over 115% at global route
     - 51 after the close
     - 4,922 hold buffers at global route
     - ``repairs.rst``
   * - eco1 top 1
     - ``omu-eco1``, own top at 1.0 GHz, working build
     - closing route, stopped with 37,017 violations
     - -1.6 at global route (flow's estimate)
     - not recorded
     - not recorded
     - 46,025 tracks over 115% at global route
     - 1,225 after the route
     - 5,474 hold buffers at global route
     - ``repairs.rst``
   * - eco1 top 2
     - ``omu-eco1``, own top at 1.0 GHz, working build at 91da77b
     - tap trim and GDS; no sign-off run
     - -23.0 after the close (flow's estimate)
     - -179.4
     - +5.3 (flow's estimate)
     - 11,056 tracks over 115% at global route
     - 0 after the close
     - 5,320 hold buffers at global route
     - ``repairs.rst``
   * - eco1 top 3 to 6
     - ``omu-eco1``, own top at 1.0 GHz, working build at fc043bd and 27ed8c6
     - close and tap trim; sign-off's slack, clocks, electrical and routing
       checks on top 6
     - top 3 -6.9 (3 ends); top 6 sign-off's slack check passed, +5.7 after
       the close (flow's estimate)
     - top 3 -8.9
     - top 6 +7.2 (flow's estimate)
     - not recorded
     - 0 after the close; 9 pins over the slew limit (top 6)
     - as eco1 top 2
     - ``repairs.rst``
   * - grade 16 to 18
     - ``omu_1100`` with the repairs, working build at fc043bd and 27ed8c6
     - close and tap trim; sign-off's slack, clocks, electrical and routing
       checks on grade 17
     - grade 17 sign-off's slack check passed; grade 16 +1.0 after the
       close (flow's estimate)
     - 0 (grade 17)
     - +10.1 (grade 17)
     - not recorded
     - grade 16: 0 after the close; grade 17: 41 after the close
     - grade 17 with 4,485 hold buffers after the tree
     - ``repairs.rst``
   * - eco1 top 7 (and top 8)
     - ``omu-eco1``, own top at 1.0 GHz; ECO and close by hand at 5ed573d
       from the working build's route; top 8 in the clean clone of 6194dcf,
       its close DEF equal to top 7's
     - sign-off's slack, clocks, electrical and routing checks; top 8's
       whole sign-off stopped before it ended
     - +9.0
     - 0
     - +9.9
     - 611 after hold repair
     - not run; no router violation after the close
     - as eco1 top 6
     - ``repairs.rst``
   * - grade tile 7, grade 19
     - ``omu_tile_1100``, ``omu_1100`` with the repairs
     - ``make signoff-1100 --record`` at 29de357, in the clone of 6194dcf's
       clean run with its layouts: both SIGNOFF PASS
     - +45.7, +15.7
     - 0
     - +7.6, +6.8 (FF)
     - 463 after hold repair (grade 19)
     - 0, 0
     - 4,692.1 um2; 7,961.8 um2 with 10,250 hold cells (grade 19)
     - ``repairs.rst``
   * - tile 12, top 12
     - ``omu_tile``, ``omu``
     - clean ``make signoff --record`` at 6194dcf: tile 12 SIGNOFF PASS,
       every recorded figure as tile 11's; top 12 killed by the
       out-of-memory killer
     - +64.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - as tile 11
     - ``repairs.rst``
   * - tile 13, top 13
     - ``omu_tile``, ``omu``
     - clean clone of 74f182b, continued to feb29d6: ``make
       signoff-release --record`` exit 0, both SIGNOFF PASS, every recorded
       figure as tile 11's and top 11's
     - +64.4, +42.7
     - 0
     - +9.5, +7.0 (FF)
     - 0
     - 0, 0
     - as tile 11 and top 11
     - ``repairs.rst``
   * - grade run 20
     - ``omu_1100`` with the repairs, reset synchroniser and running flag
       hung 35 ps early, at 86b24f8
     - ECO stage, stopped by an error in its hold trim
     - -26.1 on ``hit_ready[6]`` after the route (flow's estimate)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - ``repairs.rst``
   * - grade tile 8, grade 21
     - ``omu_tile_1100``, ``omu_1100`` with the repairs; grade 21 with the
       reset tree's first level hung 35 ps early, at feb29d6
     - grade tile 8 SIGNOFF PASS; grade 21's sign-off had passed 25 checks,
       slack among them, when the records landed
     - +45.7; grade 21 passes slack, flat +19.0
     - 0
     - +7.6 (FF); grade 21 flat +8.8 (FF)
     - not recorded
     - 0; grade 21 not ended
     - as grade tile 7; grade 21 not recorded
     - ``repairs.rst``
   * - eco1 top 9
     - ``omu-eco1``, own top at 1.0 GHz, in the clone at 86b24f8
     - ECO +10.2 ps, close clean; sign-off had passed 24 checks, slack
       among them, when the records landed
     - passes slack; flat +8.1
     - 0
     - +7.1 (ECO stage); flat +7.6 (FF)
     - not recorded
     - not ended; no router violation after the close
     - not recorded
     - ``repairs.rst``
   * - grade tile 9, grade 22
     - ``omu_tile_1100``, ``omu_1100`` with the repairs, at feb29d6's
       scripts
     - clean ``make signoff-1100 --record`` at 94a4af4, exit 0: both
       SIGNOFF PASS; own checks pass, flat +11.4 ps at SS
     - +45.7, +13.3
     - 0
     - +7.6, +8.6 (FF)
     - not recorded
     - 0, 0
     - 4,692.1 um2; 8,011.3 um2, 50.1%
     - ``repairs.rst``
   * - eco1 top 10
     - ``omu-eco1``, own top at 1.0 GHz on grade tile 9, at feb29d6's
       scripts
     - the same clean run: SIGNOFF PASS; own checks pass, flat +8.1 ps at
       SS; handed off
     - +9.0
     - 0
     - +9.9 (FF)
     - not recorded
     - 0
     - 7,755.3 um2, 49.9%
     - ``repairs.rst``
