Wellfleet-OMU plan
==================

Wellfleet-OMU is the opacity micromap occlusion unit of a ray-tracing core. It
takes eight hit records a cycle from the triangle test array, sends each to the
tile that owns its ray, turns the hit's barycentrics into a micro-triangle
index, reads the opacity state from a small buffer of micromap blocks, and
updates the ray's transmittance. Results and any-hit shader calls leave on the
north edge. The unit is built in ASAP7 at 1.0 GHz as one hardened tile placed
eight times and a top level, with no macros. What is seen at the ports and
registers is specified in ``interface.rst``; this document describes how the
unit is built and why its sizes are what they are.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``omu`` (top), ``omu_tile`` (hardened, ``u_tile0`` to ``u_tile7`` west to east)
   * - clocks
     - ``clk`` (core, 1.0 GHz), ``pclk`` (APB4, 100 MHz, asynchronous)
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``RAYS_PER_TILE`` in ``rtl/omu_pkg.sv``, 32

Data flow
---------

Crossbar
~~~~~~~~

Each hit port has a port slice at the south edge, below its own tile. The slice
registers the record, holds it in a two-entry skid buffer and drives
``hit_ready`` from a register, gated low by the reset synchroniser's output so
that no record is taken while the reset takes effect. Every slice drives, for
each entry it holds, a valid bit and the destination tile onto an east-west
bus in the south band, together with the head record and its kind.

Allocation is replicated. The lane selector of each tile and every port slice
run the same allocator module on the same broadcast bits, with a rotating
priority per tile, so no signal crosses the strip twice in a cycle. A tile gets
at most two records a cycle and only while its credit counter allows. The
counter starts at eight, the depth of the tile's input FIFO, and each credit
that the tile returns is one freed entry.

Records for one tile are granted in acceptance order. When a record enters a
slice, it stores a mask of the entries of other slices that are bound for the
same tile, and each mask bit clears when that entry leaves. A record is granted
with an empty mask, or as a follower: when its only older record is the head
of one other port, it may take lane 1 beside that head in the same cycle.
Requests always rank above followers, so a follower is granted only with the
head it follows. Without followers, two ports pinned on one tile fell into a
pattern in which every record waited for the other port's head and the tile
took one record a cycle. Since a bit is cleared by its own entry's departure,
a reused entry position can never hold up a younger record, and the rule
cannot deadlock. This goes beyond the first plan, which held back only end
markers and only behind head records (review rows S1 and S2).

A record accepted at a hit port reaches its tile's input two cycles later,
the same for every port and tile.

Tile pipeline
~~~~~~~~~~~~~

Each tile has two lanes.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - IN
     - eight-record input FIFO at the south pins, two writes and two reads a
       cycle; its free entries are the crossbar's credits
   * - T0
     - generation, end and ended checks against the ray table; pending count
       of the ray raised
   * - T1
     - FP32 unpack and scale by ``2^(level+12)`` into fixed point
   * - T2
     - clamp, orientation, hierarchical index; tag compare against the three
       buffered blocks
   * - T3
     - state read from the block buffer for both lanes; ray table read with
       T4's write forwarded; sum of the two lanes' attenuations and the
       same-ray match
   * - T4
     - one add of the old value and the sum beside old + sum - threshold;
       decision and write
   * - T5
     - result and shader-call queues, fill request register, at the north pins

The ray table read-modify-write was split between T3 and T4 because read,
select, add, saturation, compare and write-back take about 1,060 ps at SS in
one stage (review row R9). T4 keeps one 16-bit add and a compare that runs
beside it.

``ended`` is written in T4 and read in T0 in the next cycle, so a hit of the
same ray that enters the tile five or more cycles after an opaque hit is
dropped at T0 and never reaches the tag compare. The requirement is six
cycles, which leaves one cycle of margin.

Block buffer
~~~~~~~~~~~~

