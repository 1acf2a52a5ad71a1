CI runs
=======

``make ci`` (called by ``.ci/run``) builds the tile through its timing views
and the top through synthesis, and runs beside that flow the sign-off
command's function checks, mutants and early runs of both levels. The
mutants of each level run in a sign-off run of their own, so that their
single-core bench build never waits behind the other checks, and every
other step runs at a lower priority. The constraints hold at every stage, so
the early run on the synthesized top passes with the tile's views built, and
CI builds those views before that run.

Release 1.0 at 7bef6c4
----------------------

From a clean clone at 7bef6c4 with an empty ``HOME``, on 15 cores with only
the hand-off's single-thread read-backs beside it in its first minutes, CI
passed in 918 s on the developer's machine, under the 20 minutes aimed at:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - ended at
   * - mutants-top
     - 918 s
     - 918 s
   * - mutants-tile
     - 640 s
     - 640 s
   * - function-top (design, bench, coverage of the top)
     - 596 s
     - 596 s
   * - function-tile
     - 574 s
     - 574 s
   * - early-tile, after the tile's placement
     - 408 s
     - 436 s
   * - early-top, after the tile's views
     - 233 s
     - 416 s
   * - views-tile
     - 155 s
     - 183 s
   * - synthesis, placement, gate netlist, floorplan check and equivalence
       of the tile
     - 44 s together
     - 44 s

The top's mutants are the longest chain: their bench build compiles one
testbench unit on a single core, and the mutant runs follow it. Beside a
whole sign-off run of the top, the same CI took 1702 s.

Revision 1.1 at bbc6fc0
-----------------------

CI also applies revision 1.1's patch, synthesizes the patched RTL and the
patch module (``synth-eco1``, 9 s) and runs the design, bench and coverage
checks of the patched RTL (``function-eco1``). The patched RTL's mutants run
only in ``make signoff``, since a third mutant run would take CI past 20
minutes. From a clean clone at bbc6fc0 with an empty ``HOME``, at low
priority beside a sign-off run of revision 1.1, CI passed in 673 s, with
``function-eco1`` ending at 579 s.

All five levels at 8bdfb84
--------------------------

From a clean clone of 8bdfb84 (records on top of 4c3a921, at which all five
levels signed off) with an empty ``HOME``, alone on the machine, ``.ci/run`` ended
with ``CI PASS`` in 620 s.

Repairs out of the build, 2617168
---------------------------------

From a clean clone of 2617168 with an empty ``HOME``, beside the release's
own checks and sign-off runs of the clean run at ceab911, ``.ci/run`` ended
with ``CI PASS`` in 1,342 s, ``function-eco1`` last. At ceab911, with the
repaired bench in the build, CI's ``function-eco1`` was still compiling the
bench's main unit after 34 minutes, and that run was stopped.

Repairs in the build, 41aa047
-----------------------------

From a clean clone of 41aa047 with an empty ``HOME``, alone on the machine,
``.ci/run`` ended with ``CI PASS`` in 1,173 s, ``function-eco1`` last. That step ran the sign-off's design,
bench and coverage checks on the repaired RTL and bench: all twelve runs
passed, with ``short_reset``, ``starved_result`` and ``odd_ports`` at the
ends of ``core_reset``, ``backpressure`` and ``hotspot`` (``odd_ports,
tile 0 from ports 0 1 2: 2.000 records a cycle over 300 cycles``), and the
coverage bars were met.

Hold cells and the routed ECO, 27ed8c6
--------------------------------------

From a clean clone of 27ed8c6 with an empty ``HOME``, beside two layout runs
of six threads and a sign-off run of six jobs in the working build,
``.ci/run`` ended with ``CI PASS`` in 917 s, ``function-eco1`` last::

    early-tile     pass    492 s, ended at   528 s
    function-tile  pass    675 s, ended at   675 s
    function-top   pass    682 s, ended at   682 s
    mutants-top    pass    707 s, ended at   707 s
    function-eco1  pass    917 s, ended at   917 s

Detours, keep-out and names, 29de357
------------------------------------

From a clean clone of 29de357 with an empty ``HOME``, beside the grade's
and revision 1.1's layout and sign-off runs in another clone, ``.ci/run``
ended with ``CI PASS`` in 899 s, ``function-eco1`` last::

    early-top-1100 pass    164 s, ended at   318 s
    early-top      pass    140 s, ended at   324 s
    function-top   pass    683 s, ended at   683 s
    mutants-top    pass    746 s, ended at   746 s
    function-eco1  pass    899 s, ended at   899 s

Records of the grade's sign-off, 72199c1
----------------------------------------

From a clean clone of 72199c1 with an empty ``HOME``, beside revision 1.1's
sign-off run in another clone, ``.ci/run`` ended with ``CI PASS`` in 973 s,
``function-eco1`` last::

    mutants-top    pass    783 s, ended at   783 s
    function-eco1  pass    972 s, ended at   972 s
