Tile on the hot-spot window
===========================

The signed-off tile (run 4) takes its power from the even power-virus
workload, in which every tile averages one hit a cycle. The hot-spot run keeps
four adjacent tiles at up to two records a cycle with fills back to back, and
``u_tile0`` is one of them in its west window. The tile's power and IR checks
ran alone on that window, with ``[power]`` pointed at ``test=hotspot`` from
``hotspot_west_start_ns`` to ``hotspot_west_end_ns`` for this run only::

    PASS  power        3 of 3 items passed
            note: activity is counted from 349.5 to 749.5 ns of the run's 2103.37
    PASS  ir           2 of 2 items passed
    figures: power_mw=8.1547

.. list-table::
   :header-rows: 1

   * - figure
     - even workload (run 4)
     - hot-spot west window
   * - power of ``u_tile0``
     - 4.73 mW
     - 8.15 mW
   * - clock power
     - 1.23 mW
     - 1.64 mW
   * - IR drop
     - 0.567 mV (0.081%)
     - 0.598 mV (0.085%)

The tile's power rises by 72% in the window, and its own drop stays far
inside its 0.3% share, because the tile grid is fed over its 28 M6 pin shapes.
The committed configuration keeps the even workload, which is what run 4
recorded.

Final layout (tile run 5)
-------------------------

``make signoff`` now runs this check as ``make tile-hotspot-power``
(``scripts/hotspot_config.py`` writes the configuration), beside the level
runs. On tile run 5, the layout that is handed off, it gave the same figures
to the last digit, as the layout is the same::

    PASS  power        3 of 3 items passed, 1386 s
    PASS  ir           2 of 2 items passed, 1475 s
            note: static, with ideal supplies: VDD over its 28 pin shapes on M6; VSS over its 28 pin shapes on M6
    figures: power_mw=8.1547

VDD 0.598 mV (0.085%) at ``clkbuf_0__06445_``, VSS 0.579 mV (0.083%). The
maps are ``doc/omu_tile_hotspot_VDD.png`` and ``doc/omu_tile_hotspot_VSS.png``
(``make ir-maps``). The run took 25 minutes on three cores beside the top's
sign-off.
