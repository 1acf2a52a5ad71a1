First synthesis and placement
=============================

Both levels were synthesized at full size at 1.0 GHz with the slow (SS)
Liberty, LVT first and SLVT for critical logic, then floorplanned and placed.
The cell counts decided the value of ``RAYS_PER_TILE``, and the placed slack
showed that the RTL needed no change for timing before routing.

Cell counts
-----------

The tile was synthesized at several sizes of its ray table, all other units
unchanged::

    RAYS_PER_TILE  tile cells
    32             21,469
    36             22,398
    38             23,050
    40             23,481
    48             24,766

The top, with the tiles as black boxes, gave 29,872 cells against the plan's
17,000. The lane selectors' 8:1 multiplexers for two 96-bit lanes per tile take
12,600 of them, and the plan did not count them. With 32 rays per tile the
total is 8 x 21,469 + 29,872 = 201,624, within 0.3% of the 201,000 of the
requirements, while 38 rays would bring the tile to 23,000 and the total to
214,000. RAYS_PER_TILE stays at 32, the planned value, so the tile is about 7% under its
estimate and the top about 76% over its own.

After the crossbar's follower fix the current RTL gives 21,418 tile cells and
32,735 top cells, 204,079 in all (1.5% over). The placed tile holds 28,238
cells once scan, hold buffers and repair are in (tile run 3), so the placed
total is above 201,000 by roughly a quarter; the ray table is not the cause,
and no value in the allowed range of 24 to 48 brings it near.

Placement
---------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - utilization after placement
     - WNS at SS (placed, ideal clocks)
     - worst paths
   * - ``omu_tile``
     - 61.07 x 120.15 um
     - 61% with taps
     - +104.2 ps
     - FIFO head to T1 valid; ``cfg_threshold`` into the T4 compare
   * - ``omu``
     - 741.96 x 185.49 um
     - 8.6% of the free core, 49% with tiles
     - +72.6 ps
     - 32-bit result counter; hit port to the port slice's request

Before a timing repair was added to the placement stage the top stood at
-157 ps, from the ``BASE + 64 * block`` adder fed from the settings register
and from the hit broadcast to columns 6 and 7. SLVT was 0.7% of the tile's
cells and 1.6% of the top's.