Three slots of 512 bits hold one decoded micromap block each, in flip-flops,
each 256-bit half behind its own clock gate so a fill beat clocks only the half
it writes. Each slot has a tag, valid, filling and a reference count of the
hits in flight that need it. The read is split into bank and offset fields:
index bits 7:6 (bit 7 alone for 2-state blocks) select the bank, and the
offset mux inside every bank runs in parallel with the slot select. This is
the bank-and-offset split of *LoReB Hybrid Pipeline for FFT Computation*,
section 3 (Conflict-Free Memory Access), with the bank taken from the most
significant bits of the index. Every index bit comes from a T2 register, so
the bank select is ready at the start of T3.

Misses and fills
~~~~~~~~~~~~~~~~

A hit whose block is not buffered goes to an eight-entry miss queue. A free
slot (reference count zero, not filling) is chosen least recently used, and one
fill request is made for it. When both beats have arrived the waiting hits
replay into T3 ahead of new hits, and T0 to T2 stall behind the input FIFO
meanwhile. A full miss queue stalls T2. Fills never wait on hits, so waiting
cannot deadlock. A miss that has waited 64 cycles for a slot stops new records
leaving the FIFO until a slot drains, so no miss starves.

A replay takes a free T3 lane when one comes, and after four cycles of waiting
it stalls T0 to T2 to make one. Stalling at once cost the tile about 8% of its
rate in the first workload runs (1.81 against 1.96 records a cycle).

Rules from the models
~~~~~~~~~~~~~~~~~~~~~

The protocol models (``models/README.rst``) settled these rules, which the
RTL follows:

* A slot that a T2 tag compare matches in the current cycle is not free, even
  though its reference count rises only at the end of the cycle.
* A miss compares its block again against the valid and filling tags when it
  reserves a slot, so two misses to one block make one fill request.
* The reference count covers hits that wait in the miss queue on a filling
  slot, and a waiting hit replays when its slot is valid.
* T0 to T4 hold while either call queue has fewer than two free entries, so a
  stalled ``call_ready`` never loses a call. A cancel record waits in the
  table as cancel owed until its queue has room, and once queued it counts as
  a call in flight until it is accepted.
* T0 treats lane 0 as older than lane 1.
* An unknown hit decided in the same cycle as the hit that ends its ray
  issues no call.
* The five-cycle opaque kill holds when T0 to T2 advance. A replay, a full
  miss queue or the call-queue hold can stop the opaque hit in T1 or T2, and
  a same-ray hit then reaches T4 and is dropped there, after its tag compare.
  The requirement's six cycles are stated without contention, which excludes
  these stalls.
* The stray-beat rule catches beats for slots that are not filling and beats
  out of order. A beat of a cancelled fill for a slot that has been reserved
  again cannot be told from a real one, so the tile relies on the L1
  cancelling its fills at a core reset.

At the top, the tiles' fill requests meet a round-robin arbiter at the north
centre and leave through the ``fill_req_*`` registers, with the address formed
as ``BASE + 64 * block``. The fill return register at the north centre drives
a broadcast bus along the north band, and the valid bit is decoded per tile
from the tag.

Ray table and commit
~~~~~~~~~~~~~~~~~~~~

The table has ``RAYS_PER_TILE`` entries, each behind its own clock gate, with
the state (free, open, committed), generation, 16-bit saturating attenuation,
pending-hit count, calls in flight and the flags end seen, ended, calls issued
and cancel owed. A ray commits when its end marker has passed, its pending
count is zero, and all its calls and its cancel record have been accepted at
the top's ``call_*`` ports. The top reports each accepted call back to its
tile one cycle after the handshake, so a result can never leave ahead of a
call of its ray.

Results and calls
~~~~~~~~~~~~~~~~~

Two merge chains, one from each end, carry results and calls from tile to tile
with a register above each channel, and meet at the north centre, where a final
merge feeds the two result and two call lanes. Call lane ``k`` of a tile stays
on lane ``k`` through the chain, so a ray's calls and its cancel record keep
their order. A tile's output reaches the ports three cycles after its
handshake for tiles 3 and 4 and one more per tile further out.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

