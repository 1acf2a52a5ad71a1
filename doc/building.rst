Building
========

The flow builds the tile ``omu_tile`` first, then the top ``omu`` around its
views, then revision 1.1's ECO on the top's final layout. The 1.1 GHz grade
(``omu_tile_1100``, ``omu_1100``) runs the same stage scripts on revision
1.1's RTL (``grade.mk``). ``build/`` holds
everything that is built, and it may be a link to a larger disk. The tools
are listed in the README and in ``tools/README.rst``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command: design, bench, coverage and mutant checks at both
       levels, the tile through its timing views with its gate, the floorplan
       check and the equivalence proof, and the early sign-off of both levels
       (``runs/ci.rst``)
   * - ``make bench``, ``make bench-4state``
     - every bench run in Verilator; the four-state reset run
   * - ``make synth``, ``make place``, ``make route``
     - the flow by stage, tile first; a stage reruns when the content of an
       input changes
   * - ``make eco``, ``make trim``
     - the top's ECO on the routed database with its closing route, then the
       tap trim that writes the top's final DEF
   * - ``make hotspot-power``, ``make tile-hotspot-power``
     - each level's power and IR alone on the bench's hot-spot window
   * - ``make signoff``
     - ``make signoff-release`` and then ``make signoff-1100``; each of the
       two can also run alone, from a clean checkout of its own
   * - ``make signoff-release``
     - release 1.0's levels and revision 1.1's ECO from a clean checkout to
       GDS, the sign-off command on each of the three, their hot-spot runs
       and the project's own checks on the tile and both top layouts
   * - ``make signoff-1100``
     - the 1.1 GHz grade: both levels to GDS, release 1.0's top floorplan
       for the frozen check, the sign-off command on both levels, their
       hot-spot runs and their own checks
   * - ``make grade``, ``make checks-1100``
     - the grade's tile and top to GDS and views; the grade's own checks
       and hot-spot runs
   * - ``make handoff``
     - the hand-off views of both levels, of revision 1.1's top and of both
       levels of the grade, read back (``make handoff-1100`` for the
       grade's alone)
   * - ``make eco1``, ``make eco1-checks``
     - revision 1.1's ECO on release 1.0's top; its own checks
   * - ``make model``
     - the two protocol models (outside CI)

Release 1.0 and revision 1.1
----------------------------

``make signoff`` builds and signs off both: the tile, release 1.0's top, then
revision 1.1's ECO on that top. Revision 1.1 is a patch under ``eco/`` to
copies of ``rtl/`` and ``tb/`` in the build folder, because the release's RTL
is frozen, and it reaches the layout as a functional ECO on release 1.0's
final top (``flow/omu/eco1.tcl``). Its sign-off configuration is
``signoff/omu-eco1.toml``. The steps of revision 1.1 alone:

* ``make eco1`` applies the patch into ``build/eco1``, synthesizes the
  patched RTL (for equivalence) and the patch module, and runs the ECO stage
  on release 1.0's final DEF into ``build/omu-eco1/final.def`` and its GDS.
* ``make build/signoff/omu-eco1.status`` runs its sign-off, after release
  1.0's.
* ``make eco1-checks`` runs its own checks and hot-spot run, and ``make
  ir-maps-eco1`` draws its IR maps into ``doc/``.
* ``make handoff-eco1`` writes its top views in ``build/handoff/omu-eco1``,
  beside release 1.0's in ``build/handoff/omu``, which stay as they are, and
  compares its timing models with the release's. ``make handoff`` runs it
  too.
* ``make picture-eco1`` draws the new cells into ``doc/omu-eco1.png``.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``
after ``make signoff``, and refuses a sign-off run that was not made on the
layout it hands off. For ``omu_tile`` and ``omu`` it writes:

* GDS (the top's merged with the tiles) and LEF abstracts
* Liberty models at SS, TT and FF
* netlists with and without supply pins
* SPEF per corner from the sign-off extraction
* SDC for ``func`` and ``shift``
* the activity of the virus and hot-spot windows
* the IR maps of each rail

Each Liberty model is written in a session with only its corner loaded, so
the fast model keeps its own delays. In the release build the tile's
clock-to-output arcs start at 198.6 ps at FF and 347.4 ps at SS
(``runs/release-1.0.rst``). Each view is read back by the tool that will use
it. ``make handoff`` also writes revision 1.1's top views alike into
``build/handoff/omu-eco1``, from its ECO layout and sign-off run, and leaves
release 1.0's as they are. ``doc/integration.rst`` gives the pin map, power,
clock, resets, test, port budgets and corners for the chip team.

Pictures and records
--------------------

The pictures in ``doc/`` are generated. ``make pictures`` draws the layouts
(``scripts/layout_picture.tcl``) and ``make ir-maps`` the IR maps of each
rail from a sign-off run's voltages (``scripts/ir_map.py``).
``runs/signoff.csv`` is written by the sign-off command's ``--record``.
