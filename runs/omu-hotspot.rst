Top on the hot-spot window
==========================

The top of run 2 (the ECO database of the frozen RTL, before the closing route
stage) was run for power and IR alone on the bench's hot-spot window, in
which four adjacent tiles take up to two records a cycle with fills back to
back (review row S4). ``make hotspot-power`` writes the configuration with
``scripts/hotspot_config.py``: the committed top configuration with
``[power]`` pointed at ``test=hotspot`` from ``hotspot_west_start_ns`` to
``hotspot_west_end_ns``, and every tile copy at 8.15 mW, the tile's own power
in that window (``omu_tile-hotspot.rst``). Only the four west tiles are that
busy, so the eight copies at 8.15 mW bound the tiles' share from above::

    PASS  power        4 of 4 items passed, 930 s
            note: activity is counted from 349.5 to 749.5 ns of the run's 2103.37
            note: the power of omu_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1948 s
            note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 60 points of power.sources
    figures: power_mw=92.87

.. list-table::
   :header-rows: 1

   * - figure
     - hot-spot west window
   * - total power
     - 92.87 mW
   * - of which the eight tiles (8 x 8.15 mW)
     - 65.20 mW
   * - of which the top's cells (internal, switching, leakage)
     - 12.59, 14.90, 0.18 mW; clock 3.75 mW
   * - static IR drop, worst rail
     - 12.11 mV, 1.73% (the top's share is 2.1%)

With the tile's own 0.085% in the same window, the drop from bump to a tile
cell stays under 1.9%, against the 3% of the requirement. The maps of each
rail, drawn from the run's voltage files by ``scripts/ir_map.py``, are
``doc/omu_hotspot_VDD.png`` and ``doc/omu_hotspot_VSS.png``; the worst drop
lies in the centre of the north and south bands, between the middle tiles.

The run took 33 minutes on three cores beside the whole sign-off of top run 2.

Final layout (top run 5)
------------------------

``make signoff`` runs this check as ``make hotspot-power`` beside the level
runs. On top run 5's final layout and grid, with every tile copy again at
the 8.15 mW that tile run 5 drew in the window::

    PASS  power        4 of 4 items passed, 1072 s
            note: activity is counted from 349.5 to 749.5 ns of the run's 2103.37
    PASS  ir           2 of 2 items passed, 2127 s
            note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 60 points of power.sources
    figures: power_mw=92.588

.. list-table::
   :header-rows: 1

   * - figure
     - top 2's layout
     - top run 5's layout
   * - total power
     - 92.87 mW
     - 92.59 mW
   * - of which the eight tiles
     - 65.20 mW
     - 65.20 mW
   * - of which the top's cells (internal, switching, leakage); clock
     - 12.59, 14.90, 0.18 mW; 3.75 mW
     - 12.64, 14.58, 0.17 mW; 3.22 mW
   * - IR drop, VDD
     - 6.73 mV (0.96%)
     - 6.61 mV (0.94%) at ``hold12692``
   * - IR drop, VSS (worst rail)
     - 12.11 mV (1.73%)
     - 12.10 mV (1.73%) at ``clkbuf_leaf_5__10308_``, in the north band

With the tile's own 0.085% in the same window, the drop from a bump to a tile
cell is at most 1.81% at the window's power and 2.27% at 1.25 times it,
against the 3% of the requirement; the top's share stays within its 2.1% at
the window's power. The maps are ``doc/omu_hotspot_VDD.png`` and
``doc/omu_hotspot_VSS.png`` (``make ir-maps``). The run took 35 minutes on
three cores beside the top's whole sign-off.