The APB4 slave and the ``presetn`` synchroniser sit in the west end. Each
setting has one copy, in the ``clk`` domain, reached through a four-phase
request and acknowledge handshake with two-flop synchronisers in both
directions. The request's address and data are held stable while it is
pending, so they cross as qualified data. A synchronised core-in-reset flag
ends any access at once with ``apb_pslverr`` while the core is in reset.
Configuration reaches the tiles through one register per tile in the north
band.

Each domain has one reset synchroniser with asynchronous assertion. Inside,
every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous one, and every clock gate's enable includes its domain's reset
so that gated flops are reset too. The ``clk`` reset is retimed by a balanced
register tree, so every tile and port slice leaves reset on the same cycle and
``hit_ready`` rises at the seventh rising edge of ``clk`` after ``rst_n``
rises.

Throughput
----------

A tile accepts two records a cycle, so eight hits a cycle are sustained
whenever no tile is offered more than two in a cycle. The bench's workload run
measures it, and also serves as the power virus. Every hit is translucent and
the threshold lies above every ray's total. The unit takes a new block every
33/16 cycles, by the tiles in turn, so each tile misses once in 16.5 cycles and
the fill return bus carries a beat in 97% of cycles. The L1 model answers in one
cycle. A tile's hits stay on its previous block until 12 cycles after the first
hit on its newest block and then move to the newest, so at most two of the
tile's three buffered blocks are in use and the next miss finds a free slot.
All other hits are on buffered blocks.

Floorplan
---------

The figures below are from the first synthesis and placement
(``runs/synthesis-1.rst``).

Tile
~~~~

The tile's cell area is counted with every flop at the size of its scan twin,
which replaces it after the floorplan. At 58% starting utilization and an
outline twice as tall as wide, 4,023 um2 of cells give a core of
61.07 x 120.15 um. Hit lanes, credits, reset, clock and test pins are on the
south edge, and fill, result, call, configuration and status pins on the north
edge, so hit data crosses the tile from south to north and fill data enters
beside the block buffer. The clock pin is at the middle of the south edge,
under its column's tap.

Top
~~~

The band heights, not the cell area, set the die. The tiles block M1 to M6 and
M7 runs north-south, so every east-west wire of the top runs in a band. M2, M4
and M6 give about 62 horizontal tracks per um together, and 40% of them are
left for through wires once cell pins, rails and straps are counted.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - basis
   * - south band
     - 36.2 um
     - 928 east-west wires: eight broadcast records with valid, destination and
       order bits, and each column's scan, credit and reset wires (the follower
       flag added 8 more after this count)
   * - north band
     - 24.8 um
     - 638 wires: fill return, the merge chain's two results and two calls,
       fill requests, configuration and call acknowledgements
   * - die
     - 741.96 x 185.49 um
     - height = tile + bands + two margins of eight rows; width = 4 x height
   * - channels
     - 9.99 um
     - at most 10 um
   * - ends
     - 91.7 um each
     - what the 4:1 strip leaves; the west end holds APB, test and ``pclk``
       logic

Each hit port's pins lie below its tile. Fill, result and call pins are in the
central 150 um of the north edge, and APB and test pins on the west edge.

Clocks
------

``clk`` enters at the south centre. A placed, balanced tree runs east and west
along the south band to one tap per tile column and one at the north centre,
with branches of equal length. A linear trunk would lag the end taps by 67 to
92 ps and spread the port registers past their window (review row R8), so the
taps are held within 10 ps of each other. Each column tap drives the tile's
``clk`` pin and that column's band registers, and the top balances to the
tile's insertion delay as its Liberty gives it. ``pclk`` has a small tree in the
west end.

The taps are balanced in three steps. The tree stage sizes the north branch on
placement estimates; the ECO on the routed database resizes the trunk cells on
the router's extraction and routes them again; and a last trim stage swaps
trunk buffers between their LVT and SLVT flavours, which share one layout, on
the extraction that sign-off uses, so the 10 ps is judged where it is checked.

