Grade runs 1 to 7: closing the top at 909 ps
============================================

Each run below is one layout of the grade's top, built in the working build
folder by ``make grade-top`` with the settings of the commit named. The tile
of all four is the same: ``omu_tile_1100`` closed at the first attempt. The
figures of the flow are its own estimates at SS; the sign-off figures come
from ``signoff run --only timing`` on that layout, in a folder of its own.

The tile
--------

Synthesis and every repair of the tile ran at 909 ps with release 1.0's
outline (1,092 sites by 437 rows, 61.13 x 120.15 um). The flow's estimate was
+65.6 ps after placement and +29.4 ps after the route, and the full sign-off
of that layout (16cf2d2) passed every check but ``record``, which only lists
figures not yet written to ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed, 209 s
    PASS  equiv        5 of 5 items passed, 1266 s
    PASS  ir           2 of 2 items passed, 2167 s
    SIGNOFF FAIL omu_tile_1100 (not signed off): 27 passed; failed: record

Setup +50.9 ps at SS, hold +8.8 ps at FF, 4.91 mW, IR 0.097% against the
tile's 0.2%, 21,530 cells from synthesis (release 1.0: 21,418). The gap's
block buffer read, ray table and index paths closed with the tile's own
repair at 909 ps, and the SLVT share stayed at 0.9%.

Run 1: the release's settings
-----------------------------

Commit 16cf2d2. The top took the release's settings at 909 ps. The route
stage left setup at -12.8 ps (TNS -45.6 ps, port slices, ``cfg_threshold``
of ``u_tile7`` and two of its scan inputs) and 193 routing violations, every
one of them in one window of the north band (x 375 to 400 um, y 150 um up to
the edge). That window held 5,946 cells, 2,283 of them hold buffers
(release 1.0's route: 5,721 and 2,017). The ECO's incremental route of its
hold buffers still had 393 violations at its sixth iteration, so the run was
stopped there.

Run 2: setup margin, hold buffers, routed repair
------------------------------------------------

Commit 929d1dc without the useful skew. Repair at placement, tree and global
route aims 20 ps past zero, hold repair may take ``HB1xp67`` to ``HB4xp67``
(up to 2.6 times a ``BUFx2``'s delay for 1.4 times its area), and the ECO
repairs setup on the extracted wires before its hold step.

* The route closed with no violation: the hold buffers no longer crowd the
  north band's centre.
* Setup after the route was -38.4 ps, on port slice ends only, and the
  repair on the routed database gained nothing (-28.8 to -28.9 ps): the
  paths were already SLVT and sized.
* The close stage found 804 ports "without a buffer", because its rule took
  only ``BUF`` cells as buffers and hold repair had put ``HB`` cells on those
  port nets, and added a ``BUFx2`` to each. Setup ended at -29.9 ps.

Sign-off timing of this layout::

    FAIL  slack  41 of 42 items passed
      fail setup/func/SS: -0.020138 ns, hit_data[669] to g_column[6].u_port_slice.follow_q; 8 of 20392 endpoints miss
    FAIL  electrical  7 of 13 items passed
      fail slew/func/SS: 6 pins over; worst scan_out_25_buffer/A 0.4195 ns (at most 0.32)

Flat across the hierarchy, func SS: -18.0 ps on 7 ends, all port slices.

The worst path shows why no sizing closes it: the budget counts from the
clock of a register near the mean arrival (``u_lane_select.lane_data_q``,
449.7 ps late at SS), the capturing ``follow_q`` takes its clock early
(381.2 ps), and no common clock path is credited, so about 43 ps of OCV and
the 30 ps of uncertainty come off the 509 ps that the 400 ps budget leaves.
The logic after the port's buffers is ten to twelve SLVT cells of the
allocator.

Run 3: useful skew
------------------

Commit 929d1dc. After the tree, the port slices' ``request_q``, ``follow_q``
and ``head_tile_q`` take one ``BUFx2`` ahead of their clock pins on each of
13 leaf nets. On run 2's layout their outputs had 9 to 120 ps to spare at SS
and their inputs 34 to 70 ps of hold at FF. The slew step runs up to four
rounds, and the close stage counts ``HB`` cells as buffers.

* ECO: setup -36.2 ps on the routed wires, +4.9 ps after the routed repair.
  Slew: 43, 32, 10 and 0 nets in four rounds. Hold +5.1 ps.
* The close stage found 9 ports without a buffer, all on the hit ports of
  the critical paths (``hit_data[92..94]``, ``[188..190]``, ``[669]``,
  ``[670]``, ``hit_valid[6]``): repair at placement and after the tree had
  taken out 909 and 1,147 buffers, these among them. Their new buffers took
  setup to -13.8 ps.

Run 4: port buffers before the routed repair
--------------------------------------------

Commit 24af8d1. The ECO puts the missing port buffers back first, with the
close stage's own rule (``flow/omu/ports.tcl``), so the routed repair times
them.

* ECO: 9 port buffers restored, setup -36.2 ps on the routed wires, +5.4 ps
  after the routed repair, slew 41, 32, 9 and 0 nets, hold +7.8 ps.
* Close: no port without a buffer, no routing violation, setup +5.6 ps,
  hold +7.9 ps.

Sign-off timing of this layout (setup +7.7 ps at SS, hold +6.5 ps at FF,
port registers within 26.4 ps of the mean arrival against 45.5 ps)::

    PASS  slack        42 of 42 items passed, 221 s
    PASS  clocks       16 of 16 items passed, 1412 s
    FAIL  electrical   11 of 13 items passed, 218 s
      fail slew/func/SS: 1 pins over; worst slew_eco36330/A 0.3301 ns (at most 0.32)

``slew_eco36330`` was placed by the slew step's third round, halfway along a
chain of slew buffers. The flow's extraction read its input under 290 ps
after the fourth round, and sign-off read 330 ps. The fix, in 9d26178, starts
the grade's slew step at 270 ps.

Run 5: the first clean run
--------------------------

``make signoff-1100`` from a clean clone of 9d26178. The layout matched run
4's up to the slew step, which now took 59, 32, 12 and 0 nets, and the close
stage ended at +5.8 ps. The tile signed off (SIGNOFF PASS, 26 checks). The
top's run failed its frozen check, with slack, electrical, clocks, equiv,
LVS and grid passing::

    FAIL  frozen       2 of 4 items passed, 212 s
      fail pins: 1073 changes: apb_paddr[10] (was M4 0.0 170.592 0.084 170.616, is M4 0.0 171.456 0.084 171.48), ...
      fail pin_order: 1013 changes: ...
    PASS  electrical   13 of 13 items passed, 1006 s
    PASS  slack        42 of 42 items passed, 1007 s

The pin placer works from the level's own netlist, so the grade's top got
pins of its own. The top's hot-spot run also failed, as it started beside
the tile's sign-off and found no tile report (``macro.report: there is no
file build/signoff/omu_tile_1100/report.json``). The fixes: the tops'
hot-spot runs wait for the tile's run (f5f2fac), and the grade's floorplan
copies every pin of release 1.0's top floorplan, layer and shape to the
database unit (``copy_pins``, 61b3d43). The copied pins equal the release's
in all 1,541 pins.

Run 6: release 1.0's pins
-------------------------

``make signoff-1100`` from a clean clone of 61b3d43. With the release's pins
the route ended at -73.0 ps (``cfg_threshold`` into ``u_tile7``, port
slices), against -38.5 ps with the grade's own pins. The ECO restored 5 port
buffers and its setup repair reached +5.1 ps on its own estimate, but the
wires routed for its 58 changes put new paths at -39.8 ps, from
``u_reset_tree.centre_q[2]`` into ``u_config.tile_threshold_q``, which were
not among the repair's violators. The close stage ended at -39.9 ps (TNS
-567.3 ps). The run was stopped before the top's sign-off.

