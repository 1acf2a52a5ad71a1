Design review
=============

The plan was reviewed against the requirements before design work started, by
readers who had no part in writing it. Each row gives a failing case that was
worked through the plan, its severity, the fix now in the specification, and
the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument (see the test plan in ``tb/README.rst``). Rows S1 to S5 come
from a second reading of the plan, made after the first fixes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two ports send to one tile every cycle. A returned credit is usable
       four to six cycles after its grant, so four lane registers give the
       tile only 1.3 records a cycle and a full miss queue drops granted
       records.
     - serious
     - Eight-record input FIFO at the tile's south edge, with one credit per
       free entry; replays and a full miss queue stall behind it.
     - ``miss`` (two ports pinned on one tile, two accepted a cycle; miss
       queue filled with no record lost)
   * - R2
     - A late hit of a ray waits on another port while the ray commits; it
       then opens a new ray in the freed slot and its attenuation lands in the
       next ray.
     - serious
     - Generation bit in the ray identifier; a record of a committed slot's
       generation is dropped and counted, as is a second end marker.
     - ``order``, ``errors``
   * - R3
     - A call waits on ``call_ready`` while the result of its ray leaves and
       the slot is reused; calls split over two lanes overtake each other.
     - serious
     - A ray commits only after its calls and cancel record are accepted at
       ``call_*``; all calls of a ray use lane ``slot[0]``.
     - ``backpressure`` (assertion: no result ahead of a call of its ray)
   * - R4
     - Beats that arrive during a core reset are taken by logic in reset, and
       later beats complete a slot that was reserved again for another block.
     - serious
     - ``fill_rsp_ready`` low in reset; beats for a slot that is not filling
       are dropped and counted; the core reset also cancels the L1's fills.
     - ``core_reset``
   * - R5
     - A core reset alone clears one copy of a setting while APB still reads
       the other; an APB access during a core reset waits for ever.
     - serious
     - One copy of each setting, in the ``clk`` domain; a synchronised
       core-in-reset flag ends such accesses at once with ``apb_pslverr``.
     - ``core_reset``, ``apb_reset``
   * - R6
     - At level 4, u = 1.0 gives column 16 of 0 to 15, rounding past
       u + v = 1 gives a sum of 16, and NaN passes a clamp built from compares.
     - serious
     - Clamp after scaling; NaN and negative values become 0; pairs past the
       far edge move onto the edge micro-triangle; levels above 4 are dropped
       and counted.
     - ``errors``
   * - R7
     - With every hit on a buffered block the fill bus never toggles, and
       random fields turn half the hits into errors, so the power figure comes
       from a light load.
     - serious
     - One new block per tile every 16 cycles, every other hit buffered, only
       barycentrics, attenuations and fill data random, threshold above every
       ray's total.
     - ``workload`` (fill bus busy in 95% of the window, 8 hits a cycle)
   * - R8
     - A linear clock trunk lags the end taps by 67 to 92 ps, spreading the
       port registers well past the port window.
     - serious
     - Balanced clock tree with branches of equal length and at most 10 ps
       between taps.
     - ``make check-clock-taps`` (top run 5: 12 taps 2.5 ps apart at SS,
       3.6 ps at FF, after a trim judged at SS, TT and FF) and the
       sign-off ``clocks`` check (passes at both levels, top run 5: port
       registers within 11.2 ps of their mean)
   * - R9
     - Read, same-ray select, add, saturation, compare and write-back of the
       ray table take about 1,060 ps at SS with margins.
     - serious
     - Read, forwarding and the two-lane sum move to T3; T4 holds one add
       beside old + sum - threshold.
     - placed timing at SS on the ray-table paths; ``sameray``
   * - R10
     - A hit waits behind a stalled record on one port while the ray's end
       marker, accepted later on another port, reaches the tile first.
     - minor
     - End markers wait for older records of their tile (widened by S1 and
       S2 to every record).
     - ``order``
   * - R11
     - Two hits a cycle rotate over three blocks, so no reference count reaches
       zero and a miss on a fourth block waits for ever.
     - minor
     - After 64 cycles of waiting for a slot, no record leaves the FIFO until
       a slot drains.
     - ``miss`` (bound on the longest wait)
   * - R12
     - ``hit_ready`` stays high until the retimed reset reaches the port
       slices, so records enter buffers that are being cleared.
     - minor
     - ``hit_ready`` is forced low from the asynchronous reset; records taken
       before the reset takes effect are discarded.
     - ``core_reset`` (``hit_ready`` low the cycle after ``rst_n`` falls)
   * - R13
     - A ray-table entry whose clock gate opens only on writes keeps its
       active flag through a reset with no traffic.
     - minor
     - Every clock gate's enable includes its domain's reset.
     - ``core_reset`` (idle reset, then a ray on every slot)
   * - R14
     - The top's IR share equalled its estimated drop with no margin, while a
       tile's own drop is a third of its share.
     - minor
     - 2.1% for the top and 0.3% for the tile, of the 2.4% that the virus run
       measures.
     - sign-off ``ir`` check at both levels (tile 0.081%; top 0.94% without
       the tiles' power)
   * - R15
     - The port slices and merge chain need about 6,000 top flops, and the
       south band carries about 910 east-west wires, both above the plan.
     - minor
     - Estimates raised; six top chains; south band 37 um; die about
       724 x 181 um.
     - first synthesis and first placement (``runs/synthesis-1.rst``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Port 0's head waits for a tile with no credits, and behind it sits an
       opaque hit H of ray R accepted in cycle 11. Ray R's end marker,
       accepted on port 1 in cycle 12, sees no older head for its tile and is
       granted; R commits unoccluded and H is dropped later.
     - serious
     - Every held entry broadcasts valid and destination. Each entry records
       at acceptance which entries of other ports are older and bound for its
       tile, and is not granted until they have left.
     - ``order`` (end marker behind a buried hit)
   * - S2
     - A late hit of generation 0 sits behind a stalled record while its ray
       commits and the slot is reused with generation 1. It then reaches the
       tile with a generation that differs from the slot's and destroys the
       live ray.
     - serious
     - The age rule of S1 applies to every record, so records for one tile
       arrive in acceptance order and the late hit reaches the tile before
       the slot reopens, where it is dropped and counted.
     - ``order`` (late hit during slot reuse)
   * - S3
     - With random 2-state fill data half the states are opaque, so most rays
       end after two hits and the later stages stay gated; the virus run then
       understates the current.
     - serious
     - The fill data stays random and every hit's barycentrics are chosen to
       read a translucent state of its block; the run fails if a ray ends early
       or a hit is dropped.
     - ``workload``
   * - S4
     - With eight hits a cycle over sixteen lanes, each tile runs half its
       lanes, while legal traffic can keep four adjacent tiles at two hits a
       cycle and double their current.
     - serious
     - A hot-spot run with four adjacent tiles at two hits a cycle and fills
       back to back, then the other four. Both levels are signed off on the
       worse of the two windows.
     - ``hotspot`` (two a cycle on every pinned tile); on the west window,
       the busier of the two (5.40 against 4.17 hits a cycle), tile IR 0.085%
       (tile run 5) and top IR 1.73% with every tile at its window power (top
       run 5's final layout and grid), both within their shares
   * - S5
     - A 96-bit record leaves 9 bits for the block identifier, which can form
       no 40-bit fill address, and two blocks that share 9 bits share a tag.
     - serious
     - ``BASE`` registers; the address is ``BASE + 64 * block`` over a window
       of 512 blocks; ``BASE`` changes only while the unit is idle and
       invalidates every buffered block.
     - ``errors`` (write while busy refused), ``random`` (fill addresses)

The 1.1 GHz speed grade
-----------------------

The grade's limits and task were worked through against the budgets, with
release 1.0's and revision 1.1's records, before its layout started. Rows G1
to G5 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Port budgets given as the release's shares of the period (364, 455
       and 409 ps) would relax the specification's budgets, and an L1 path
       that used its 500 ps fails by up to 45.5 ps.
     - serious
     - The budgets stay at 400, 500 and 450 ps and APB 5 ns, so the block's
       side of each port path loses the whole 91 ps.
     - The ``sdc`` and ``slack`` checks of ``omu_1100``. The gap run lists
       the port inputs that feed logic: ``call_ready[0]`` into
       ``u_call_queue.in_ready`` at -29.1 ps on release 1.0's layout and
       -54.1 ps on revision 1.1's (``runs/grade-gap.rst``).
   * - G2
     - Five levels in one ``make signoff`` take about 3.7 hours on 15 cores.
     - moderate
     - One target per grade (``signoff-release``, ``signoff-1100``), each
       from its own clean checkout of one commit; the grade's target builds
       from the release only the top floorplan that its frozen check starts
       from, with the release tile's views that this floorplan reads.
     - The two targets at 4c3a921, each from its own clean clone: the
       release's in 135 min and the grade's in 101 min, overlapping by 73
       min (``runs/grade-signoff.rst``).
   * - G3
     - Crossings bounded at 909 ps: revision 1.1's ECO layout reaches 919 ps
       on the APB address crossing into ``u_config.rdata_q`` through its tap
       on address bit 7.
     - serious
     - No change to the bound. The grade synthesizes and places the
       ``CALL_COUNT`` logic with ``u_config``.
     - The gap run: -8.6 ps on revision 1.1's layout, +169.6 ps on release
       1.0's (``runs/grade-gap.rst``). The ``constrained`` and ``slack``
       checks of ``omu_1100`` in both modes.
   * - G4
     - The locked pending row ``*`` might admit no sign-off miss, since a key
       is NAME:CHECK.
     - none
     - The row is the project's own, and the released levels' misses are
       regressions to mend, never rows.
     - ``signoff run --only lock`` at each level.
   * - G5
     - The grade keeps the top's grid, with 0.30 points of headroom at the
       top's hot spot (1.73% scaled by 1.1 is 1.90% against 2.2%).
     - moderate
     - Bumps, pins and outline stay; the grid below the bumps may be
       strengthened. The integration notes give the clock insertion delay
       of both grades.
     - The grade's hot-spot runs on the final layouts (top 98.53 mW, VSS
       1.82% against 2.2%, at 4c3a921), the IR maps, and the integration
       notes.