Clock gates are the ASAP7 integrated clock gate behind ``omu_clock_gate``, with
the test enable on ``scan_en``. Gated groups are each pipeline stage of each
lane, each half of each buffer slot, each ray table entry, each input FIFO
entry and each lane register pair.

Timing budgets
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers: hits 400 ps
in and out, fill request and return 500 ps, results and shader calls 450 ps,
APB 5 ns each way. The tile's own ports meet top registers just south or north
of it, so each side of a tile boundary gets 300 ps of the period. The fill
return is the exception: it runs up to 360 um along the north band from one
register at the centre, so 450 ps of its period lie outside the tile.

Test
----

Full scan: four chains in each tile, of about 1,590 flops each, and six at the
top, five on ``clk`` and one on ``pclk``, 38 in all. No chain mixes clocks or
levels. The two stages of each reset synchroniser are the only flops left out.
ASAP7's scan flop has only an inverted output, so the chains invert, and the
chain outputs are gated by ``test_mode`` so that ``scan_out`` stays low in
functional operation.

Power
-----

Tile grid: M1 and M2 rails, M5 and M6 straps, pins on M6. Top: the same in the
bands and ends, M7 straps that land on the tiles' M6 straps, and wide M8 and M9
straps. VDD and VSS bumps alternate on a 50 um grid over the whole die, each
modelled as feed points on the M9 straps under a 20 um pad, and nothing else
feeds the grid.

Static drop is linear in current, so 3% at 1.25 times the virus power is 2.4%
at the virus power, which is what the sign-off run measures. It is shared out
as 2.1% for the top (bumps to the tile pins and band cells) and 0.3% for the
tile (its pins to its rails), because the bump pitch leaves the top little room
and a tile's own grid can be made as dense as it needs.

Sizes
-----

``RAYS_PER_TILE`` is 32. The tile synthesizes to 21,418 cells and the top to
32,735, 204,079 in all, against the 201,000 of the requirements; a larger ray
table would bring the tile nearer its estimate of 23,000 but the total further
from 201,000 (``runs/synthesis-1.rst``). The top is well over its estimate of
17,000 because the lane selectors' multiplexers were not counted in it.

RTL freeze
----------

The RTL is frozen at commit 4eaeeb8, "Take the input FIFO and lane selector
assertions out of the RTL", with 100% of the tile's lines and branches and
98.6% of the top's lines and 97.5% of its branches covered by the bench.
Coverage runs in CI from then on, and any later RTL change needs a reason from
a report, a review or a failing test.

Verification
------------

One self-checking top-level testbench, written from ``interface.rst`` with a
SystemVerilog reference model as its scoreboard, tests the tile where it
stands. Its runs and what they cover are listed in ``tb/README.rst``. The fill
and slot protocol and the ray table pipeline were model-checked before their
RTL was written (``models/README.rst``).

1.1 GHz grade
-------------

The faster part of the GPU runs its ray-tracing cores at 1.1 GHz, so a second
grade of revision 1.1 is laid out at a 909 ps period as ``omu_tile_1100`` and
``omu_1100``. It has revision 1.1's RTL and bench, release 1.0's outline,
pins, pin order and bumps, and the same cell plan and layers, so the chip can
place either grade in the same strip. Both grades run the same stage scripts
(``grade.mk``). ``LEVEL`` selects a level's constraints, which hold its
period and budgets, and ``flow/levels.tcl`` holds the few settings that
follow from the period.

Budgets
~~~~~~~

Uncertainty (30 ps setup, 8 ps hold) and the 5% derates stay as they are.
The core port budgets stay in picoseconds, because the neighbours' wires and
output registers are no faster in this grade: hits 400 ps, fill request and
return 500 ps, results and calls 450 ps, APB 5 ns. The block's side of every
port path therefore loses the whole 91 ps. Crossings and the asynchronous
resets are bounded to one core period, 909 ps.

The tile's port budgets were re-derived the same way. The top's side of a
tile port is a band register and at most a column's width of wire, which
does not speed up, so the lane, configuration, merge and test ports keep
300 ps outside the tile and the fill return 450 ps. The tile's side gets what
is left, 609 ps less the uncertainty instead of 700 ps.