Run 7: a second routed pass
---------------------------

Run 6's route in the working build folder, with the routed setup repair run
twice (717b207)::

    eco: pass 1, routed setup WNS -45.0 ps
    eco: pass 1, repaired setup WNS -39.8 ps
    eco: pass 2, routed setup WNS -39.8 ps
    eco: pass 2, repaired setup WNS 7.4 ps

Slew 4 nets, then 0; hold +6.3 ps. The close stage found no port without a
buffer and no routing violation, and ended at +7.4 ps, hold +6.6 ps. The
clean run of 717b207 (``runs/grade-signoff.rst``) builds this layout.

.. list-table::
   :header-rows: 1

   * - run
     - route DRC
     - setup after close (flow)
     - sign-off setup
     - flat setup
     - electrical
   * - 1
     - 193 (north band centre)
     - stopped in the ECO
     - not run
     - not run
     - not run
   * - 2
     - 0
     - -29.9 ps
     - -20.1 ps, 8 ends
     - -18.0 ps, 7 ends
     - 6 slew pins over
   * - 3
     - 0
     - -13.8 ps
     - not run
     - not run
     - not run
   * - 4
     - 0
     - +5.6 ps
     - +7.7 ps, hold +6.5 ps
     - not run
     - 1 slew pin over
   * - 5
     - 0
     - +5.8 ps
     - 42 of 42 slack items pass; frozen fails on pins
     - not run
     - 13 of 13 pass
   * - 6
     - 0
     - -39.9 ps
     - not run
     - not run
     - not run
   * - 7
     - 0
     - +7.4 ps
     - in ``runs/grade-signoff.rst``
     - in ``runs/grade-signoff.rst``
     - in ``runs/grade-signoff.rst``
