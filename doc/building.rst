Building
========

The flow builds the tile ``omu_tile`` first, then the top ``omu`` around its
views. Revision 1.1 (``omu-eco1``, ``eco1.mk``) and the 1.1 GHz grade
(``omu_tile_1100``, ``omu_1100``, ``grade.mk``) run the same stage scripts on
revision 1.1's patched RTL, and both tops hold the grade's tile. ``build/``
holds everything that is built, and it may be a link to a larger disk. The
tools are listed in the README and in ``tools/README.rst``.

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
     - what both of the next two read first, then ``make signoff-release``
       and ``make signoff-1100`` side by side; each of the two can also run
       alone, from a clean checkout of its own. At most ``TOP_SLOTS`` (2)
       runs of a whole top, hot-spot runs and flat timing sessions
       included, go at once, and one starts only while ``SLOT_FREE_GB``
       (18) GB of memory are available
   * - ``make signoff-release``
     - release 1.0's levels from a clean checkout to GDS, the sign-off
       command on both, their hot-spot runs and the project's own checks
   * - ``make signoff-1100``
     - the 1.1 GHz grade: both levels to GDS, release 1.0's top floorplan
       for the frozen check, the sign-off command on both levels and on
       revision 1.1 at 1.0 GHz (``omu-eco1``), their hot-spot runs and their
       own checks
   * - ``make grade``, ``make checks-1100``
     - the grade's tile and top to GDS and views; the grade's own checks
       and hot-spot runs
   * - ``make handoff``
     - the hand-off views of both levels, of revision 1.1's top and of both
       levels of the grade, read back (``make handoff-1100`` for the
       grade's alone)
   * - ``make eco1``, ``make eco1-checks``
     - revision 1.1's top to GDS and views; its own checks and hot-spot run
   * - ``make model``
     - the two protocol models (outside CI)

Release 1.0 and revision 1.1
----------------------------

Release 1.0 is built from ``rtl/``, which is frozen. Revision 1.1 is two
patches under ``eco/`` to copies of ``rtl/`` and ``tb/`` in ``build/eco1``:
``revision-1.1.patch`` adds ``CALL_COUNT``, and ``repairs.patch`` mends the
core reset of a short pulse, the pick of finished rays and the followers of
the port slices, with the bench's runs for each. The patched tile is laid
out once, at the grade's 909 ps, and serves both. Revision 1.1's top is
synthesized and laid out at 1.0 GHz with release 1.0's constraints and
limits, and the flow settings of ``flow/levels/omu-eco1.tcl``. Its sign-off
configuration is ``signoff/omu-eco1.toml``. The steps of revision 1.1 alone:

* ``make eco1`` applies the patches, lays out the grade's tile and then
  revision 1.1's top into ``build/omu-eco1``.
* ``make build/signoff/omu-eco1.status`` runs its sign-off, after the
  grade's tile run.
* ``make eco1-checks`` runs its own checks and its hot-spot run, in which
  each tile copy draws the grade's tile power at 1.1 GHz, and ``make
  ir-maps-eco1`` draws its IR maps into ``doc/``.
* ``make handoff-eco1`` writes its top views in ``build/handoff/omu-eco1``,
  beside release 1.0's in ``build/handoff/omu``, after ``make
  signoff-1100``. ``make liberty-diff-eco1`` compares its timing models
  with the release's, and so needs release 1.0's sign-off run in the same
  build; ``make handoff`` runs both.

Revision 1.1 was first made as a functional ECO on release 1.0's final top.
Its stage (``flow/omu/eco1.tcl``, ``flow/omu/eco1_edits.py``,
``eco/omu_config_patch.sv`` and ``.sdc``) stays in the tree outside the
build, and runs with ``make eco1`` at commit 4c3a921.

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
``build/handoff/omu-eco1``, from its own layout and sign-off run, with the
grade's tile views beside them. ``doc/integration.rst`` gives the pin map,
power, clock, resets, test, port budgets and corners for the chip team.

Pictures and records
--------------------

The pictures in ``doc/`` are generated. ``make pictures`` draws the layouts
(``scripts/layout_picture.tcl``) and ``make ir-maps`` the IR maps of each
rail from a sign-off run's voltages (``scripts/ir_map.py``).
``runs/signoff.csv`` is written by the sign-off command's ``--record``.