Gap at 909 ps
~~~~~~~~~~~~~

Release 1.0's layouts were first timed at 909 ps with the grade's
constraints (``runs/grade-gap.rst``). The tile alone failed by 26.6 ps on 26
ends and the top, flat across the hierarchy, by 49.0 ps on 194 ends. Only
setup in the functional mode at SS failed.

.. list-table::
   :header-rows: 1

   * - class
     - ends (top, flat)
     - worst (ps)
     - fix in the grade
   * - port slices
     - 20
     - -49.0
     - Synthesis and repair at 909 ps with a 20 ps setup margin, so the
       input cones of the port slices are sized and moved to SLVT. Their
       allocation registers (``request_q``, ``follow_q``, ``head_tile_q``)
       are clocked one buffer later than their leaf (useful skew), as
       below.
   * - result and call queues
     - 9
     - -29.1
     - As the port slices. ``call_ready`` and ``res_ready`` feed a few cells
       of logic each, which the repair can size once the margin asks for it.
   * - block buffer read
     - 128 (16 a tile)
     - -22.4
     - Tile synthesis and repair at 909 ps; the tile's paths are 20 to 24
       cells, so SLVT on the worst of them is enough.
   * - fill bus
     - 1
     - -21.0
     - As the port slices (``fill_rsp_tag`` into ``u_fill_return``).
   * - clock gating
     - 2
     - -19.1
     - As the port slices (``fill_req_ready`` and ``res_ready`` into clock
       gate enables).
   * - ray table loop
     - 24 (3 a tile)
     - -6.8
     - Tile repair at 909 ps. Both fixed latencies stay, as the RTL does not
       change.
   * - index
     - 8 (1 a tile)
     - -5.9
     - Tile repair at 909 ps.
   * - crossbar lanes
     - 2
     - -0.3
     - The setup margin of the top's repair.
   * - APB and reset
     - 0 (2 in revision 1.1's ECO layout)
     - +169.6 (-8.6)
     - None needed. The grade synthesizes and places the ``CALL_COUNT``
       logic with ``u_config``, so the ECO's tap on address bit 7, which
       took revision 1.1's address crossing to 919 ps, does not carry over.

The first two layouts of the grade's top (``runs/grade-1.rst``) took every
class but the port slices to zero. A hit input's budget counts from the clock
of a register near the mean arrival, which the timer takes late by 5% while
it takes the capturing register's clock early by 5%, with no common path to
credit, so the port paths lose about 43 ps of OCV besides the 30 ps of
uncertainty. Their logic is the allocator that every slice runs on the
broadcast bits, ten to twelve SLVT cells after the port's buffers, which no
sizing shortens by 20 ps. Their outputs go to the lane selectors and to the
other slices' allocation registers with 9 to 120 ps to spare, and their
inputs keep 34 ps or more of hold at FF, so those registers take one
``BUFx2`` ahead of their clock pins on each leaf net after the tree is built
(``flow/omu/cts.tcl``), about 20 ps at SS. They stay within the 45 ps that
sign-off allows port registers around the mean arrival.

What remains after the route is mended by an ECO on the routed database:
``repair_timing -setup`` on the extracted wires with a 5 ps margin, before
the hold repair of the ECO stage (``flow/omu/eco.tcl``). The grade's denser
top also needs up to four rounds of the ECO's slew step on long nets, where
the release needed two.

Congestion
~~~~~~~~~~

The north band's centre, where the fill return and the merge chain's queues
meet the core ports, holds over 2,000 hold buffers in a 50 um by 35 um window
(x 360 to 410 um, y 150 um to the north edge), 2,017 after release 1.0's
route and 2,283 after the grade's first route.
With the grade's extra repair, the first route of the top ended with 193
violations, every one of them in that window (``runs/grade-1.rst``). The
kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which the platform rules
keep from every other repair, have 1.4 to 2.6 times the delay of a
``BUFx2`` for at most 1.4 times its area, so hold repair in the grade's top
may take them.
